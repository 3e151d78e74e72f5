#!/usr/bin/env python3
"""Write the aged and limited copies of the ASAP7 Liberty files."""

import argparse
import gzip
import multiprocessing
import os
import re
import sys
import tempfile

AGING = 1.04
MAX_TRANSITION_PS = 150.0

FLAVOURS = ["LVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
MEMORIES = ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"]

NAME = r"[A-Za-z_][\w.\-\[\]]*"
GROUP_OPEN = re.compile(r"^\s*(" + NAME + r")\s*\((.*)\)\s*\{\s*$")
GROUP_CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"^(\s*)(" + NAME + r")(\s*:\s*)(.*?)(\s*;?\s*)$")
INLINE_GROUP = re.compile(r"^\s*(" + NAME + r")\s*\(([^)]*)\)\s*\{((?:\s*" + NAME + r'\s*:\s*(?:"[^"]*"|[^;"{}]+)\s*;)+)\s*\}\s*;?\s*$')
COMPLEX = re.compile(r"^\s*(" + NAME + r")\s*\((.*)\)\s*;?\s*$")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
TIME_UNIT = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class LibertyError(Exception):
    pass


def source_files(source):
    names = []
    for flavour in FLAVOURS:
        for corner in CORNERS:
            for group, suffix in GROUPS.items():
                names.append(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{suffix}")
    names += [memory + ".lib" for memory in MEMORIES]
    return [os.path.join(source, name) for name in names]


def logical_lines(text, path):
    """Yield (first line number, original text, statement) with comments removed
    and backslash continuations joined."""
    lines = text.split("\n")
    index = 0
    in_comment = False
    while index < len(lines):
        start = index
        parts = []
        code = []
        while True:
            if index >= len(lines):
                raise LibertyError(f"{path}:{start + 1}: continuation past end of file")
            line = lines[index]
            parts.append(line)
            index += 1
            stripped = ""
            position = 0
            while position < len(line):
                if in_comment:
                    end = line.find("*/", position)
                    if end < 0:
                        position = len(line)
                    else:
                        in_comment = False
                        position = end + 2
                else:
                    begin = line.find("/*", position)
                    if begin < 0:
                        stripped += line[position:]
                        position = len(line)
                    else:
                        stripped += line[position:begin] + " "
                        in_comment = True
                        position = begin + 2
            if stripped.rstrip().endswith("\\"):
                code.append(stripped.rstrip()[:-1])
                continue
            code.append(stripped)
            break
        yield start + 1, "\n".join(parts), " ".join(code).strip()
    if in_comment:
        raise LibertyError(f"{path}: comment not closed")


def table_values(argument, path, number):
    rows = re.findall(r'"([^"]*)"', argument)
    if not rows or re.sub(r'"[^"]*"|[\s,]', "", argument):
        raise LibertyError(f"{path}:{number}: cannot read the table values")
    table = []
    for row in rows:
        cells = [cell.strip() for cell in row.split(",")]
        if not all(NUMBER.fullmatch(cell) for cell in cells):
            raise LibertyError(f"{path}:{number}: value that is not a number in {row!r}")
        table.append([float(cell) for cell in cells])
    return table


def index_length(argument, path, number):
    rows = re.findall(r'"([^"]*)"', argument)
    if len(rows) != 1:
        raise LibertyError(f"{path}:{number}: index with {len(rows)} strings")
    return len(rows[0].split(","))


def format_table(original, table):
    """Rewrite a values() statement keeping its layout, one string per row."""
    rows = iter(table)

    def replace(match):
        values = next(rows)
        return '"' + ", ".join(format(value, ".6g") for value in values) + '"'

    return re.sub(r'"[^"]*"', replace, original)


# A line that cannot be parsed, or a file that cannot be read or written,
# stops the script with a non-zero status and leaves no partial copy.
def grade(path, aged):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read: {error}")

    output = []
    stack = []
    unit = None
    limit = None
    scaled = 0
    capped = 0
    library_seen = False

    for number, original, statement in logical_lines(text, path):
        if not statement:
            output.append(original)
            continue

        match = GROUP_OPEN.match(statement)
        if match:
            kind = match.group(1)
            if not stack:
                if kind != "library" or library_seen:
                    raise LibertyError(f"{path}:{number}: unexpected top-level group {kind}")
                library_seen = True
            stack.append({"kind": kind, "clock": False, "edits": [], "sizes": {}})
            output.append(original)
            continue

        match = INLINE_GROUP.match(statement)
        if match:
            if not stack or re.search(r"\b(max_transition|values|clock)\b", match.group(3)):
                raise LibertyError(f"{path}:{number}: one-line group {match.group(1)} holds a graded attribute")
            output.append(original)
            continue

        if GROUP_CLOSE.match(statement):
            if not stack:
                raise LibertyError(f"{path}:{number}: closing brace without a group")
            group = stack.pop()
            if group["kind"] in ("pin", "bus"):
                # pins with clock : true keep their own limit; the clock-path limit is the SDC's
                if not group["clock"]:
                    for position, replacement in group["edits"]:
                        output[position] = replacement
                        capped += 1
            output.append(original)
            continue

        if not stack:
            raise LibertyError(f"{path}:{number}: statement outside the library group")
        group = stack[-1]

        match = SIMPLE.match(statement) if "(" not in statement.split(":")[0] else None
        if match and match.group(4):
            name, value = match.group(2), match.group(4).strip()
            if name == "time_unit":
                unit = value.strip('"')
                if unit not in TIME_UNIT:
                    raise LibertyError(f"{path}:{number}: unknown time unit {unit}")
                limit = MAX_TRANSITION_PS / TIME_UNIT[unit]
            elif name == "clock" and value.lower() == "true":
                for outer in reversed(stack):
                    if outer["kind"] in ("pin", "bus"):
                        outer["clock"] = True
                        break
            elif name in ("max_transition", "default_max_transition"):
                if limit is None:
                    raise LibertyError(f"{path}:{number}: {name} before time_unit")
                if not NUMBER.fullmatch(value):
                    raise LibertyError(f"{path}:{number}: {name} is not a number")
                if float(value) > limit:
                    replacement = re.sub(r"(\b" + name + r"\s*:\s*)" + re.escape(value), r"\g<1>" + format(limit, "g"), original, count=1)
                    if name == "default_max_transition":
                        output.append(replacement)
                        capped += 1
                        continue
                    owner = next((outer for outer in reversed(stack) if outer["kind"] in ("pin", "bus")), None)
                    if owner is None:
                        raise LibertyError(f"{path}:{number}: max_transition outside a pin")
                    owner["edits"].append((len(output), replacement))
            output.append(original)
            continue

        match = COMPLEX.match(statement)
        if match:
            name, argument = match.group(1), match.group(2)
            if name in ("index_1", "index_2") and group["kind"] in ("cell_rise", "cell_fall"):
                group["sizes"][name] = index_length(argument, path, number)
            if name == "values" and group["kind"] in ("cell_rise", "cell_fall"):
                table = table_values(argument, path, number)
                rows = group["sizes"].get("index_1", 1)
                columns = group["sizes"].get("index_2", len(table[0]))
                if len(table) != rows or any(len(row) != columns for row in table):
                    raise LibertyError(f"{path}:{number}: table shape does not match its indices")
                if aged:
                    table = [[value * AGING for value in row] for row in table]
                    output.append(format_table(original, table))
                    scaled += 1
                    continue
            output.append(original)
            continue

        raise LibertyError(f"{path}:{number}: cannot parse {statement[:60]!r}")

    if stack:
        raise LibertyError(f"{path}: {len(stack)} group(s) not closed")
    if not library_seen or unit is None:
        raise LibertyError(f"{path}: no library group with a time unit")
    if aged and scaled == 0:
        raise LibertyError(f"{path}: slow corner without delay tables")
    return "\n".join(output), scaled, capped


def write_copy(job):
    path, destination = job
    aged = "_SS_" in os.path.basename(path)
    try:
        text, scaled, capped = grade(path, aged)
        target = os.path.join(destination, os.path.basename(path))
        # an unchanged copy keeps its time stamp, so the synthesis is not redone
        if os.path.isfile(target):
            with (gzip.open if target.endswith(".gz") else open)(target, "rt", encoding="ascii") as stream:
                if stream.read() == text:
                    return path, (scaled, capped), None
        handle, temporary = tempfile.mkstemp(dir=destination, prefix=".grade.")
        os.close(handle)
        try:
            if target.endswith(".gz"):
                # the header names the copy, not the temporary file, so that every run gives the same bytes
                with open(temporary, "wb") as raw, \
                        gzip.GzipFile(os.path.basename(target), "wb", 1, raw, mtime=0) as stream:
                    stream.write(text.encode("ascii"))
            else:
                with open(temporary, "w", encoding="ascii") as stream:
                    stream.write(text)
            os.chmod(temporary, 0o644)
            os.replace(temporary, target)
        except BaseException:
            os.unlink(temporary)
            raise
    except (LibertyError, OSError) as error:
        return path, None, str(error)
    return path, (scaled, capped), None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="the kit's NLDM folder")
    parser.add_argument("--dest", required=True, help="folder for the copies")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("files", nargs="*", help="single files instead of the project's list")
    arguments = parser.parse_args()

    os.makedirs(arguments.dest, exist_ok=True)
    files = arguments.files or source_files(arguments.source)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"grade_libs: missing {path}", file=sys.stderr)
        return 1

    failed = 0
    aged = 0
    capped = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for path, counts, error in pool.imap_unordered(write_copy, [(path, arguments.dest) for path in files]):
            if error:
                print(f"grade_libs: {error}", file=sys.stderr)
                failed += 1
            else:
                aged += counts[0]
                capped += counts[1]
    if failed:
        return 1
    print(f"grade_libs: {len(files)} libraries in {arguments.dest}, {aged} delay tables aged, {capped} limits capped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
