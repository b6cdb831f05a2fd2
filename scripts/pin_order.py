#!/usr/bin/env python3
"""Pin order of a level, read from its routed DEF."""

import re
import sys

# Edges in the order of the listing
EDGES = ("north", "east", "south", "west")


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    body = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    if not (design and units and die and body):
        sys.exit(f"pin_order: {path} has no design, units, die area or PINS section")
    return design[1], int(units[1]), [int(value) for value in die.groups()], body[1]


def turn(orient, x0, y0, x1, y1):
    """Turn a pin shape, given from the pin's origin, by its orientation."""
    if orient in ("S", "FS"):
        x0, y0, x1, y1 = -x1, -y1, -x0, -y0
    elif orient in ("E", "FE"):
        x0, y0, x1, y1 = y0, -x1, y1, -x0
    elif orient in ("W", "FW"):
        x0, y0, x1, y1 = -y1, x0, -y0, x1
    if orient.startswith("F"):
        x0, x1 = -x1, -x0
    return x0, y0, x1, y1


def pin_rows(units, die, body):
    rows = []
    for statement in body.split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", statement)
        if not name or re.search(r"USE (POWER|GROUND)", statement):
            continue
        name = name[1]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shapes = re.findall(r"LAYER\s+(\S+)\s+(?:MASK \d+ )?(?:SPACING \d+ )?"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place or not shapes:
            sys.exit(f"pin_order: pin {name} has no place or shape")
        direction = re.search(r"DIRECTION (\S+)", statement)

        # Take the middle of the pin's shapes, from the die's lower left corner
        boxes = []
        for layer, *corners in shapes:
            x0, y0, x1, y1 = turn(place[3], *map(int, corners))
            boxes.append((layer, int(place[1]) + x0, int(place[2]) + y0, int(place[1]) + x1, int(place[2]) + y1))
        layers = sorted({box[0] for box in boxes})
        x = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 - die[0]
        y = (min(box[2] for box in boxes) + max(box[4] for box in boxes)) / 2 - die[1]

        # Put the pin on its nearest edge
        width, height = die[2] - die[0], die[3] - die[1]
        gaps = {"north": height - y, "south": y, "west": x, "east": width - x}
        edge = min(gaps, key=gaps.get)
        along = x if edge in ("north", "south") else y
        rows.append((EDGES.index(edge), along / units, name, edge, "+".join(layers),
                     direction[1].lower() if direction else "-"))
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py LEVEL.def")
    design, units, die, body = read_def(sys.argv[1])
    rows = pin_rows(units, die, body)
    if not rows:
        sys.exit(f"pin_order: {sys.argv[1]} has no signal pins")

    # Print by edge, each from west to east or from south to north
    print(f"# Pin order of {design}, written by scripts/pin_order.py from its routed DEF")
    print("# Positions in um from the die's lower left corner to the middle of the pin, along x on the")
    print("# north and south edges and along y on the east and west edges. Die "
          f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um. The supply pins are in the LEF.")
    print(f"{'pin':<24} {'edge':<6} {'position_um':>11} {'layer':<6} direction")
    for _, along, name, edge, layer, direction in sorted(rows, key=lambda row: row[:3]):
        print(f"{name:<24} {edge:<6} {along:>11.3f} {layer:<6} {direction}")
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if edge in counts)
    print(f"pin_order: {design}, {len(rows)} signal pins ({summary})", file=sys.stderr)


main()
