#!/usr/bin/env python3
"""Top and flat GDS of regent_rq."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

PARTITION = "rq_plane"
PARTITION_COUNT = 4

# Macros of the plan at each level
PLANNED_TOP_MACROS = {"fakeram7_64x256": 16, "fakeregfile_128x64": 2}
PLANNED_PARTITION_MACROS = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 2}

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(")


def progress(message):
    print(f"handoff gds: {message}", flush=True)


def fail(message):
    print(f"handoff gds: FAIL {message}", flush=True)
    sys.exit(1)


def netlist_blocks(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) != "module" and "_ASAP7_75t_" not in match.group(1):
                counts[match.group(1)] += 1
    return counts


def read_layout(path):
    progress(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def contents(layout, cell, mapped=None):
    shapes = sorted(f"{layout.get_info(layer)} {shape}" for layer in layout.layer_indexes()
                    for shape in cell.shapes(layer).each())
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        if mapped is not None:
            array.cell_index = mapped[array.cell_index]
        instances.append(str(array))
    return shapes, sorted(instances)


def drop_repeated_shapes(layout, skip):
    dropped = 0
    for cell in layout.each_cell():
        if cell.cell_index() == skip:
            continue
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            seen = set()
            unique = db.Shapes()
            for shape in shapes.each():
                key = str(shape)
                if key not in seen:
                    seen.add(key)
                    unique.insert(shape)
            if unique.size() < shapes.size():
                dropped += shapes.size() - unique.size()
                shapes.clear()
                shapes.insert(unique)
    return dropped


def merge_partition(flat, partition, target):
    layers = {index: flat.layer(partition.get_info(index)) for index in partition.layer_indexes()}
    source_top = partition.top_cell().cell_index()
    mapped = {}
    reused = 0
    renamed = []

    # Copy each cell below the partition's top once, reusing the top's own copy of a library cell
    for index in partition.each_cell_bottom_up():
        source = partition.cell(index)
        if index == source_top:
            cell = target
        elif flat.has_cell(source.name) and \
                contents(flat, flat.cell(source.name)) == contents(partition, source, mapped):
            mapped[index] = flat.cell(source.name).cell_index()
            reused += 1
            continue
        else:
            if flat.has_cell(source.name):
                renamed.append(source.name)
            cell = flat.create_cell(source.name)
        for layer, flat_layer in layers.items():
            cell.shapes(flat_layer).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            cell.insert(array)
        mapped[index] = cell.cell_index()

    progress(f"merged {PARTITION}: {reused} cells shared with the top, "
             f"{len(mapped) - reused - 1} copied")
    if renamed:
        progress(f"{len(renamed)} partition cells differ from the top's cells of the same name "
                 f"and were copied under new names: {' '.join(renamed[:10])}")


def count_blocks(layout, names):
    counts = collections.Counter()
    top = layout.top_cell()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = layout.cell(instances.inst_cell().cell_index()).name
        if name in names:
            counts[name] += 1
        instances.next()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--flat-out", required=True)
    args = parser.parse_args()

    for path in (args.top_gds, args.partition_gds, args.top_netlist, args.partition_netlist):
        if not os.path.isfile(path):
            fail(f"no {path}")

    # Count the blocks that the netlists hold
    top_blocks = netlist_blocks(args.top_netlist)
    partition_blocks = netlist_blocks(args.partition_netlist)
    partitions = top_blocks[PARTITION]
    expected = collections.Counter({PARTITION: partitions})
    for name, count in top_blocks.items():
        if name != PARTITION:
            expected[name] += count
    for name, count in partition_blocks.items():
        expected[name] += partitions * count
    macros = sum(count for name, count in expected.items() if name != PARTITION)
    progress(f"netlists hold {partitions} partitions and {macros} macros: "
             + ", ".join(f"{name} {count}" for name, count in sorted(expected.items())))

    # Hold the netlists to the plan's partitions and macros
    planned_total = sum(PLANNED_TOP_MACROS.values()) + PARTITION_COUNT * sum(PLANNED_PARTITION_MACROS.values())
    top_macros = {name: count for name, count in top_blocks.items() if name != PARTITION}
    if partitions != PARTITION_COUNT or top_macros != PLANNED_TOP_MACROS \
            or dict(partition_blocks) != PLANNED_PARTITION_MACROS:
        fail(f"netlists differ from the plan's {PARTITION_COUNT} partitions and {planned_total} macros: "
             f"top {dict(top_blocks)}, partition {dict(partition_blocks)}")

    top = read_layout(args.top_gds)
    partition = read_layout(args.partition_gds)
    if partition.top_cell().name != PARTITION:
        fail(f"{args.partition_gds} has top cell {partition.top_cell().name}, not {PARTITION}")
    if abs(top.dbu - partition.dbu) > 1e-12:
        fail(f"database units differ: top {top.dbu}, partition {partition.dbu}")
    if not top.has_cell(PARTITION):
        fail(f"{args.top_gds} holds no {PARTITION} cell")

    # Compare the outline that the top was built around with the partition's own
    slot = top.cell(PARTITION)
    outline = partition.top_cell().dbbox()
    if slot.is_empty():
        progress(f"the top's {PARTITION} cell is empty, so its outline can't be compared")
    elif slot.dbbox() != outline:
        fail(f"the top was built with a partition of {slot.dbbox()}, the partition GDS is {outline}")
    progress(f"partition outline {outline.width():.3f} x {outline.height():.3f} um")

    # Write the top with an empty partition cell. The flow adds the partition's copy of every
    # library cell that both levels use to the top's own copy, so each such cell holds its shapes
    # twice. Repeats are dropped at both levels, since a few kit cells repeat a shape of their own.
    slot.prune_subcells()
    slot.clear()
    dropped = drop_repeated_shapes(top, top.top_cell().cell_index())
    dropped += drop_repeated_shapes(partition, partition.top_cell().cell_index())
    progress(f"dropped {dropped} repeated shapes from library cells")
    progress(f"writing {args.top_out}")
    top.write(args.top_out)

    # Merge the partition's layout into that cell
    merge_partition(top, partition, slot)
    progress(f"writing {args.flat_out}")
    top.write(args.flat_out)

    # Read the flat GDS back and count its partitions and macros
    flat = read_layout(args.flat_out)
    found = count_blocks(flat, set(expected))
    failed = False
    for name in sorted(expected):
        verdict = "PASS" if found[name] == expected[name] else "FAIL"
        failed |= verdict == "FAIL"
        progress(f"{verdict} {name}: {found[name]} in the flat GDS, {expected[name]} in the netlists")
    if flat.cell(PARTITION).is_empty():
        failed = True
        progress(f"FAIL the flat GDS's {PARTITION} cell is empty")

    # List where the partitions stand and which macro cells carry no layout
    flat_top = flat.top_cell()
    for instance in flat_top.each_inst():
        if instance.cell.name == PARTITION:
            progress(f"{PARTITION} at {instance.dcplx_trans}")
    empty = sorted(name for name in expected
                   if name != PARTITION and flat.has_cell(name) and flat.cell(name).is_empty())
    if empty:
        progress(f"macro cells without layout, as the kit ships none: {' '.join(empty)}")
    bounds = flat_top.dbbox()
    progress(f"flat {flat_top.name} {bounds.width():.3f} x {bounds.height():.3f} um")

    if failed:
        os.remove(args.flat_out)
        fail(f"the flat GDS's counts differ from the design, so {args.flat_out} was removed")
    progress(f"PASS {partitions} partitions and {macros} macros in the flat GDS")


if __name__ == "__main__":
    main()
