#!/usr/bin/env python3
"""GDS of a level against its routed DEF."""

import argparse
import collections
import re
import sys

import klayout.db as db


def read_def(path):
    """Design name, die in microns and the number of components of each master."""
    design, die, units = None, None, 1000
    masters = collections.Counter()
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match[1]] += 1
    return design, die, masters


def shape_counts(layout):
    """Shapes drawn in each cell itself, not counting its children."""
    counts = {}
    for cell in layout.each_cell():
        counts[cell.name] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--block", help="GDS of a partition that this level instantiates; its cells must be "
                                        "drawn here exactly as there")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may have no layout")
    args = parser.parse_args()
    failures = []

    design, die, masters = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    print(f"check_gds: read {args.gds}, {layout.cells()} cells")

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"the top cells are {tops}, not {design}")
    top = layout.cell(design)
    if top is not None:
        box = top.dbbox()
        if box.left > die[0] + 0.0005 or box.bottom > die[1] + 0.0005 or \
           box.right < die[2] - 0.0005 or box.top < die[3] - 0.0005:
            failures.append(f"{design} covers {box}, less than the die {die}")

        # Same instances of each master as the DEF's components
        placed = collections.Counter()
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
        for master in sorted(set(masters) | {name for name in placed if not name.startswith("VIA")}):
            if placed[master] != masters[master]:
                failures.append(f"{master} is placed {placed[master]} times, the DEF has {masters[master]}")
        print(f"check_gds: {sum(masters.values())} components of {len(masters)} masters compared with {args.def_file}")

    # Every cell has a layout, but the allowed empty ones
    allowed = re.compile(args.allow_empty)
    for cell in layout.each_cell():
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            failures.append(f"cell {cell.name} has no layout")

    # Cells shared with the partition's own GDS are drawn once, as there
    if args.block:
        block = db.Layout()
        block.read(args.block)
        ours, theirs = shape_counts(layout), shape_counts(block)
        shared = sorted(set(ours) & set(theirs))
        for name in shared:
            if ours[name] != theirs[name]:
                failures.append(f"cell {name} has {ours[name]} shapes here and {theirs[name]} in {args.block}")
        missing = sorted(set(theirs) - set(ours))
        if missing:
            failures.append(f"{len(missing)} cells of {args.block} are missing here, first {missing[0]}")
        print(f"check_gds: {len(shared)} cells drawn as in {args.block}")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} differences between {args.gds} and {args.def_file}")
        sys.exit(1)
    print(f"PASS: {args.gds} holds {design} as its DEF places it")


main()
