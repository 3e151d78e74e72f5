#!/usr/bin/env python3
"""Run the repair stage's routing session (flow/eco_route.tcl), again if need be.

The detailed router can stop with DRT-1231, a pin without access point, on a
net that kept its wires through the repair. Each time it does, the cell of
that pin is added to 5_3_eco_extra.txt, whose nets are then routed again on
the guides of the first route, and the session is repeated. The router can
also end with violations against a net that kept its wires (run close-b: one
M2 short against such a net after 64 passes). The nets of each violation in
its report that were not routed are then added to 5_3_eco_extra_nets.txt and
the session is repeated. At most --attempts sessions run. Any other failure,
a DRT-1231 line that names no pin, or a violation report that names no
unrouted net ends the stage with an error.
"""
import argparse
import os
import re
import subprocess
import sys

PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
SOURCES = re.compile(r"^\s*srcs:(.*)$", re.M)
VIOLATION = re.compile(r"^\s*violation type:", re.M)


def violation_nets(report):
    """Net names of every violation in the router's report; each must have sources."""
    text = open(report).read()
    sources = SOURCES.findall(text)
    if len(sources) != len(VIOLATION.findall(text)):
        raise ValueError(f"eco_route: {report}: a violation without a srcs line")
    nets = []
    for line in sources:
        for item in line.split():
            if item.startswith("net:"):
                nets.append(item[4:])
    return nets


def cell_of(pin):
    """Cell name of a pin named cell/PIN, with the router's escapes kept."""
    if "/" not in pin:
        raise ValueError(f"eco_route: pin {pin!r} has no cell part")
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--attempts", type=int, default=4)
    parser.add_argument("--script", default="flow/eco_route.tcl")
    parser.add_argument("--keep", action="store_true",
                        help="start from the cells and nets named by an earlier run")
    args = parser.parse_args()

    extra = os.path.join(args.flow_dir, "5_3_eco_extra.txt")
    extra_nets = os.path.join(args.flow_dir, "5_3_eco_extra_nets.txt")
    if not args.keep:
        open(extra, "w").close()
        open(extra_nets, "w").close()
    cells = open(extra).read().split()
    named = open(extra_nets).read().split()
    for attempt in range(1, args.attempts + 1):
        log = os.path.join(args.flow_dir, "logs", f"5_3_eco_route_{attempt}.log")
        with open(log, "w") as stream:
            result = subprocess.run(
                [args.openroad, "-threads", args.threads, "-no_init", "-no_splash",
                 "-exit", args.script],
                stdout=stream, stderr=subprocess.STDOUT)
        with open(log) as stream:
            text = stream.read()
        print(f"eco_route: attempt {attempt} ended with code {result.returncode} ({log})")
        if result.returncode == 0:
            if "write_stage: 5_3_eco.odb" not in text:
                print("eco_route: the session ended without writing 5_3_eco.odb")
                return 1
            return 0
        if "DRT-1231" not in text and "FAIL: the router ends with no violations" in text:
            routed = set(open(os.path.join(args.flow_dir, "5_3_eco_nets.txt")).read().split())
            routed.update(named)
            report = os.path.join(args.flow_dir, "reports", "5_3_eco_drc.rpt")
            fresh = sorted(set(n for n in violation_nets(report) if n not in routed))
            if not fresh:
                print("eco_route: the violations left name no net that kept its wires")
                return 1
            for net in fresh:
                print(f"eco_route: a violation against {net}, which kept its wires; it is routed again")
            named.extend(fresh)
            with open(extra_nets, "w") as stream:
                stream.write("".join(f"{net}\n" for net in named))
            continue
        if "DRT-1231" not in text:
            print("eco_route: the session failed for another reason; last lines:")
            print("\n".join(text.splitlines()[-30:]))
            return 1
        pins = PIN.findall(text)
        if not pins:
            print("eco_route: DRT-1231 without a pin name")
            return 1
        new = [cell_of(pin) for pin in pins if cell_of(pin) not in cells]
        if not new:
            print(f"eco_route: DRT-1231 again on {pins} after their nets were routed again")
            return 1
        for pin in pins:
            print(f"eco_route: DRT-1231 on {pin}; its cell's nets are routed again")
        cells.extend(new)
        with open(extra, "w") as stream:
            stream.write("".join(f"{cell}\n" for cell in cells))
    print(f"eco_route: no attempt of {args.attempts} routed the repair")
    return 1


if __name__ == "__main__":
    sys.exit(main())
