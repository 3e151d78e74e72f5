#!/usr/bin/env python3
"""Unit test of the repair stages' routing lists (flow/eco_route.py).

near_lines must name each pin that stopped the router with GROW 1 um, double
the GROW of a pin named before, refuse a pin named at 4 um already, keep the
other lines and refuse a pin without a cell part. violation_nets must read
the nets of every violation and refuse a report with a violation that has no
srcs line. The test also judges two damaged versions (no doubling; no limit)
and must find both faults. Runs without a layout.
"""
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import eco_route  # noqa: E402

PIN = r"u_est.u_window.g_bank\[0\].u_bwd.u_macro/rd_out[48]"
OTHER = r"u_wrp.u_slicer.pln_dat_data\[34\]$_DFF_P_/D"


def faults(near_lines):
    """The cases that near_lines gets wrong, as messages."""
    found = []

    def expect(name, got, want):
        if got != want:
            found.append(f"{name}: got {got!r}, want {want!r}")

    first = near_lines([], [PIN])
    expect("first naming", first, [f"near {PIN} 1"])
    second = near_lines((first or []) + ["net n1"], [PIN, OTHER])
    expect("doubling, other lines kept", second, ["net n1", f"near {PIN} 2", f"near {OTHER} 1"])
    third = near_lines(second or [], [PIN])
    expect("second doubling", third, ["net n1", f"near {PIN} 4", f"near {OTHER} 1"])
    expect("refused at 4 um", near_lines(third or [], [PIN]), None)
    try:
        near_lines([], ["no_cell_part"])
        found.append("a pin without a cell part was taken")
    except ValueError:
        pass
    return found


def damaged_no_doubling(lines, pins):
    kept = [line for line in lines if not line.startswith("near ")]
    return kept + [f"near {pin} 1" for pin in pins]


def damaged_no_limit(lines, pins):
    grown = {}
    for line in lines:
        if line.startswith("near "):
            pin, grow = line[5:].rsplit(" ", 1)
            grown[pin] = float(grow)
    for pin in pins:
        grown[pin] = 2 * grown[pin] if pin in grown else 1.0
    return [line for line in lines if not line.startswith("near ")] + \
        [f"near {pin} {grow:g}" for pin, grow in grown.items()]


def report_faults():
    found = []
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.rpt")
        with open(good, "w") as stream:
            stream.write("violation type: Short\n  srcs: net:a net:b\n"
                         "violation type: Short\n  srcs: net:b net:c\n")
        if eco_route.violation_nets(good) != ["a", "b", "c"]:
            found.append(f"violation_nets read {eco_route.violation_nets(good)!r}")
        bad = os.path.join(folder, "bad.rpt")
        with open(bad, "w") as stream:
            stream.write("violation type: Short\n  srcs: net:a\nviolation type: Short\n")
        try:
            eco_route.violation_nets(bad)
            found.append("a violation without a srcs line was taken")
        except ValueError:
            pass
    return found


def main():
    failed = faults(eco_route.near_lines) + report_faults()
    for message in failed:
        print(f"FAIL: {message}")
    for name, damaged in (("no doubling", damaged_no_doubling), ("no limit", damaged_no_limit)):
        if not faults(damaged):
            print(f"FAIL: the damaged version ({name}) was not found")
            failed.append(name)
    if failed:
        return 1
    print("eco_route_test: near_lines and violation_nets passed, damaged versions found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
