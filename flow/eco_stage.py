#!/usr/bin/env python3
"""Run one repair stage on a routed database, and time its result again.

A stage is an edit session (flow/eco.tcl, flow/eco_clock.tcl or
flow/eco_timing.tcl) on the routed input and its extraction, the routing
sessions of the nets it changed (flow/eco_route.py), and an extraction of the
result. Its result is then timed on those parasitics by flow/eco_timing.tcl,
which repairs setup, hold, slew and capacitance where any is missed; each
such round is routed and extracted in turn, up to --rounds rounds.

An edit session that finds nothing to repair prints "eco: nothing to repair"
and writes no database; the stage then passes its input through unchanged.
Each session must end in exactly one of the two ways; any other ending, a
failed routing session or extraction, or timing still missed after the last
round ends the stage with an error.

Written next to --output: the result (.odb), its extraction (.spef) and the
database whose guides cover every net (_guided.odb), which the next stage's
incremental global route starts from.
"""
import argparse
import os
import shutil
import subprocess
import sys
import time

NOTHING = "eco: nothing to repair"
WRITTEN = "write_stage: 5_3_eco_guided.odb"


class StageError(Exception):
    pass


def openroad(args, script, log, env):
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(
            [args.openroad, "-threads", args.threads, "-no_init", "-no_splash", "-exit", script],
            stdout=stream, stderr=subprocess.STDOUT, env=env)
    print(f"eco_stage: {script} took {time.monotonic() - start:.0f} s ({log})")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-30:])
        raise StageError(f"{script} ended with code {result.returncode} ({log}):\n{tail}")
    return text


def session_env(folder, **names):
    env = dict(os.environ, FLOW_DIR=folder)
    env.update(names)
    return env


def prepare(folder):
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)
    os.makedirs(os.path.join(folder, "reports"), exist_ok=True)
    for name in ("5_3_eco_guided.odb", "5_3_eco_nets.txt", "5_3_eco.odb"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)


def complete_guides(args, folder, database, guided):
    """The routed database with the guides of every net, for the edit's global route."""
    if guided is None:
        return database
    out = os.path.join(folder, "input_guided.odb")
    env = session_env(folder, GUIDES_DB=database, GUIDES_FROM=guided, GUIDES_OUT=out)
    openroad(args, "flow/copy_guides.tcl", os.path.join(folder, "logs", "guides.log"), env)
    if not os.path.exists(out):
        raise StageError(f"flow/copy_guides.tcl wrote no {out}")
    return out


def edit(args, folder, script, database, spef):
    """Runs an edit session; True when it changed the design."""
    log = os.path.join(folder, "logs", "edit.log")
    text = openroad(args, script, log, session_env(folder, ECO_DB=database, ECO_SPEF=spef))
    nothing = NOTHING in text
    written = WRITTEN in text and os.path.exists(os.path.join(folder, "5_3_eco_guided.odb"))
    if nothing == written:
        raise StageError(f"{script} neither wrote its database nor found nothing to repair ({log})")
    for line in text.splitlines():
        if line.startswith("eco"):
            print(line)
    return written


def route_and_extract(args, folder):
    start = time.monotonic()
    command = [sys.executable, "flow/eco_route.py", "--flow-dir", folder, "--threads", args.threads,
               "--openroad", args.openroad]
    if os.environ.get("CLOCK_WINDOWS") == "1":
        command += ["--script", "flow/eco_route_classes.tcl", "--classes"]
    result = subprocess.run(command, env=session_env(folder))
    print(f"eco_stage: routing sessions in {folder} took {time.monotonic() - start:.0f} s")
    routed = os.path.join(folder, "5_3_eco.odb")
    if result.returncode != 0 or not os.path.exists(routed):
        raise StageError(f"the routing sessions in {folder} failed")
    spef = os.path.join(folder, "5_3_eco.spef")
    env = session_env(folder, EXTRACT_DB=routed, EXTRACT_SPEF=spef)
    openroad(args, "flow/extract.tcl", os.path.join(folder, "logs", "extract.log"), env)
    if not os.path.exists(spef):
        raise StageError(f"no extraction {spef}")
    return routed, spef, os.path.join(folder, "5_3_eco_guided.odb")


def publish(args, database, spef, guided):
    base = args.output[:-len(".odb")]
    shutil.copyfile(guided, f"{base}_guided.odb.tmp")
    os.replace(f"{base}_guided.odb.tmp", f"{base}_guided.odb")
    shutil.copyfile(database, f"{args.output}.tmp")
    os.replace(f"{args.output}.tmp", args.output)
    shutil.copyfile(spef, f"{base}.spef.tmp")
    os.replace(f"{base}.spef.tmp", f"{base}.spef")


def run(args):
    name = os.path.basename(args.output)
    folder = os.path.join(args.stage_dir, "edit")
    prepare(folder)
    start = complete_guides(args, folder, args.input, args.input_guided)
    if not edit(args, folder, args.edit, start, args.input_spef):
        print(f"eco_stage: {name}: nothing to repair, the input passes through unchanged ({args.input})")
        publish(args, args.input, args.input_spef, start)
        return
    database, spef, guided = route_and_extract(args, folder)

    for round_number in range(1, args.rounds + 1):
        folder = os.path.join(args.stage_dir, f"timing_{round_number}")
        prepare(folder)
        start = complete_guides(args, folder, database, guided)
        if not edit(args, folder, "flow/eco_timing.tcl", start, spef):
            print(f"eco_stage: {name}: its result meets timing after {round_number - 1} repair round(s)")
            publish(args, database, spef, guided)
            return
        database, spef, guided = route_and_extract(args, folder)
    raise StageError(f"timing is still missed after {args.rounds} timing rounds")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-dir", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--input-spef", required=True)
    parser.add_argument("--input-guided", help="database whose guides the input's unrouted nets take")
    parser.add_argument("--output", required=True)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    if not args.output.endswith(".odb"):
        parser.error("--output must name an .odb file")
    for path in (args.input, args.input_spef, args.input_guided):
        if path is not None and not os.path.isfile(path):
            parser.error(f"no file {path}")
    try:
        run(args)
    except StageError as error:
        print(f"eco_stage: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
