#!/usr/bin/env python3
"""Design targets outside sign-off."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

report = floorplan.report
failures = floorplan.failures

SLVT_LIMIT_PCT = 35.0
PLANE_UTILIZATION_PCT = 54.0
CHANNEL_LIMIT_UM = 12.0
IR_LIMIT_PCT = 3.0

PLANE_INSTANCES = [f"u_plane{index}" for index in range(4)]

# Threshold flavor of an ASAP7 cell, from its name's suffix
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram7_", "fakeregfile_", "rq_plane")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def fail(message):
    report(False, message)
    return 1


def need_files(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        report(False, f"missing input {path}")
    return not missing


def open_block(path):
    database = floorplan.odb.dbDatabase.create()
    floorplan.odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


def flavor_of(master):
    """Return LVT, RVT or SLVT for a kit cell, None for a macro or the partition."""
    if master.startswith(MACROS):
        return None
    match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", master)
    if match is None:
        raise ValueError(f"cell {master} is neither an ASAP7 cell nor a known macro")
    return FLAVORS[match.group(1)]


def cells_from_database(path):
    """Return the logic cells by flavor and the number of partition instances."""
    block = open_block(path)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    partitions = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "rq_plane":
            partitions += 1
        if master.isBlock() or floorplan.is_physical(master):
            continue
        counts[flavor_of(master.getName())] += 1
    return block.getName(), counts, partitions


def cells_from_netlist(path):
    """Return the logic cells by flavor and the number of partition instances of a flat netlist."""
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    partitions = 0
    modules = []
    holding = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*module\s+(\\?\S+?)\s*[(;#]", line)
            if match:
                modules.append(match.group(1))
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match is None or match.group(1) in VERILOG_KEYWORDS:
                continue
            cell = match.group(1)
            if not modules:
                raise ValueError(f"instance {match.group(2)} outside a module")
            holding.add(modules[-1])
            if cell == "rq_plane":
                partitions += 1
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            flavor = flavor_of(cell)
            if flavor:
                counts[flavor] += 1
    if len(holding) != 1:
        raise ValueError(f"expected one flat module with cells, found {sorted(holding) or 'none'}")
    return holding.pop(), counts, partitions


def read_cells(path):
    print(f"reading cells of {path}")
    if path.endswith((".v", ".v.gz")):
        return cells_from_netlist(path)
    return cells_from_database(path)


def slvt_line(label, counts):
    total = sum(counts.values())
    if total == 0:
        return fail(f"SLVT share of {label}: no logic cells found")
    share = 100.0 * counts["SLVT"] / total
    detail = ", ".join(f"{flavor} {count}" for flavor, count in counts.items())
    report(share <= SLVT_LIMIT_PCT, f"SLVT share of {label} {share:.1f}% of {total} cells ({detail}), at most {SLVT_LIMIT_PCT:g}%")
    return 0


def check_vt(args):
    levels = {}
    for key, path, name in (("plane", args.plane, "rq_plane"), ("top", args.top, "regent_rq")):
        if not need_files(path):
            continue
        try:
            levels[key] = read_cells(path)
        except (ValueError, OSError, RuntimeError) as error:
            report(False, f"can't count the cells of {path}: {error}")
            continue
        if levels[key][0] != name:
            report(False, f"{path} holds {levels[key][0]}, not {name}")
            del levels[key]

    # Each level alone, then the top with every partition instance
    if "plane" in levels:
        slvt_line("rq_plane", levels["plane"][1])
    if "top" in levels:
        slvt_line("regent_rq top logic", levels["top"][1])
    if len(levels) < 2:
        return fail("SLVT share of the whole design: needs both levels")
    plane_counts = levels["plane"][1]
    _, top_counts, partitions = levels["top"]
    if partitions != len(PLANE_INSTANCES):
        return fail(f"regent_rq holds {partitions} rq_plane instances, expected {len(PLANE_INSTANCES)}")
    whole = {flavor: top_counts[flavor] + partitions * plane_counts[flavor] for flavor in top_counts}
    slvt_line(f"the whole design (top and {partitions} partitions)", whole)
    return 0


def check_utilization(args):
    if not need_files(args.odb):
        return 1
    print(f"reading {args.odb}")
    block = open_block(args.odb)
    if block.getName() != "rq_plane":
        return fail(f"{args.odb} holds {block.getName()}, not rq_plane")

    # Sum cells and macros, leaving out taps and fill
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if floorplan.is_physical(master):
            continue
        area = floorplan.um(block, master.getWidth()) * floorplan.um(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = floorplan.um(block, core.dx())
    core_height = floorplan.um(block, core.dy())
    if core_width <= 0 or core_height <= 0:
        return fail(f"{args.odb} has no core area")
    used = cells + macros
    utilization = 100.0 * used / (core_width * core_height)
    print(f"cells {cells:.1f} um2, macros {macros:.1f} um2, core {core_width:.2f} x {core_height:.2f} um")

    # Outline at the target, with the core's aspect and the die's margins kept
    scale = math.sqrt(utilization / PLANE_UTILIZATION_PCT)
    margin_x = floorplan.um(block, die.dx()) - core_width
    margin_y = floorplan.um(block, die.dy()) - core_height
    print(f"outline at {PLANE_UTILIZATION_PCT:g}%: core {core_width * scale:.2f} x {core_height * scale:.2f} um, "
          f"die {core_width * scale + margin_x:.2f} x {core_height * scale + margin_y:.2f} um "
          f"(now die {floorplan.um(block, die.dx()):.2f} x {floorplan.um(block, die.dy()):.2f} um)")
    low = PLANE_UTILIZATION_PCT - args.tolerance
    high = PLANE_UTILIZATION_PCT + args.tolerance
    report(low <= utilization <= high,
           f"rq_plane utilization {utilization:.1f}% (cells and macros over the core), target {PLANE_UTILIZATION_PCT:g}% +- {args.tolerance:g}")
    return 0


def partition_boxes(block):
    planes = [block.findInst(name) for name in PLANE_INSTANCES]
    missing = [name for name, plane in zip(PLANE_INSTANCES, planes) if plane is None]
    if missing:
        raise ValueError(f"no instance {', '.join(missing)} in {block.getName()}")
    return planes, [plane.getBBox() for plane in planes]


def check_channels(args):
    if not need_files(args.odb):
        return 1
    print(f"reading {args.odb}")
    block = open_block(args.odb)
    try:
        planes, boxes = partition_boxes(block)
    except ValueError as error:
        return fail(str(error))

    # Partitions in one row, west to east, in one orientation
    orientations = {plane.getOrient() for plane in planes}
    report(len(orientations) == 1, f"partitions in one orientation ({', '.join(sorted(orientations))})")
    in_row = all(boxes[index].yMin() < boxes[index + 1].yMax() and boxes[index + 1].yMin() < boxes[index].yMax()
                 for index in range(3))
    ordered = all(boxes[index].xMax() <= boxes[index + 1].xMin() for index in range(3))
    report(in_row and ordered, "u_plane0 to u_plane3 side by side from west to east, not overlapping")
    if not (in_row and ordered):
        return 1

    # The host spine between u_plane1 and u_plane2 is no plain channel
    for index in range(3):
        gap = floorplan.um(block, boxes[index + 1].xMin() - boxes[index].xMax())
        pair = f"{PLANE_INSTANCES[index]}-{PLANE_INSTANCES[index + 1]}"
        if index == 1:
            print(f"INFO  host spine {pair} {gap:.2f} um, not a plain channel")
        else:
            report(gap <= CHANNEL_LIMIT_UM, f"channel {pair} {gap:.2f} um, at most {CHANNEL_LIMIT_UM:g} um")
    return 0


def check_pin_order(args):
    if not need_files(args.odb, args.pin_order):
        return 1
    print(f"reading {args.odb} and {args.pin_order}")
    rows = floorplan.read_pin_order(args.pin_order)
    if not rows:
        return fail(f"no pins in {args.pin_order}")
    block = open_block(args.odb)

    # Every published pin placed on the south edge, on its layer
    south = []
    wrong = []
    for pin, group, layer in rows:
        bterm = block.findBTerm(pin)
        if bterm is None or not bterm.getBPins() or bterm.getBPins()[0].getPlacementStatus() == "NONE":
            wrong.append(f"{pin} missing or unplaced")
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        edge = floorplan.pin_edge(block, bterm)
        if edge != "south":
            wrong.append(f"{pin} on the {edge} edge")
        if box.getTechLayer().getName() != layer:
            wrong.append(f"{pin} on {box.getTechLayer().getName()}, published {layer}")
        south.append(((box.xMin() + box.xMax()) // 2, pin))
    report(not wrong, f"{len(rows)} published pins on the south edge on their layers"
           + (f": {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))

    # West to east order against the table
    order = [pin for _, pin in sorted(south)]
    expected = [row[0] for row in rows]
    first = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b), None)
    if first is None and len(order) != len(expected):
        first = min(len(order), len(expected))
    report(first is None, f"south pin order of {block.getName()} against {os.path.basename(args.pin_order)}, {len(order)} pins"
           + (f", first difference at position {first}" if first is not None else ""))
    return 0


def rail_drops(path):
    """Return the level's worst drop per supply net in percent, and its ir figure."""
    with open(path) as stream:
        run = json.load(stream)
    if run.get("early"):
        raise ValueError("it is an early run, which has no ir check")
    check = run.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("it has no ir check")
    if "ir_drop_pct" not in run.get("figures", {}):
        raise ValueError(f"it has no ir_drop_pct figure (ir check {check.get('status')}: {'; '.join(check.get('notes', []))})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if match is None:
            raise ValueError(f"can't read the drop of item {item['name']}: {item.get('text')!r}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError("its ir check has no drop/NET items")
    return run.get("name"), run.get("verdict"), drops, run["figures"]["ir_drop_pct"]


def check_ir(args):
    if not need_files(args.plane_report, args.top_report):
        return 1
    levels = []
    for path, name in ((args.plane_report, "rq_plane"), (args.top_report, "regent_rq")):
        print(f"reading {path}")
        try:
            levels.append(rail_drops(path))
        except (ValueError, KeyError, OSError) as error:
            return fail(f"no ir figures in {path}: {error}")
        if levels[-1][0] != name:
            return fail(f"{path} is a run of {levels[-1][0]}, not {name}")
    (plane_name, plane_verdict, plane, plane_worst), (top_name, top_verdict, top, top_worst) = levels
    print(f"{plane_name} (run {plane_verdict}): " + ", ".join(f"{net} {value:.3g}%" for net, value in sorted(plane.items())))
    print(f"{top_name} (run {top_verdict}): " + ", ".join(f"{net} {value:.3g}%" for net, value in sorted(top.items())))
    if set(plane) != set(top):
        return fail(f"the levels' supply nets differ: {sorted(plane)} and {sorted(top)}")
    for net in sorted(plane):
        total = plane[net] + top[net]
        report(total <= IR_LIMIT_PCT,
               f"static IR drop on {net} {total:.3g}% ({plane_name} {plane[net]:.3g}% + {top_name} {top[net]:.3g}%), at most {IR_LIMIT_PCT:g}%")
    print(f"worst drops: {plane_name} {plane_worst:.3g}%, {top_name} {top_worst:.3g}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the design to the targets that sign-off does not measure.")
    targets = parser.add_subparsers(dest="target", required=True)

    vt = targets.add_parser("vt", help="SLVT share per level and over the whole design")
    vt.add_argument("--plane", required=True, help="the partition's database or flat netlist")
    vt.add_argument("--top", required=True, help="the top's database or flat netlist")

    utilization = targets.add_parser("utilization", help="partition utilization and the outline it implies")
    utilization.add_argument("--odb", required=True, help="the partition's database")
    utilization.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, in points")

    channels = targets.add_parser("channels", help="plain channels between the partitions at the top")
    channels.add_argument("--odb", required=True, help="the top's database")

    pins = targets.add_parser("pin-order", help="the top's south pins against the published order")
    pins.add_argument("--odb", required=True, help="the top's database")
    pins.add_argument("--pin-order", default=os.path.normpath(floorplan.PIN_ORDER), help="the published pin order")

    ir = targets.add_parser("ir", help="static IR drop of both levels added per rail")
    ir.add_argument("--plane-report", required=True, help="report.json of the partition's signoff run")
    ir.add_argument("--top-report", required=True, help="report.json of the top's signoff run")

    args = parser.parse_args()

    # Rerun inside OpenROAD's Python, which has the database module
    needs_odb = args.target != "ir" and not (args.target == "vt" and args.plane.endswith(".v") and args.top.endswith(".v"))
    if needs_odb and floorplan.odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL  openroad is not installed, so the database can't be read")
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    print(f"checking {args.target}")
    check = {"vt": check_vt, "utilization": check_utilization, "channels": check_channels,
             "pin-order": check_pin_order, "ir": check_ir}[args.target]
    status = check(args)
    if status or failures:
        print(f"{args.target}: {len(failures) or 1} failed")
        return 1
    print(f"{args.target}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
