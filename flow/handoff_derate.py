#!/usr/bin/env python3
"""Write early or late copies of the graded libraries and the parasitics, scaled by a mode's derates."""

import argparse
import gzip
import multiprocessing
import os
import re
import sys

import grade_libs

MEMORY = re.compile(r"fakeram")


def derates(sdc, side):
    """The -cell_delay, -net_delay and SRAM factors of one side in the SDC."""
    found = {}
    for line in open(sdc, encoding="ascii"):
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"] or f"-{side}" not in words:
            continue
        value = float(words[words.index(f"-{side}") + 1])
        kind = "cell" if "-cell_delay" in words else "net" if "-net_delay" in words else None
        if kind is None:
            sys.exit(f"handoff_derate: {sdc}: a derate without -cell_delay or -net_delay: {line.strip()}")
        if "get_lib_cells" in line:
            if not MEMORY.search(line):
                sys.exit(f"handoff_derate: {sdc}: a cell derate on other cells than the SRAMs: {line.strip()}")
            kind = "memory"
        found[kind] = value
    missing = [kind for kind in ("cell", "net", "memory") if kind not in found]
    if missing:
        sys.exit(f"handoff_derate: {sdc} has no {side} derate for {', '.join(missing)}")
    return found


def scale_library(job):
    path, factor, destination = job
    grade_libs.AGING = factor
    try:
        text, scaled, _ = grade_libs.grade(path, True)
    except grade_libs.LibertyError as error:
        return path, str(error)
    target = os.path.join(destination, os.path.basename(path))
    if target.endswith(".gz"):
        with gzip.GzipFile(target, "wb", compresslevel=1, mtime=0) as stream:
            stream.write(text.encode("ascii"))
    else:
        with open(target, "w", encoding="ascii") as stream:
            stream.write(text)
    return path, None


def scale_parasitics(source, target, factor):
    """Scale every resistance; capacitances stay, as with set_timing_derate -net_delay on RC delays."""
    in_resistances = False
    count = 0
    with open(source, encoding="ascii") as reader, open(target, "w", encoding="ascii") as writer:
        for line in reader:
            if line.startswith("*"):
                in_resistances = line.startswith("*RES")
            elif in_resistances and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"handoff_derate: {source}: cannot read the resistance {line.strip()!r}")
                fields[3] = format(float(fields[3]) * factor, ".6g")
                line = " ".join(fields) + "\n"
                count += 1
            writer.write(line)
    if count == 0:
        sys.exit(f"handoff_derate: {source} holds no resistance")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the mode's constraints, which give the derates")
    parser.add_argument("--side", required=True, choices=["early", "late"])
    parser.add_argument("--dest", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    factors = derates(arguments.sdc, arguments.side)
    os.makedirs(arguments.dest, exist_ok=True)
    jobs = [(path, factors["memory"] if MEMORY.search(os.path.basename(path)) else factors["cell"], arguments.dest)
            for path in arguments.libraries]
    with multiprocessing.Pool(arguments.jobs) as pool:
        errors = [error for _, error in pool.imap_unordered(scale_library, jobs) if error]
    for error in errors:
        print(f"handoff_derate: {error}", file=sys.stderr)
    if errors:
        return 1

    spef = os.path.join(arguments.dest, os.path.basename(arguments.spef))
    count = scale_parasitics(arguments.spef, spef, factors["net"])
    print(f"handoff_derate: {arguments.side} copies in {arguments.dest}: cells x{factors['cell']}, "
          f"SRAMs x{factors['memory']}, {count} resistances x{factors['net']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
