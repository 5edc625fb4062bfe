#!/usr/bin/env python3
"""Macro power and source points for the static IR estimate."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def load_config(path, root):
    """Read a signoff configuration with its included fragments, merged as signoff adds them."""
    merged = {}
    pending = [path]
    while pending:
        file = pending.pop(0)
        with open(file, "rb") as handle:
            data = tomllib.load(handle)
        included = data.pop("include", [])
        if isinstance(included, str):
            included = [included]
        pending.extend(root / name for name in included)
        merge(merged, data, str(file))
    return merged


def merge(target, source, origin):
    for key, value in source.items():
        if isinstance(value, dict) and isinstance(target.get(key), dict):
            merge(target[key], value, origin)
        elif isinstance(value, list) and isinstance(target.get(key), list):
            target[key].extend(value)
        elif key in target:
            raise ValueError(f"{origin} sets {key} again")
        else:
            target[key] = value


def own_run_power(name, macro, root):
    """Power of a hardened block's own sign-off run, with the file that gave it."""
    reports = [root / "build" / "signoff" / name / "report.json"]
    if "report" in macro:
        reports.insert(0, root / macro["report"])
    for report in reports:
        if report.is_file():
            figures = json.loads(report.read_text()).get("figures", {})
            if "power_mw" in figures:
                return float(figures["power_mw"]), report
    record = root / "runs" / "signoff.csv"
    if record.is_file():
        with open(record, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["name"] == name and row["figure"] == "power_mw":
                    return float(row["value"]), record
    return None, None


def macro_power(config, root, config_path):
    """Yield (macro, mode, mW, origin): 'added' to the macro's Liberty power, or the block's 'own' run."""
    added = config.get("power", {}).get("macro_mw", {})
    for macro in config.get("macro", []):
        name = macro["name"]
        if name in added:
            yield name, "added", float(added[name]), config_path
        elif "lef" in macro and "lib" in macro:
            power, origin = own_run_power(name, macro, root)
            if power is None:
                raise ValueError(f"no power figure for the hardened block {name}: no report.json of its run and no power_mw row in runs/signoff.csv")
            yield name, "own", power, origin


def source_points(path, net):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    points = sources.get(net)
    if not points:
        raise ValueError(f"{path} gives no source points for {net}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str):
            raise ValueError(f"{path}: source point {point} of {net} is not [layer, x, y]")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="project root")
    parser.add_argument("--config", type=Path, required=True, help="signoff configuration of the level")
    parser.add_argument("--sources", type=Path, required=True, help="TOML fragment with [power] sources")
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltage", type=float, required=True, help="voltage of the net's sources (V)")
    parser.add_argument("--size", type=float, default=2.0, help="side of each source square (um)")
    parser.add_argument("--vsrc", type=Path, required=True, help="source file for analyze_power_grid -vsrc")
    arguments = parser.parse_args()

    try:
        config = load_config(arguments.config, arguments.root)
        powers = list(macro_power(config, arguments.root, arguments.config))
        points = source_points(arguments.sources, arguments.net)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    for name, mode, power, origin in powers:
        print(f"power {name} {mode} {power:.4f} {origin}")

    # Write one line a point: x, y, size (um) and voltage (V), as analyze_power_grid reads them
    layers = sorted({point[0] for point in points})
    with open(arguments.vsrc, "w") as handle:
        for _, x, y in points:
            handle.write(f"{x:.3f},{y:.3f},{arguments.size:.3f},{arguments.voltage:.4f}\n")
    print(f"sources {arguments.net} {len(points)} {' '.join(layers)} {arguments.vsrc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
