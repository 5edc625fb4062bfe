#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import csv
import fnmatch
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# Expected pin edge of each port, first match wins
PIN_SIDES = {
    "rq_plane": [
        ("link_*", "south"),
        ("plane_index*", "north"),
        ("req_*", "north"),
        ("wr_*", "north"),
        ("evt_*", "north"),
        ("weight*", "north"),
        ("clk", "west"),
        ("ring_clk", "west"),
        ("rst_n", "west"),
        ("ring_rst_n", "west"),
        ("scan_en", "west"),
        ("scan_in*", "west"),
        ("ring_in_*", "west"),
        ("scan_out*", "east"),
        ("ring_out_*", "east"),
    ],
}

# Top routing layer of each level
MAX_ROUTING_LAYER = {"rq_plane": "M6", "regent_rq": "M7"}

# South edge order of the partition's link, west to east
LINK_FIELDS = ["tx_valid", "tx_sop", "tx_flit", "tx_crc", "tx_credit",
               "rx_valid", "rx_sop", "rx_flit", "rx_crc", "rx_credit"]

# Instance name of a synchronizer's first stage
SYNCHRONIZER_FIRST_STAGE = "*stage1*"

failures = []


def report(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_config(path):
    """Return the exported settings of a flow config.mk."""
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_edge(block, bterm):
    """Return the die edge nearest a port's pin."""
    die = block.getDieArea()
    box = bterm.getBPins()[0].getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def bus_bits(block, name):
    """Return a port's bit names, bit 0 first."""
    bits = []
    for bterm in block.getBTerms():
        term = bterm.getName()
        if term == name:
            bits.append((0, term))
        elif term.startswith(name + "[") and term.endswith("]"):
            bits.append((int(term[len(name) + 1:-1]), term))
    return [term for _, term in sorted(bits)]


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def signal_iterms(inst, direction):
    found = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if direction == "input" and iterm.isInputSignal():
            found.append(iterm)
        if direction == "output" and iterm.isOutputSignal():
            found.append(iterm)
    return found


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and len(signal_iterms(inst, "input")) == 1


def clock_port(iterm):
    """Return the clock port behind a clock pin, through gates and repeaters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = signal_iterms(inst, "input")[0].getNet()
        else:
            return None
    return None


def scan_destinations(net, scan_out):
    """Return the scan inputs and the scan output that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out:
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif is_repeater(inst):
                for output in signal_iterms(inst, "output"):
                    pending.append(output.getNet())
    return found


def check_utilization(block, settings):
    band = settings.get("UTILIZATION_BAND")
    if not band:
        report(False, "config has no UTILIZATION_BAND")
        return
    low, high = (float(value) for value in band.split())
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / core_area
    report(low <= utilization <= high,
           f"utilization {utilization:.1f}% (cells, taps and macros over the core) within {low:g} to {high:g}%")


def check_macros(block, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) > 0, f"{len(macros)} macros placed")
    for macro in macros:
        report(macro.getOrient() == "R0", f"macro {macro.getName()} orientation {macro.getOrient()}")

    # No standard cell inside a macro's halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    report(halo_x >= 2.0 and halo_y >= 2.0, f"macro halo {halo_x:g} x {halo_y:g} um, at least 2 um")
    dbu = block.getDbUnitsPerMicron()
    for macro in macros:
        box = macro.getBBox()
        x_low = box.xMin() - round(halo_x * dbu)
        x_high = box.xMax() + round(halo_x * dbu)
        y_low = box.yMin() - round(halo_y * dbu)
        y_high = box.yMax() + round(halo_y * dbu)
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            cell = inst.getBBox()
            if cell.xMin() < x_high and cell.xMax() > x_low and cell.yMin() < y_high and cell.yMax() > y_low:
                intruders.append(inst.getName())
        report(not intruders, f"keep-out of {macro.getName()} clear"
               + (f" ({len(intruders)} cells, first {intruders[0]})" if intruders else ""))


def die_pin_order(path, group):
    """Return one group of the top's die pins in edge order, west to east."""
    with open(path) as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))
                if row["group"] == group]
    return [row["pin"] for row in sorted(rows, key=lambda row: int(row["position"]))]


def check_pins(level, block, pin_order):
    rules = PIN_SIDES.get(level)
    if rules is None:
        report(False, f"no pin side rules for level {level}")
        return
    wrong = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        count += 1
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        edge = pin_edge(block, bterm)
        if expected != edge:
            wrong.append(f"{name} on {edge}, expected {expected}")
    report(not unplaced, f"{count} pins placed" + (f", unplaced: {unplaced[:5]}" if unplaced else ""))
    report(not wrong, "pin sides per group" + (f": {len(wrong)} wrong, first {wrong[:3]}" if wrong else ""))

    if level == "rq_plane":
        expected = []
        for field in LINK_FIELDS:
            expected += bus_bits(block, "link_" + field)
        expected += bus_bits(block, "link_up")
        south = [(bterm.getBPins()[0].getBBox().xMin(), bterm.getName()) for bterm in block.getBTerms()
                 if bterm.getName() in expected and bterm.getBPins()]
        actual = [name for _, name in sorted(south)]
        first_wrong = next((index for index, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
        report(actual == expected, f"link pin order west to east, {len(expected)} pins"
               + (f" (first difference at {first_wrong}: {actual[first_wrong]})" if first_wrong is not None else ""))

        # The same order as the top's die pins of a plane, under which every instance sits
        top = [name.replace("plane0_link_up", "link_up").replace("plane0_", "link_")
               for name in die_pin_order(pin_order, "plane0")]
        report(actual == top, f"link pin order equals the top's plane0 die pins in {os.path.basename(pin_order)}")


def check_layers(level, block, settings):
    wanted = MAX_ROUTING_LAYER.get(level)
    setting = settings.get("MAX_ROUTING_LAYER")
    report(setting == wanted, f"MAX_ROUTING_LAYER {setting}, expected {wanted}")
    tech = block.getTech()
    top = tech.findLayer(wanted).getRoutingLevel() if wanted else 0
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(bterm.getName())
    report(not high, f"signal pins at or below {wanted}" + (f", above: {high[:5]}" if high else ""))


def check_scan(block, settings):
    chains = settings.get("SCAN_CHAINS", "").split()
    if not chains:
        report(False, "config has no SCAN_CHAINS")
        return
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report(not plain, f"{len(scan_flops)} scan flops, {len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))

    visited = set()
    for chain in chains:
        clock, scan_in, scan_out = chain.split(":")
        port = block.findBTerm(scan_in)
        if port is None or port.getNet() is None:
            report(False, f"chain {scan_in}: no port or net")
            continue
        order = []
        net = port.getNet()
        problem = None
        while True:
            targets = scan_destinations(net, scan_out)
            if len(targets) != 1:
                problem = f"after {len(order)} flops the chain reaches {len(targets)} scan inputs or ports"
                break
            kind, target = targets[0]
            if kind == "port":
                break
            if target.getName() in visited:
                problem = f"flop {target.getName()} is reached twice"
                break
            visited.add(target.getName())
            order.append(target)
            net = target.findITerm("QN").getNet()
        if problem:
            report(False, f"chain {scan_in} -> {scan_out}: {problem}")
            continue
        domains = {clock_port(flop.findITerm("CLK")) for flop in order}
        report(domains == {clock}, f"chain {scan_in} -> {scan_out}: {len(order)} flops, clocks {sorted(map(str, domains))}")
        last = order[-1].getName() if order else ""
        report(bool(order) and not fnmatch.fnmatchcase(last, SYNCHRONIZER_FIRST_STAGE),
               f"chain {scan_in} ends on {last or 'nothing'}, not a synchronizer's first stage")
    missing = scan_flops - visited
    report(not missing, f"every scan flop on a chain" + (f", {len(missing)} off, first {sorted(missing)[0]}" if missing else ""))


# Top level: pin sides, the published south-edge order, partitions, macro array and scan links
PIN_SIDES["regent_rq"] = [
    ("plane*", "south"),
    ("host_*", "south"),
    ("clk", "west"),
    ("ring_clk", "west"),
    ("rst_n", "west"),
    ("ring_rst_n", "west"),
    ("scan_en", "west"),
    ("scan_in*", "west"),
    ("scan_out*", "west"),
    ("ring_in_*", "west"),
    ("ring_out_*", "west"),
]

PIN_ORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "floorplan", "pin_order.csv")


def read_pin_order(path):
    """Return the published south-edge pins as (pin, group, layer), west to east."""
    rows = []
    with open(path) as order:
        for line in order:
            if line.startswith("#") or line.startswith("position,") or not line.strip():
                continue
            position, pin, direction, group, layer = line.strip().split(",")
            rows.append((pin, group, layer))
    return rows


def top_scan_targets(net, ends):
    """Return the scan inputs, and the ports or block pins named in ends, that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() in ends:
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif f"{inst.getName()}/{pin}" in ends:
                found.append(("pin", f"{inst.getName()}/{pin}"))
            elif is_repeater(inst):
                for output in signal_iterms(inst, "output"):
                    pending.append(output.getNet())
    return found


def walk_top_chain(block, start_net, clock, end):
    """Follow a chain of the top's flops from a net to the port or block pin that ends it."""
    order = []
    net = start_net
    while True:
        targets = top_scan_targets(net, {end})
        if len(targets) != 1:
            return order, f"after {len(order)} flops the chain reaches {len(targets)} scan inputs, pins or ports"
        kind, target = targets[0]
        if kind in ("port", "pin"):
            break
        order.append(target)
        net = target.findITerm("QN").getNet()
    domains = {clock_port(flop.findITerm("CLK")) for flop in order}
    if order and domains != {clock}:
        return order, f"clocks {sorted(map(str, domains))}, expected {clock}"
    return order, None


def check_top(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Outline of 3:2 within 2%, long side south
    width = um(block, die.dx())
    height = um(block, die.dy())
    report(1.47 <= width / height <= 1.53, f"die {width:.1f} x {height:.1f} um, aspect {width / height:.3f}, 1.47 to 1.53")

    # Partitions side by side against the south edge, plain channels of at most 12 um, host spine between 1 and 2
    planes = [block.findInst(f"u_plane{index}") for index in range(4)]
    if None in planes:
        report(False, "the four partitions u_plane0 to u_plane3 exist")
        return
    boxes = [plane.getBBox() for plane in planes]
    for plane, box in zip(planes, boxes):
        gap = um(block, box.yMin() - die.yMin())
        report(3.0 <= gap <= 6.0, f"{plane.getName()} {gap:.2f} um above the south edge")
    gaps = [um(block, boxes[index + 1].xMin() - boxes[index].xMax()) for index in range(3)]
    report(0 < gaps[0] <= 12.0 and 0 < gaps[2] <= 12.0, f"channels u_plane0-u_plane1 {gaps[0]:.2f} um, u_plane2-u_plane3 {gaps[2]:.2f} um, at most 12 um")
    report(55.0 <= gaps[1] <= 65.0, f"host spine {gaps[1]:.2f} um between u_plane1 and u_plane2")
    spine = (boxes[1].xMax(), boxes[2].xMin())

    # South edge: the published order west to east, each plane's pins under its partition's link pins
    rows = read_pin_order(PIN_ORDER)
    south = []
    misplaced = []
    for pin, group, layer in rows:
        bterm = block.findBTerm(pin)
        if bterm is None or not bterm.getBPins():
            misplaced.append(f"{pin} missing")
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        x = (box.xMin() + box.xMax()) // 2
        south.append((x, pin))
        if box.getTechLayer().getName() != layer:
            misplaced.append(f"{pin} on {box.getTechLayer().getName()}, published {layer}")
        if group.startswith("plane"):
            plane = planes[int(group[5])]
            partition_pin = "link_" + re.sub(r"^plane[0-3]_(link_)?", "", pin)
            iterm = plane.findITerm(partition_pin)
            if iterm is None:
                misplaced.append(f"{plane.getName()} has no pin {partition_pin}")
                continue
            shape = iterm.getBBox()
            if abs((shape.xMin() + shape.xMax()) // 2 - x) > 1:
                misplaced.append(f"{pin} not under {plane.getName()}/{partition_pin}")
        elif not spine[0] <= x <= spine[1]:
            misplaced.append(f"{pin} outside the host spine")
    order = [pin for _, pin in sorted(south)]
    report(order == [row[0] for row in rows], f"{len(rows)} south pins in the published order of {os.path.basename(PIN_ORDER)}")
    report(not misplaced, "plane pins under their partitions, host pins in the spine, layers as published"
           + (f": {len(misplaced)} wrong, first {misplaced[:3]}" if misplaced else ""))
    host_layers = {layer for pin, group, layer in rows if group.startswith("host")}
    report(host_layers == {"M5", "M7"}, f"host pins on {sorted(host_layers)}")

    # Reorder macros: two rows of eight bank columns, even-slot macros below, a clear channel west of each column
    srams = {}
    for inst in block.getInsts():
        match = re.search(r"g_macro\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().getName() == "fakeram7_64x256" and match:
            srams[int(match.group(1))] = inst
    report(sorted(srams) == list(range(16)), f"{len(srams)} reorder macros with indexes 0 to 15")
    if sorted(srams) == list(range(16)):
        lower = {srams[index].getBBox().yMin() for index in range(8)}
        upper = {srams[index].getBBox().yMin() for index in range(8, 16)}
        report(len(lower) == 1 and len(upper) == 1 and min(upper) > max(lower),
               "even-slot macros in the lower row, odd-slot macros in the upper row")
        columns = [srams[bank].getBBox().xMin() for bank in range(8)]
        aligned = all(srams[bank].getBBox().xMin() == srams[bank + 8].getBBox().xMin() for bank in range(8))
        report(aligned and columns == sorted(columns), "one column per bank, banks 0 to 7 from west to east")
        band = um(block, min(lower) - max(box.yMax() for box in boxes))
        report(80.0 <= band <= 86.0, f"band of {band:.1f} um between the partitions and the macro rows, 80 to 86 um")
        gap = um(block, min(upper) - max(srams[bank].getBBox().yMax() for bank in range(8)))
        report(gap >= 10.0, f"gap of {gap:.2f} um between the macro rows, at least 10 um")
        previous = None
        for bank in range(8):
            left = um(block, columns[bank])
            space = left - (previous if previous is not None else um(block, die.xMin()))
            report(space >= 14.0, f"column {bank}: {space:.2f} um clear west of it")
            previous = um(block, srams[bank].getBBox().xMax())
        top = max(srams[index].getBBox().yMax() for index in range(8, 16))
        channel_area = 8 * 14.0 * um(block, top - min(lower))
        used = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_physical(master):
                continue
            box = inst.getBBox()
            for bank in range(8):
                if (columns[bank] - round(14.0 * dbu) <= box.xMin() and box.xMax() <= columns[bank]
                        and min(lower) <= box.yMin() and box.yMax() <= top):
                    used += um(block, box.getDX()) * um(block, box.getDY())
        report(used <= 0.2 * channel_area,
               f"column channels {100.0 * used / channel_area:.1f}% filled with cells, at most 20%, so that they stay for the macro pins' wires")

    # Descriptor store at the head of the spine
    regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
    inside = [inst for inst in regfiles if spine[0] <= inst.getBBox().xMin() and inst.getBBox().xMax() <= spine[1]
              and inst.getBBox().yMax() <= boxes[1].yMax()]
    report(len(regfiles) == 2 and len(inside) == 2, f"{len(inside)} of {len(regfiles)} descriptor macros at the head of the spine")

    # Scan: the top's clk chain, its ring_clk flops ahead of the partitions, and the partitions' links
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report(not plain, f"{len(scan_flops)} scan flops, {len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))
    visited = set()
    for clock, start, end in (("clk", "scan_in[0]", "scan_out[0]"), ("ring_clk", "scan_in[1]", "u_plane0/scan_in[1]")):
        port = block.findBTerm(start)
        if port is None or port.getNet() is None:
            report(False, f"chain {start}: no port or net")
            continue
        order, problem = walk_top_chain(block, port.getNet(), clock, end)
        visited.update(flop.getName() for flop in order)
        last = order[-1].getName() if order else ""
        report(problem is None and bool(order), f"chain {start} -> {end}: {len(order)} flops on {clock}" + (f", {problem}" if problem else ""))
        if end.startswith("scan_out"):
            report(bool(order) and not fnmatch.fnmatchcase(last, SYNCHRONIZER_FIRST_STAGE),
                   f"chain {start} ends on {last or 'nothing'}, not a synchronizer's first stage")
    # Each partition's clk chain has one top flop of clk at each end: a head flop near its scan_in pin
    # and a tail flop on the way to its scan_out pin. The ring_clk links run straight.
    links = [(f"scan_in[{2 + index}]", f"u_plane{index}/scan_in[0]", 1) for index in range(4)]
    links += [(f"u_plane{index}/scan_out[0]", f"scan_out[{2 + index}]", 1) for index in range(4)]
    links += [(f"u_plane{index}/scan_out[1]", f"u_plane{index + 1}/scan_in[1]", 0) for index in range(3)]
    links += [("u_plane3/scan_out[1]", "scan_out[1]", 0)]
    broken = []
    for source, sink, flops in links:
        if "/" in source:
            instance, pin = source.split("/")
            net = block.findInst(instance).findITerm(pin).getNet()
        else:
            net = block.findBTerm(source).getNet()
        targets = top_scan_targets(net, {sink}) if net is not None else []
        passed = []
        while len(passed) < flops and len(targets) == 1 and targets[0][0] == "flop":
            flop = targets[0][1]
            clocks = {clock_port(flop.findITerm("CLK"))}
            if clocks != {"clk"} or flop.getName() in visited:
                break
            passed.append(flop.getName())
            targets = top_scan_targets(flop.findITerm("QN").getNet(), {sink})
        names = [target if kind != "flop" else target.getName() for kind, target in targets]
        if len(passed) != flops or names != [sink]:
            broken.append(f"{source} reaches {passed + names}, expected {flops} top flop(s) of clk and then {sink}")
        visited.update(passed)
    report(not broken, f"{len(links)} scan links through the partitions" + (f": {broken[:2]}" if broken else ""))
    missing = scan_flops - visited
    report(not missing, "every scan flop of the top on a chain" + (f", {len(missing)} off, first {sorted(missing)[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", help="rq_plane or regent_rq")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--pin-order", default="floorplan/pin_order.csv", help="the top's die pin order")
    args = parser.parse_args()

    # Rerun inside OpenROAD's Python, which has the database module
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL  openroad is not installed, so the database can't be read")
            return 1
        command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    print(f"checking {args.level}: {args.odb}")
    for path in (args.odb, args.config, args.pin_order):
        if not os.path.isfile(path):
            report(False, f"missing input {path}")
    if failures:
        return 1
    if args.level not in MAX_ROUTING_LAYER:
        report(False, f"unknown level {args.level}")
        return 1

    settings = read_config(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    check_utilization(block, settings)
    check_macros(block, settings)
    check_pins(args.level, block, args.pin_order)
    check_layers(args.level, block, settings)
    if args.level == "regent_rq":
        check_top(block, settings)
    else:
        check_scan(block, settings)

    print(f"{len(failures)} failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
