#!/usr/bin/env python3
"""Top nets whose wires come near shapes that a partition's abstract changed

Compares the obstructions of two LEF views of one partition and lists the
nets of a routed top-level DEF that have a wire, patch or via on the same
layer within a margin of an obstruction that the second view has and the
first has not, in any placed instance of the partition, and those
obstructions in top-level coordinates, grown by the margin.
"""

import argparse
import re
import sys


def obstructions(path):
    """{(layer, x1, y1, x2, y2)} of the OBS section, and the SIZE"""
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        sys.exit(f"edge_nets: {path} has no SIZE")
    section = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if not section:
        sys.exit(f"edge_nets: {path} has no OBS section")
    shapes = set()
    layer = None
    for line in section.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.add((layer, *(round(float(value), 4) for value in words[1:5])))
    return shapes, (float(size.group(1)), float(size.group(2)))


def placements(text, master, units):
    """[(name, x, y, orientation)] of the instances of a master"""
    found = []
    pattern = r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text, re.M):
        found.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    return found


def place(box, origin, size, orientation):
    """A box of the partition in top coordinates, for N and FN"""
    layer, x1, y1, x2, y2 = box
    x0, y0 = origin
    if orientation == "N":
        return layer, x0 + x1, y0 + y1, x0 + x2, y0 + y2
    if orientation == "FN":
        return layer, x0 + size[0] - x2, y0 + y1, x0 + size[0] - x1, y0 + y2
    sys.exit(f"edge_nets: orientation {orientation} is not handled")


def wire_shapes(text, units):
    """Yield (net, layer, x1, y1, x2, y2) of every routed segment, patch and via"""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("edge_nets: the DEF has no NETS section")
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        net = name.group(1)
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            layer = part.split()[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            coordinates = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coordinates.append((x, y))
                last = (x, y)
            if not coordinates:
                continue
            if rect:
                x, y = coordinates[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                yield net, layer, (x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units
                continue
            xs = [x for x, _ in coordinates]
            ys = [y for _, y in coordinates]
            box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            yield (net, layer, *box)
            via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", part.strip())
            if via and len(coordinates) >= 1:
                upper = re.match(r"M(\d+)$", layer)
                if upper:
                    x, y = coordinates[-1]
                    yield net, f"M{int(upper.group(1)) + 1}", x / units, y / units, x / units, y / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--margin", type=float, default=0.1, help="microns around each changed shape")
    args = parser.parse_args()

    old, size = obstructions(args.old_lef)
    new, new_size = obstructions(args.new_lef)
    if size != new_size:
        sys.exit(f"edge_nets: the views differ in size, {size} and {new_size}")
    changed = sorted(new - old)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    instances = placements(text, args.master, units)
    if not instances:
        sys.exit(f"edge_nets: no instance of {args.master} in {args.def_file}")
    boxes = {}
    for _, x, y, orientation in instances:
        for shape in changed:
            layer, x1, y1, x2, y2 = place(shape, (x, y), size, orientation)
            boxes.setdefault(layer, []).append((x1 - args.margin, y1 - args.margin, x2 + args.margin, y2 + args.margin))
    nets = set()
    for net, layer, x1, y1, x2, y2 in wire_shapes(text, units):
        for bx1, by1, bx2, by2 in boxes.get(layer, []):
            if x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1:
                nets.add(net)
                break
    print(f"edge_nets: {len(changed)} obstructions of {args.master} changed, "
          f"{len(instances)} instances, {len(nets)} nets near them", file=sys.stderr)
    for net in sorted(nets):
        print(f"net {net}")
    for layer in sorted(boxes):
        for x1, y1, x2, y2 in boxes[layer]:
            print(f"box {layer} {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}")


if __name__ == "__main__":
    main()
