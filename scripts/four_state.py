#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import MACRO_MODELS, PROJECT, NetlistError, write_cell_models

LEVELS = ["rq_plane", "regent_rq"]


def report(message):
    print(f"four-state: {message}", flush=True)


def check_level(level, out_dir, plusargs):
    design = json.loads((PROJECT / f"designs/{level}.json").read_text())
    sources = [PROJECT / name for name in design["files"]]
    text = "\n".join(path.read_text() for path in sources)

    # Models of the kit cells and macros that the RTL instantiates
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text, re.M))
    macros = sorted(path for path in MACRO_MODELS.glob("*.sv") if re.search(rf"^\s*{path.stem}\s", text, re.M))
    cell_models = out_dir / f"{level}_cells.v"
    write_cell_models(cells, cell_models)
    report(f"{level}: {len(sources)} RTL files, cells {', '.join(sorted(cells)) or 'none'}, "
           f"macros {', '.join(path.stem for path in macros) or 'none'}")

    # Compile the RTL as it stands with Icarus
    harness = PROJECT / f"tb/four_state_{level}.sv"
    image = out_dir / f"{level}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", f"four_state_{level}", str(harness)]
    command += [str(path) for path in sources + macros] + [str(cell_models)]
    log = out_dir / f"{level}_iverilog.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        report(f"{level}: iverilog failed, see {log}")
        print("\n".join(log.read_text().splitlines()[-10:]))
        return False

    # Run, and take the verdict only from the harness's own summary line
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True)
    (out_dir / f"{level}_vvp.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("four-state:") or line.startswith("unknown:"):
            print(line, flush=True)
    if result.returncode != 0:
        report(f"{level}: vvp failed ({result.returncode})")
        return False
    return f"four-state: {level} PASS" in result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=" or ".join(LEVELS) + " (default both)")
    parser.add_argument("--bad", choices=["skip_reset", "x_input"],
                        help="run with the resets left high, or with one link input at X")
    parser.add_argument("--out", default=str(PROJECT / "build/sim/four_state"))
    args = parser.parse_args()
    levels = args.levels or LEVELS
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+{args.bad}"] if args.bad else []
    failed = []
    for level in levels:
        started = time.time()
        passed = check_level(level, out_dir, plusargs)
        report(f"{level}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
        if not passed:
            failed.append(level)
    report(f"{len(levels) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)
