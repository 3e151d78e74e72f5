#!/usr/bin/env python3
"""Set the block abstract's obstructions to the die outline, or check an abstract against the layout's pins."""

import argparse
import re
import sys

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 0.0005


def read_lines(path):
    with open(path, encoding="ascii") as stream:
        return stream.read().split("\n")


def macro_size(lines):
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("handoff_lef: no SIZE in the macro")


def rewrite(raw, output):
    lines = read_lines(raw)
    width, height = macro_size(lines)
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise SystemExit(f"handoff_lef: {len(starts)} OBS groups in {raw}")
    start = starts[0]
    end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
    obstruction = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obstruction.append(f"    LAYER {layer} ;")
        obstruction.append(f"      RECT 0 0 {width:g} {height:g} ;")
    obstruction.append("  END")
    with open(output, "w", encoding="ascii") as stream:
        stream.write("\n".join(lines[:start] + obstruction + lines[end + 1:]))
    print(f"handoff_lef: {output}, obstructions on {BLOCKED_LAYERS[0]}-{BLOCKED_LAYERS[-1]} over {width:g} x {height:g} um")


def parse_macro(path):
    pins = {}
    obstructions = {}
    size = None
    current = None
    layer = None
    for line in read_lines(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "OBS":
            current = None
            obstructions = {}
            layer = "OBS"
        elif words[0] == "END" and len(words) == 2 and current is not None:
            current = None
        elif words[0] == "DIRECTION" and current is not None:
            current["direction"] = words[1]
        elif words[0] == "USE" and current is not None:
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if current is not None:
                current["shapes"].append((layer, rect))
            elif layer != "OBS":
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def read_table(path):
    die = None
    ports = {}
    with open(path, encoding="ascii") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                port = ports.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                port["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
    if die is None or not ports:
        raise SystemExit(f"handoff_lef: {path} holds no die or no pins")
    return die, ports


def same_rect(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def edge_of(rect, die):
    x_min, y_min, x_max, y_max = rect
    if y_min <= TOLERANCE:
        return "south"
    if x_min <= TOLERANCE:
        return "west"
    if abs(x_max - die[0]) <= TOLERANCE:
        return "east"
    if abs(y_max - die[1]) <= TOLERANCE:
        return "north"
    return None


def check(lef, table):
    die, ports = read_table(table)
    size, pins, obstructions = parse_macro(lef)
    failures = 0

    def verdict(condition, message, detail=""):
        nonlocal failures
        if condition:
            print(f"pass: {message}")
        else:
            failures += 1
            print(f"FAIL: {message}{': ' + detail if detail else ''}")

    verdict(size is not None and same_rect(size, die), "macro size is the die",
            f"SIZE {size} against {die}")

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    verdict(not missing, f"every one of the {len(ports)} ports has a pin", " ".join(missing[:10]))
    verdict(not extra, "no pin that the layout lacks", " ".join(extra[:10]))

    wrong = []
    for name in sorted(set(ports) & set(pins)):
        port, pin = ports[name], pins[name]
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            wrong.append(f"{name} {pin['direction']}/{pin['use']} for {port['direction']}/{port['use']}")
            continue
        unmatched = [shape for shape in port["shapes"]
                     if not any(layer == shape[0] and same_rect(rect, shape[1]) for layer, rect in pin["shapes"])]
        if unmatched or len(pin["shapes"]) != len(port["shapes"]):
            wrong.append(f"{name} shapes differ from the layout's")
    verdict(not wrong, "every pin has the layout's direction, use, layer and shape", "; ".join(wrong[:10]))

    edges = {}
    off_edge = []
    high = []
    for name, port in ports.items():
        if port["use"] != "SIGNAL" or name not in pins:
            continue
        for layer, rect in pins[name]["shapes"]:
            edge = edge_of(rect, die)
            if edge is None:
                off_edge.append(name)
            edges[(edge, layer)] = edges.get((edge, layer), 0) + 1
            if layer not in SIGNAL_LAYERS:
                high.append(f"{name} on {layer}")
    verdict(not off_edge, "every signal pin is on the die edge", " ".join(off_edge[:10]))
    verdict(not high, "signal pins only on M1-M7", " ".join(high[:10]))
    for (edge, layer), count in sorted(edges.items(), key=str):
        print(f"  {count} signal pin shapes on the {edge} edge, {layer}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, {}).get("shapes", [])
        layers = sorted({layer for layer, _ in shapes})
        verdict(shapes and pins[name]["use"] == use and layers == [SUPPLY_LAYER],
                f"{name} is a {use.lower()} pin on {SUPPLY_LAYER} only", f"{len(shapes)} shapes on {layers}")

    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        covered = any(rect[0] <= TOLERANCE and rect[1] <= TOLERANCE
                      and rect[2] >= die[0] - TOLERANCE and rect[3] >= die[1] - TOLERANCE for rect in rects)
        verdict(covered, f"obstruction covers the die on {layer}", f"{rects[:3]}")
    verdict(SUPPLY_LAYER not in obstructions, f"no obstruction on {SUPPLY_LAYER} over the supply pins",
            f"{obstructions.get(SUPPLY_LAYER, [])[:3]}")

    if failures:
        print(f"handoff_lef: {failures} check(s) failed on {lef}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("rewrite")
    command.add_argument("raw")
    command.add_argument("output")
    command = commands.add_parser("check")
    command.add_argument("lef")
    command.add_argument("pins")
    arguments = parser.parse_args()
    if arguments.command == "rewrite":
        rewrite(arguments.raw, arguments.output)
        return 0
    return check(arguments.lef, arguments.pins)


if __name__ == "__main__":
    sys.exit(main())
