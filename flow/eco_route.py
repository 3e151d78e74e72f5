#!/usr/bin/env python3
"""Run the repair stage's routing session (flow/eco_route.tcl), again if need be.

The detailed router can stop with DRT-1231, a pin without access point, on a
net that kept its wires through the repair. Each time it does, the cell of
that pin is added to 5_3_eco_extra.txt, whose nets are then routed again on
the guides of the first route, and the session is repeated, at most
--attempts times. Any other failure, or a DRT-1231 line that names no pin,
ends the stage with an error.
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
        raise ValueError(f"eco_route: pin {pin!r} has no cell part")
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--attempts", type=int, default=4)
    parser.add_argument("--script", default="flow/eco_route.tcl")
    args = parser.parse_args()

    extra = os.path.join(args.flow_dir, "5_3_eco_extra.txt")
    open(extra, "w").close()
    cells = []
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
