#!/usr/bin/env python3
"""Run one bounded routing pass of the detailed route (flow/route_windows.tcl).

The router can stop with DRT-1231, a pin without access point, on a net that
keeps its wires through the pass (run clkwin-b: the scan enable pin of a
register in the first leaf pass). As in the repair stages
(flow/eco_route.py), the cell of that pin is named in
5_2_PASS_extra.txt, whose nets the pass then routes again too, and the pass
runs again. A DRT-1231 line that names no pin or a cell already named, any
other failure, or more than --attempts sessions end the pass with an error.

Usage: route_pass.py --flow-dir DIR --pass NAME [--attempts N] [--keep] -- COMMAND...
"""
import argparse
import os
import re
import subprocess
import sys

PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def cell_of(pin):
    """Cell name of a pin named cell/PIN, with the router's escapes kept."""
    if "/" not in pin:
        raise ValueError(f"route_pass: pin {pin!r} has no cell part")
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--pass", dest="name", required=True)
    parser.add_argument("--attempts", type=int, default=4)
    parser.add_argument("--keep", action="store_true",
                        help="start from the cells named by an earlier run of the pass")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("route_pass: no command")
        return 1
    extra = os.path.join(args.flow_dir, f"5_2_{args.name}_extra.txt")
    if not args.keep or not os.path.exists(extra):
        open(extra, "w").close()
    cells = open(extra).read().split()
    for attempt in range(1, args.attempts + 1):
        log = os.path.join(args.flow_dir, "logs", f"5_2_{args.name}_{attempt}.log")
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, DETAIL_PASS=args.name))
        text = open(log).read()
        print(f"route_pass: {args.name} attempt {attempt} ended with code {result.returncode} ({log})")
        if result.returncode == 0:
            if f"write_stage: 5_2_{args.name}.odb" not in text:
                print("route_pass: the session ended without writing its database")
                return 1
            return 0
        pins = PIN.findall(text)
        if "DRT-1231" not in text:
            print("route_pass: the session failed; last lines:")
            print("\n".join(text.splitlines()[-30:]))
            return 1
        if not pins:
            print("route_pass: DRT-1231 without a pin name")
            return 1
        new = [cell_of(pin) for pin in pins if cell_of(pin) not in cells]
        if not new:
            print(f"route_pass: DRT-1231 again on {pins} after their nets were routed again")
            return 1
        for pin in pins:
            print(f"route_pass: DRT-1231 on {pin}; its cell's nets are routed again")
        cells.extend(new)
        with open(extra, "w") as stream:
            stream.write("".join(f"{cell}\n" for cell in cells))
    print(f"route_pass: no attempt of {args.attempts} routed the pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
