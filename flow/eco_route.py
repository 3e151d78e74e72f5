#!/usr/bin/env python3
"""Run the repair stage's routing sessions (flow/eco_route.tcl).

Each attempt is one OpenROAD session, or with --classes three, one for each
net class (trunk, leaf, signal) in that order; the first that fails ends the
attempt, and its log is read as below.

The first session routes the nets that the repair touched. Two outcomes make
another session:

- The router stops with DRT-1231, a pin without access point, on a net that
  kept its wires through the repair. The pin is named as a "near PIN GROW"
  line (in 5_3_eco_extra.txt for the first session, in 5_3_eco_again.txt
  for a later one), and the session runs again on the same database with
  every net that has a wire within GROW um of that pin routed again, the
  pin's own net among them. GROW starts at 1 um and doubles each time the
  same pin stops the router again, up to 4 um. In run mend-a five sessions
  stopped on pins of one SRAM bank (three on its rd_out pins) while only the
  pin's cell was named; routing the 46 nets within 1 um of the last pin
  again routed clean.
- The router ends with violations (a session writes its routed database to
  5_3_eco_partial.odb then). The nets of each violation, on both sides, are
  written as "net" lines to 5_3_eco_again.txt, and the next session starts
  from that database and routes only those nets again. In run close-b one M2
  short against a net that kept its wires was left after 64 passes: the
  router moves no wire of such a net.

An empty list of nets passes the edited database through unchanged. At
most --attempts sessions run. Any other failure, a DRT-1231 line that
names no pin, a pin that stops the router again at the widest GROW, or a
violation report that cannot be read ends the stage with an error.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
SOURCES = re.compile(r"^\s*srcs:(.*)$", re.M)
VIOLATION = re.compile(r"^\s*violation type:", re.M)
PARTIAL_WRITTEN = "written to 5_3_eco_partial.odb"


def violation_nets(report):
    """Net names of every violation in the router's report; each must have sources."""
    text = open(report).read()
    sources = SOURCES.findall(text)
    if not sources or len(sources) != len(VIOLATION.findall(text)):
        raise ValueError(f"eco_route: {report}: no violation, or a violation without a srcs line")
    nets = []
    for line in sources:
        for item in line.split():
            if item.startswith("net:") and item[4:] not in nets:
                nets.append(item[4:])
    if not nets:
        raise ValueError(f"eco_route: {report}: the violations name no net")
    return nets


GROW_FIRST = 1.0
GROW_LAST = 4.0


def near_lines(lines, pins):
    """The lines with a "near PIN GROW" line for each pin that stopped the router.

    A pin named before gets twice its last GROW; None when a pin was named
    at GROW_LAST already. Other lines are kept.
    """
    grown = {}
    for line in lines:
        if line.startswith("near "):
            pin, grow = line[5:].rsplit(" ", 1)
            grown[pin] = max(grown.get(pin, 0.0), float(grow))
    kept = [line for line in lines if not line.startswith("near ")]
    for pin in pins:
        if "/" not in pin:
            raise ValueError(f"eco_route: pin {pin!r} has no cell part")
        if pin not in grown:
            grown[pin] = GROW_FIRST
        elif grown[pin] >= GROW_LAST:
            return None
        else:
            grown[pin] = min(2 * grown[pin], GROW_LAST)
    return kept + [f"near {pin} {grow:g}" for pin, grow in grown.items()]


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("".join(f"{line}\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--attempts", type=int, default=8)
    parser.add_argument("--script", default="flow/eco_route.tcl")
    parser.add_argument("--classes", action="store_true",
                        help="route the trunk, leaf and signal nets in sessions of their own")
    parser.add_argument("--keep", action="store_true",
                        help="start from the cells, nets and partial route of an earlier run")
    args = parser.parse_args()

    extra = os.path.join(args.flow_dir, "5_3_eco_extra.txt")
    again = os.path.join(args.flow_dir, "5_3_eco_again.txt")
    partial = os.path.join(args.flow_dir, "5_3_eco_partial.odb")
    report = os.path.join(args.flow_dir, "reports", "5_3_eco_drc.rpt")
    if not args.keep:
        for path in (extra, again):
            open(path, "w").close()
        if os.path.exists(partial):
            os.remove(partial)
    nets = os.path.join(args.flow_dir, "5_3_eco_nets.txt")
    guided = os.path.join(args.flow_dir, "5_3_eco_guided.odb")
    if not args.keep and not open(nets).read().split():
        shutil.copyfile(guided, os.path.join(args.flow_dir, "5_3_eco.odb"))
        print("eco_route: no net to route, the edited database passes through unchanged")
        return 0
    extra_lines = [line for line in open(extra).read().splitlines() if line.strip()]
    again_lines = [line for line in open(again).read().splitlines() if line.strip()]
    continuing = os.path.exists(partial)
    for attempt in range(1, args.attempts + 1):
        # with --classes, one session a net class (flow/eco_route_classes.tcl);
        # the first that fails ends the attempt
        env = dict(os.environ, ECO_CONTINUE="1" if continuing else "0")
        text = ""
        for session in (("trunk", "leaf", "signal") if args.classes else ("all",)):
            suffix = f"_{session}" if args.classes else ""
            log = os.path.join(args.flow_dir, "logs", f"5_3_eco_route_{attempt}{suffix}.log")
            with open(log, "w") as stream:
                result = subprocess.run(
                    [args.openroad, "-threads", args.threads, "-no_init", "-no_splash",
                     "-exit", args.script],
                    stdout=stream, stderr=subprocess.STDOUT, env=dict(env, ECO_CLASS=session))
            with open(log) as stream:
                text = stream.read()
            if result.returncode != 0:
                break
            if session in ("trunk", "leaf") and "written to 5_3_eco_class.odb" not in text:
                print(f"eco_route: the {session} session ended without writing 5_3_eco_class.odb ({log})")
                return 1
        kind = "continuing from the partial route" if continuing else "first"
        print(f"eco_route: attempt {attempt} ({kind}) ended with code {result.returncode} ({log})")
        if result.returncode == 0:
            if "write_stage: 5_3_eco.odb" not in text:
                print("eco_route: the session ended without writing 5_3_eco.odb")
                return 1
            return 0
        if "DRT-1231" not in text and PARTIAL_WRITTEN in text:
            nets = violation_nets(report)
            for net in nets:
                print(f"eco_route: {net} is in a violation left; it is routed again")
            again_lines = [f"net {net}" for net in nets]
            write_lines(again, again_lines)
            continuing = True
            continue
        if "DRT-1231" not in text:
            print("eco_route: the session failed for another reason; last lines:")
            print("\n".join(text.splitlines()[-30:]))
            return 1
        pins = PIN.findall(text)
        if not pins:
            print("eco_route: DRT-1231 without a pin name")
            return 1
        lines = again_lines if continuing else extra_lines
        grown = near_lines(lines, pins)
        if grown is None:
            print(f"eco_route: DRT-1231 again on {pins} after the nets within {GROW_LAST:g} um were routed again")
            return 1
        for pin in pins:
            print(f"eco_route: DRT-1231 on {pin}; the nets near it are routed again")
        if continuing:
            again_lines = grown
            write_lines(again, again_lines)
        else:
            extra_lines = grown
            write_lines(extra, extra_lines)
    print(f"eco_route: no attempt of {args.attempts} routed the repair")
    return 1


if __name__ == "__main__":
    sys.exit(main())
