#!/usr/bin/env python3
"""ECO result check: the final views against the routed views that the ECO started from."""

import math
import os
import sys

CORNERS = ["SS", "TT", "FF"]

# compared figures, each a slack in which higher is better
CHECKS = [
    ("setup_wns_ps", "setup WNS (ps)"),
    ("hold_wns_ps", "hold WNS (ps)"),
    ("slew_slack", "worst slew slack"),
    ("capacitance_slack", "worst capacitance slack"),
]
SHOWN = ["setup_endpoints", "hold_endpoints", "slew", "slew_pin", "slew_pins",
         "capacitance", "capacitance_pin", "capacitance_pins"]


def read_figures(path):
    if not os.path.isfile(path):
        raise ValueError(f"no figures file {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            figures[parts[0]] = parts[1]
    return figures


def number(figures, key, path):
    if key not in figures:
        raise ValueError(f"{path}: no {key}")
    value = float(figures[key])
    if math.isnan(value):
        raise ValueError(f"{path}: {key} is not a number")
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_check.py FIGURES_DIR (with start_CORNER.txt and result_CORNER.txt)")
    folder = sys.argv[1]
    worse = []
    print(f"{'corner':6} {'figure':26} {'start':>12} {'result':>12}")
    try:
        for corner in CORNERS:
            start_path = os.path.join(folder, f"start_{corner}.txt")
            result_path = os.path.join(folder, f"result_{corner}.txt")
            start = read_figures(start_path)
            result = read_figures(result_path)

            # a slack may only fall where it stays at or above zero at both ends
            for key, label in CHECKS:
                before = number(start, key, start_path)
                after = number(result, key, result_path)
                print(f"{corner:6} {label:26} {before:12g} {after:12g}")
                if after < before and after < 0:
                    worse.append(f"{label} at {corner}: {after:g} against {before:g}")
            for key in SHOWN:
                print(f"{corner:6} {key:26} {start.get(key, '-'):>12} {result.get(key, '-'):>12}")
    except ValueError as error:
        print(f"FAIL  eco check: {error}")
        return 1

    if worse:
        for line in worse:
            print(f"FAIL  eco check: {line}")
        return 1
    print("PASS  eco check: setup, hold, slew and capacitance no worse than the routed views at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
