#!/usr/bin/env python3
"""Build stages kept by the content of their inputs."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Stages in build order, with the ORFS results that each one writes
ORFS_STAGES = [
    ("synth", ["1_*", "mem*.json", "clock_period.txt"]),
    ("floorplan", ["2_*"]),
    ("place", ["3_*"]),
    ("cts", ["4_*"]),
    ("grt", ["5_1_*", "route.guide", "output_guide.mod", "updated_clks.sdc"]),
    ("route", ["5_2_*", "5_3_*", "5_route.*"]),
    ("finish", ["6_*"]),
]

# Stages after the flow. The ECO edits the finish stage's results in place, so
# a changed ECO takes the level back to its finish stage. The sign-off stage is
# the signoff command's run, whose verdict is kept with its log.
EXTRA_STAGES = {
    "rq_plane": [("eco", "finish"), ("abstract", None), ("signoff", None)],
    "regent_rq": [("eco", "finish"), ("signoff", None)],
}

# Settings that a stage reads first; any other setting counts from synthesis
SETTING_STAGES = [
    (r"(FOOTPRINT_TCL|MACRO_PLACEMENT_TCL|POST_FLOORPLAN_TCL|PDN_TCL|DIE_AREA|CORE_AREA|PIN_ORDER"
     r"|COLUMN_CHANNEL|MACRO_ROW_GAP|UPPER_ROW_ORIENTATION|MACRO_ROWS_HALO_.*|MACRO_PLACE_HALO)$", "floorplan"),
    (r"(PLACE_DENSITY|GPL_.*|GLOBAL_PLACEMENT_ARGS|PRE_GLOBAL_PLACE_TCL|POST_GLOBAL_PLACE_TCL"
     r"|POST_DETAIL_PLACE_TCL|OUTPUT_SLICE_.*|OUTPUT_HELD_STAGES|CONTROL_CLUSTER_WIDTH|COLUMN_MUX_ROWS|PLANE_REGISTER_.*"
     r"|SCAN_CHAINS|HOLD_BUF_CELL|TNS_END_PERCENT)$", "place"),
    (r"(CTS_.*|CLOCK_.*|SKIP_CTS_REPAIR_TIMING|PRE_CTS_TCL|POST_CTS_TCL|HOLD_SLACK_MARGIN"
     r"|SETUP_SLACK_MARGIN)$", "cts"),
    (r"(GLOBAL_ROUTE_ARGS|SKIP_INCREMENTAL_REPAIR|PRE_GLOBAL_ROUTE_TCL|POST_GLOBAL_ROUTE_TCL"
     r"|GROUTE_.*)$", "grt"),
    (r"(DETAILED_ROUTE_.*|DRT_.*)$", "route"),
    (r"(PRE_FINAL_REPORT_TCL)$", "finish"),
]

# Folders of each level's own scripts, by the names that the scripts use for them
SCRIPT_DIRS = {
    "FLOW_LIB": "flow/lib",
    "TOP_DIR": "flow/regent_rq",
    "PLANE_DIR": "flow/rq_plane",
}


def results_dir(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def stamp_dir(level):
    return os.path.join(ROOT, "build", level, "stages")


def stage_names(level):
    return [name for name, _ in ORFS_STAGES] + [name for name, _ in EXTRA_STAGES[level]]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_files(*patterns):
    files = set()
    for pattern in patterns:
        for path in glob.glob(os.path.join(ROOT, pattern), recursive=True):
            if os.path.isfile(path) and "__pycache__" not in path:
                files.add(path)
    return sorted(files)


def sourced_scripts(path, seen):
    """The script at path and every project script that it sources, by name."""
    if path in seen or not os.path.isfile(path):
        return
    seen.add(path)
    text = open(path, encoding="utf-8").read()
    for folder, name in re.findall(r"\$(?:::)?env\((\w+)\)/([\w.]+\.tcl)", text):
        if folder in SCRIPT_DIRS:
            sourced_scripts(os.path.join(ROOT, SCRIPT_DIRS[folder], name), seen)
    for name in re.findall(r"source \[file join \[file dirname \[info script\]\] ([\w.]+\.tcl)\]", text):
        sourced_scripts(os.path.join(os.path.dirname(path), name), seen)


def read_settings(level):
    """The level's config.mk as (name, text) assignments, continuation lines joined."""
    path = os.path.join(ROOT, "flow", level, "config.mk")
    settings = []
    pending = ""
    for line in open(path, encoding="utf-8"):
        line = line.rstrip("\n")
        if line.lstrip().startswith("#") and not pending:
            continue
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        text = " ".join(pending.split())
        pending = ""
        if not text:
            continue
        match = re.match(r"(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", text)
        settings.append((match.group(1) if match else "", text))
    return settings


def setting_stage(name):
    for pattern, stage in SETTING_STAGES:
        if re.match(pattern, name):
            return stage
    return "synth"


def script_paths(text):
    """Project scripts named in a setting's value."""
    paths = []
    for folder, name in re.findall(r"\$\((\w+)\)/([\w.]+\.tcl)", text):
        if folder in SCRIPT_DIRS:
            paths.append(os.path.join(ROOT, SCRIPT_DIRS[folder], name))
    return paths


def tool_identity():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            lines.append(subprocess.run(command, capture_output=True, text=True, check=True).stdout.strip())
        except (OSError, subprocess.CalledProcessError) as error:
            sys.exit(f"stages: FAIL cannot read the version of {command[0]}: {error}")
    for pattern in ("Makefile", "scripts/*.tcl", "scripts/*.mk", "scripts/*.sh", "platforms/asap7/config.mk",
                    "platforms/asap7/*.tcl"):
        for path in sorted(glob.glob(os.path.join(FLOW_HOME, pattern))):
            lines.append(f"{os.path.relpath(path, FLOW_HOME)} {file_digest(path)}")
    if len(lines) < 10:
        sys.exit(f"stages: FAIL no flow scripts found under {FLOW_HOME}")
    return lines


def stage_inputs(level):
    """Each stage's own inputs as text lines: settings, then file digests."""
    inputs = {name: [] for name in stage_names(level)}
    scripts = {name: set() for name in stage_names(level)}

    # settings and the scripts that they name
    for name, text in read_settings(level):
        stage = setting_stage(name)
        inputs[stage].append(text)
        for path in script_paths(text):
            sourced_scripts(path, scripts[stage])

    # sources, constraints, pin order and the build's own make files count from synthesis
    # The partition's flow reads its source list from its design description, whose bench
    # section does not count. The top reads every RTL file through the partition's abstract.
    common = tree_files(f"constraints/{level}.*", "floorplan/*", "Makefile")
    if level == "rq_plane":
        with open(os.path.join(ROOT, "designs", "rq_plane.json")) as handle:
            sources = json.load(handle)["files"]
        inputs["synth"].append("sources " + " ".join(sources))
        common += [os.path.join(ROOT, path) for path in sources]
    else:
        common += tree_files("rtl/**/*", "flow/regent_rq.mk")
    inputs["synth"].extend(tool_identity())
    if level == "regent_rq":
        abstract = tree_files("build/rq_plane/abstract/rq_plane.lef", "build/rq_plane/abstract/*.lib",
                              "build/rq_plane/abstract/*.clock")
        if len(abstract) < 4:
            sys.exit("stages: FAIL the partition's abstract is missing under build/rq_plane/abstract")
        common += abstract
        gds = os.path.join(ROOT, "build/rq_plane/results/asap7/rq_plane/base/6_final.gds")
        if os.path.isfile(gds):
            inputs["finish"].append(f"partition gds {file_digest(gds)}")
    for path in common:
        inputs["synth"].append(f"{os.path.relpath(path, ROOT)} {file_digest(path)}")

    # the ECO's and the abstract's scripts
    sourced_scripts(os.path.join(ROOT, "flow", level, "eco.tcl"), scripts["eco"])
    scripts["eco"].add(os.path.join(ROOT, "flow/eco.mk"))
    if level == "regent_rq":
        for path in ("flow/regent_rq_eco.mk", "flow/regent_rq/eco_figures.tcl", "scripts/eco_check.py"):
            scripts["eco"].add(os.path.join(ROOT, path))
    if level == "rq_plane":
        sourced_scripts(os.path.join(ROOT, "flow/lib/abstract.tcl"), scripts["abstract"])

    # the sign-off run reads the benches, the cases, its configuration, the recorded figures and, at the
    # top, the partition's run
    checked = tree_files("tb/**/*", "tests/**/*", "signoff/*", "model/**/*.py", "formal/**/*", "runs/signoff.csv")
    inputs["signoff"] += [f"{os.path.relpath(path, ROOT)} {file_digest(path)}" for path in checked]
    try:
        inputs["signoff"].append(subprocess.run(["signoff", "--version"], capture_output=True, text=True,
                                                check=True).stdout.strip())
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"stages: FAIL cannot read the version of signoff: {error}")
    if level == "regent_rq":
        inputs["signoff"].append(f"partition sign-off {recorded('rq_plane', 'signoff')}")

    for stage, paths in scripts.items():
        for path in sorted(paths):
            if not os.path.isfile(path):
                sys.exit(f"stages: FAIL {os.path.relpath(path, ROOT)}, named by the {stage} stage, is missing")
            inputs[stage].append(f"{os.path.relpath(path, ROOT)} {file_digest(path)}")
    return inputs


def stage_hashes(level):
    """Each stage's hash, chained through the stages before it."""
    inputs = stage_inputs(level)
    hashes = {}
    previous = level
    for stage in stage_names(level):
        digest = hashlib.sha256(previous.encode())
        digest.update("\n".join(inputs[stage]).encode())
        previous = digest.hexdigest()
        hashes[stage] = previous
    return hashes


def stage_files(level, stage):
    results = results_dir(level)
    patterns = dict(ORFS_STAGES).get(stage)
    if patterns is not None:
        files = []
        for pattern in patterns:
            files += glob.glob(os.path.join(results, pattern))
        if stage == "synth":
            files += glob.glob(os.path.join(ROOT, "build", level, "objects", "**", "*"), recursive=True)
        if stage == "finish":
            files += glob.glob(os.path.join(ROOT, "build", level, "logs", "asap7", level, "base", "6_report.log"))
        return sorted(path for path in files if os.path.isfile(path))
    if stage == "abstract":
        return sorted(glob.glob(os.path.join(ROOT, "build", level, "abstract", "*")))
    return []


def recorded(level, stage):
    path = os.path.join(stamp_dir(level), stage)
    return open(path).read().strip() if os.path.isfile(path) else None


def resume(level, dry_run):
    """Keep the stages whose recorded inputs match, newest first in make's eyes; remove the rest."""
    hashes = stage_hashes(level)
    names = stage_names(level)
    first_redo = len(names)
    for index, stage in enumerate(names):
        kept = recorded(level, stage) == hashes[stage]
        if kept and stage in dict(ORFS_STAGES) and not stage_files(level, stage):
            kept = False
        if not kept:
            first_redo = index
            break

    # an in-place stage takes the level back to the stage that it edits
    if first_redo < len(names):
        back = dict(EXTRA_STAGES[level]).get(names[first_redo])
        if back:
            first_redo = min(first_redo, names.index(back))

    for index, stage in enumerate(names):
        print(f"stages: {level} {stage} {'kept' if index < first_redo else 'redo'}")
    if dry_run:
        return

    # make judges by dates: give the kept results new ones in build order
    stamp = time.time()
    for stage in names[:first_redo]:
        for path in sorted(stage_files(level, stage), key=os.path.getmtime):
            stamp += 0.001
            os.utime(path, (stamp, stamp))
    for stage in names[first_redo:]:
        for path in stage_files(level, stage):
            os.remove(path)
        stale = os.path.join(stamp_dir(level), stage)
        if os.path.isfile(stale):
            os.remove(stale)


def record(level, stage, started):
    """Record a finished stage with the hash of its inputs as they were when it started."""
    if stage not in stage_names(level):
        sys.exit(f"stages: FAIL {level} has no stage {stage}")
    hashes = stage_hashes(level)
    if started and started != hashes[stage]:
        print(f"stages: {level} {stage} inputs changed while it ran; recorded as it started")
    os.makedirs(stamp_dir(level), exist_ok=True)
    with open(os.path.join(stamp_dir(level), stage), "w") as handle:
        handle.write((started or hashes[stage]) + "\n")
    print(f"stages: {level} {stage} recorded")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(EXTRA_STAGES))
    parser.add_argument("action", choices=["resume", "record", "status", "list", "hash"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--hash", dest="started", help="the stage's hash when it started (record)")
    args = parser.parse_args()
    if args.action == "list":
        print(" ".join(stage_names(args.level)))
    elif args.action == "hash":
        if args.stage not in stage_names(args.level):
            parser.error(f"hash needs one of: {' '.join(stage_names(args.level))}")
        print(stage_hashes(args.level)[args.stage])
    elif args.action == "resume":
        resume(args.level, dry_run=False)
    elif args.action == "status":
        resume(args.level, dry_run=True)
    else:
        if not args.stage:
            parser.error("record needs a stage")
        record(args.level, args.stage, args.started)


if __name__ == "__main__":
    main()
