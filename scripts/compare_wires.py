#!/usr/bin/env python3
"""Routed wires of two DEFs of one level, compared net by net and layer by layer"""

import collections
import re
import sys


def read_nets(path):
    """Return {net: Counter of (layer, shape)} for the signal and special nets"""
    nets = {}
    section = None
    statement = []
    units = 1000
    with open(path) as channel:
        for line in channel:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if re.match(r'^(SPECIALNETS|NETS)\s', line):
                section = line.split()[0]
                continue
            if section and line.startswith('END ' + section):
                section = None
                continue
            if not section:
                continue
            statement.append(line)
            if ';' not in line:
                continue
            text = ' '.join(statement)
            statement = []
            name = re.match(r'\s*-\s+(\S+)', text)
            if not name:
                continue
            shapes = collections.Counter()
            for part in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|SHIELD)|\bNEW\b', text)[1:]:
                tokens = part.split('+')[0].split(';')[0].split()
                if not tokens:
                    continue
                layer = tokens[0]
                rest = ' '.join(tokens[1:])
                if 'RECT' in tokens:
                    shapes[(layer, 'patch', rest)] += 1
                    continue
                points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
                via = re.sub(r'\([^)]*\)', ' ', rest).split()
                via = [token for token in via if not re.match(r'^-?\d+$', token)]
                coordinates = []
                last = None
                for x, y in points:
                    x = last[0] if x == '*' else int(x)
                    y = last[1] if y == '*' else int(y)
                    last = (x, y)
                    coordinates.append(last)
                for start, end in zip(coordinates, coordinates[1:]):
                    shapes[(layer, 'wire', tuple(sorted((start, end))))] += 1
                if via and coordinates:
                    shapes[(via[-1], 'via', coordinates[-1])] += 1
            nets[(section, name.group(1))] = shapes
    return nets, units


def length(shape, units):
    (x0, y0), (x1, y1) = shape[2]
    return (abs(x1 - x0) + abs(y1 - y0)) / units


def main():
    if len(sys.argv) != 3:
        print('FAIL: cannot run, usage: compare_wires.py OLD.def NEW.def')
        return 2
    old, units = read_nets(sys.argv[1])
    new, _ = read_nets(sys.argv[2])
    if not old or not new:
        print('FAIL: cannot run, a DEF has no nets')
        return 2
    added = collections.defaultdict(float)
    removed = collections.defaultdict(float)
    vias_added = collections.Counter()
    vias_removed = collections.Counter()
    patches_added = collections.Counter()
    patches_removed = collections.Counter()
    changed = []
    for key in sorted(set(old) | set(new)):
        before = old.get(key, collections.Counter())
        after = new.get(key, collections.Counter())
        if before == after:
            continue
        changed.append(key)
        for shape, count in (after - before).items():
            if shape[1] == 'wire':
                added[shape[0]] += length(shape, units) * count
            elif shape[1] == 'patch':
                patches_added[shape[0]] += count
            else:
                vias_added[shape[0]] += count
        for shape, count in (before - after).items():
            if shape[1] == 'wire':
                removed[shape[0]] += length(shape, units) * count
            elif shape[1] == 'patch':
                patches_removed[shape[0]] += count
            else:
                vias_removed[shape[0]] += count
    special = [name for section, name in changed if section == 'SPECIALNETS']
    print(f'compare: {len(changed)} of {len(new)} nets changed their wires, {len(special)} of them special')
    for section, name in changed:
        print(f'compare:   net {name}')
    for layer in sorted(set(added) | set(removed) | set(patches_added) | set(patches_removed)):
        print(f'compare: layer {layer}: {added[layer]:.2f} um added, {removed[layer]:.2f} um removed, '
              f'{patches_added[layer]} patches added, {patches_removed[layer]} removed')
    for via in sorted(set(vias_added) | set(vias_removed)):
        print(f'compare: via {via}: {vias_added[via]} added, {vias_removed[via]} removed')
    layers = sorted(set(added) | set(removed) | set(patches_added) | set(patches_removed)
                    | set(vias_added) | set(vias_removed))
    print(f'compare: layers and vias with a change: {" ".join(layers) if layers else "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
