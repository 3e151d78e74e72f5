#!/usr/bin/env python3
"""Work on the block's timing models: write the early copy, compare a model as a top sees it with the flat
timing of the routed block, or write a copy with one port left out."""

import argparse
import re
import sys

GROUPS = [
    ("AXI read", r"^m_axi_(ar|r)"),
    ("AXI write", r"^m_axi_(aw|w|b)"),
    ("APB", r"^p(addr|sel|enable|write|wdata|strb|rdata|ready|slverr)"),
    ("irq", r"^irq$"),
    ("scan", r"^scan_(in|out)\["),
]
# inputs whose combinational arcs to outputs the early copy keeps unchanged
RESET_PINS = ("rst_n", "presetn")
FIGURES = [
    ("setup", "input", 3, max),
    ("hold", "input", 4, max),
    ("clock-to-output", "output", 3, max),
    ("early clock-to-output", "output", 4, min),
]


def read_ports(path):
    ports = {}
    try:
        stream = open(path, encoding="ascii")
    except OSError as error:
        sys.exit(f"handoff_model: {error}")
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("input", "output"):
                ports[fields[1]] = fields
    if not ports:
        sys.exit(f"handoff_model: {path} holds no port")
    return ports


def read_reasons(path):
    reasons = {}
    if not path:
        return reasons
    with open(path, encoding="ascii") as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            group, figure, reason = line.rstrip("\n").split("\t")
            if not reason.strip():
                sys.exit(f"handoff_model: {path}: {group} {figure} is listed without a reason")
            reasons[(group, figure)] = reason
    return reasons


def value(fields, column):
    if fields is None or fields[column] == "none":
        return None
    return float(fields[column])


def early_copy(model, shifts, output):
    """Move every clock-to-output table of the model by the early arrival's offset from the late one."""
    offsets = {}
    with open(shifts, encoding="ascii") as stream:
        for line in stream:
            port, rise, fall = line.rstrip("\n").split("\t")
            offsets[port] = {"cell_rise": float(rise), "cell_fall": float(fall)}
    text = open(model, encoding="ascii").read()
    library = re.match(r"library \((\S+)\)", text)
    if not library:
        sys.exit(f"handoff_model: {model} does not start with a library group")
    lines = text.replace(library.group(0), f"library ({library.group(1)}_early)", 1).split("\n")
    port = None
    timing_type = None
    related = None
    table = None
    moved = set()
    kept = set()
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("(.+)"\) \{$', stripped)
        if match:
            port = match.group(1)
            continue
        match = re.match(r'related_pin : "(.+)";', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
        if match:
            table = match.group(1)
            continue
        if not stripped.startswith("values(") or table not in ("cell_rise", "cell_fall"):
            continue
        if timing_type == "combinational":
            # The reset pins gate the AXI valid and ready outputs and pready.
            # The SDC checks no hold from them (set_false_path -hold), so
            # the early copy keeps these arcs' late delays; any other
            # combinational arc is refused.
            if related not in RESET_PINS:
                sys.exit(f"handoff_model: {model}: {port} has a combinational arc from {related}, "
                         "which the early copy does not cover")
            kept.add(f"{related}->{port}")
            continue
        if timing_type not in ("rising_edge", "falling_edge"):
            continue
        if port not in offsets:
            sys.exit(f"handoff_model: {shifts} has no early offset for {port}")
        offset = offsets[port][table]
        match = re.search(r'values\("([^"]*)"\)', line)
        shifted = ",".join(format(float(number) + offset, ".5f") for number in match.group(1).split(","))
        lines[index] = line[:match.start(1)] + shifted + line[match.end(1):]
        moved.add(port)
    with open(output, "w", encoding="ascii") as stream:
        stream.write("\n".join(lines))
    print(f"handoff_model: {output}, clock-to-output of {len(moved)} outputs moved to their early arrival; "
          f"{len(kept)} reset-to-output arcs kept at their late delay")
    return 0


def drop_port(model, port, output):
    lines = open(model, encoding="ascii").read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        sys.exit(f"handoff_model: {model} has no pin {port}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    with open(output, "w", encoding="ascii") as stream:
        stream.write("\n".join(lines[:start] + lines[end + 1:]))
    print(f"handoff_model: {output} is {model} without pin {port} (lines {start + 1} to {end + 1})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("flat")
    command.add_argument("model")
    command.add_argument("--reasons", help="tab-separated group, figure and reason")
    command.add_argument("--limit", type=float, default=5.0, help="ps")
    command.add_argument("--table", help="file for the table")
    command = commands.add_parser("early")
    command.add_argument("model")
    command.add_argument("shifts", help="tab-separated output, rise and fall offset in ps")
    command.add_argument("output")
    command = commands.add_parser("drop")
    command.add_argument("model")
    command.add_argument("port")
    command.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "early":
        return early_copy(arguments.model, arguments.shifts, arguments.output)
    if arguments.command == "drop":
        return drop_port(arguments.model, arguments.port, arguments.output)

    flat = read_ports(arguments.flat)
    model = read_ports(arguments.model)
    reasons = read_reasons(arguments.reasons)
    failures = []
    rows = []
    used = set()

    for group, pattern in GROUPS:
        names = sorted(name for name in flat if re.search(pattern, name))
        if not names:
            failures.append(f"{group}: no port in the flat timing")
            continue
        for figure, direction, column, worst in FIGURES:
            members = [name for name in names if flat[name][0] == direction]
            pairs = []
            for name in members:
                reference = value(flat[name], column)
                if reference is None:
                    continue
                measured = value(model.get(name), column)
                if measured is None:
                    failures.append(f"{group}: {name} has no {figure} time in the model")
                    continue
                pairs.append((name, reference, measured))
            if not pairs:
                continue
            flat_worst = worst(pairs, key=lambda pair: pair[1])
            model_worst = worst(pairs, key=lambda pair: pair[2])
            difference = model_worst[2] - flat_worst[1]
            port_difference = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
            if abs(difference) <= arguments.limit:
                verdict = "within"
            elif (group, figure) in reasons:
                verdict = "listed"
                used.add((group, figure))
            else:
                verdict = "FAIL"
                failures.append(f"{group}: {figure} differs by {difference:+.1f} ps (flat {flat_worst[1]:.1f} at "
                                f"{flat_worst[0]}, model {model_worst[2]:.1f} at {model_worst[0]})")
            rows.append([group, figure, str(len(pairs)), f"{flat_worst[1]:.1f}", f"{model_worst[2]:.1f}",
                         f"{difference:+.1f}", f"{port_difference[2] - port_difference[1]:+.1f} {port_difference[0]}",
                         verdict])

    for key in sorted(set(reasons) - used):
        print(f"note: {key[0]} {key[1]} is listed with a reason but is within {arguments.limit:g} ps")

    header = ["Group", "Figure", "Ports", "Flat (ps)", "Model (ps)", "Difference", "Largest at one port", "Verdict"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    if arguments.table:
        with open(arguments.table, "w", encoding="ascii") as stream:
            stream.write(table + "\n")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        return 1
    print(f"handoff_model: every group within {arguments.limit:g} ps or listed with a reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
