#!/usr/bin/env python3
"""Liberty view comparison, pin by pin and arc by arc"""

import re
import sys


def read_templates(text):
    """Return {template: (index_1, index_2)} of the lookup-table templates"""
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', text):
        indices = [[float(v) for v in re.findall(r'[-\d.]+(?:[eE][-+]?\d+)?', index)]
                   for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', match.group(2))]
        templates[match.group(1)] = indices
    return templates


def grid(template, body, templates, values):
    """Map each table entry to its index point"""
    indices = list(templates.get(template, []))
    for number, index in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body):
        while len(indices) < int(number):
            indices.append([])
        indices[int(number) - 1] = [float(v) for v in re.findall(r'[-\d.]+(?:[eE][-+]?\d+)?', index)]
    if len(indices) == 1:
        points = [(a,) for a in indices[0]]
    elif len(indices) == 2:
        points = [(a, b) for a in indices[0] for b in indices[1]]
    else:
        points = list(range(len(values)))
    if len(points) != len(values):
        points = list(range(len(values)))
    return dict(zip(points, values))


def read_tables(path):
    """Return {(pin, related_pin, timing_type, group, table): {point: value}} and pin capacitances"""
    text = open(path).read()
    templates = read_templates(text)
    tables = {}
    caps = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        cap = re.search(r'\bcapacitance\s*:\s*([-\d.eE+]+)', body)
        if cap:
            caps[pin] = float(cap.group(1))
        for group, timing in enumerate(re.finditer(r'\btiming\s*\(\s*\)\s*\{', body)):
            tstart = timing.end()
            depth = 1
            tindex = tstart
            while depth and tindex < len(body):
                if body[tindex] == '{':
                    depth += 1
                elif body[tindex] == '}':
                    depth -= 1
                tindex += 1
            arc = body[tstart:tindex]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', arc)
            key_base = (pin, related.group(1).strip() if related else '',
                        kind.group(1).strip() if kind else 'combinational', str(group))
            for table in re.finditer(r'\b(\w+)\s*\(\s*"?(\w*)"?\s*\)\s*\{([^{}]*)\}', arc):
                values = re.search(r'values\s*\((.*?)\)\s*;', table.group(3), re.S)
                if not values:
                    continue
                numbers = [float(v) for v in re.findall(r'[-\d.]+(?:[eE][-+]?\d+)?', values.group(1))]
                tables[key_base + (table.group(1),)] = grid(table.group(2), table.group(3), templates, numbers)
    return tables, caps


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
        print('FAIL: cannot run, usage: compare_liberty.py OLD.lib NEW.lib [OLD.lib NEW.lib ...]')
        return 2
    changed_total = 0
    for old_path, new_path in zip(sys.argv[1::2], sys.argv[2::2]):
        old, old_caps = read_tables(old_path)
        new, new_caps = read_tables(new_path)
        if not old or not new:
            print(f'FAIL: cannot run, no timing table in {old_path if not old else new_path}')
            return 2
        print(f'compare: {new_path} against {old_path}, {len(old)} and {len(new)} tables')
        if set(old) != set(new):
            for key in sorted(set(old) ^ set(new)):
                print(f'compare:   only in {"the old" if key in old else "the new"} view: {" ".join(key)}')
            changed_total += len(set(old) ^ set(new))
        # Compare the entries at index points that both views hold; the
        # writer sets some indices from the measured range, which moves
        worst = {}
        for key in sorted(set(old) & set(new)):
            common = set(old[key]) & set(new[key])
            if not common:
                print(f'compare:   no common index point: {" ".join(key)}')
                changed_total += 1
                continue
            difference = max(abs(old[key][point] - new[key][point]) for point in common)
            if difference > 0:
                pin_key = key[:3]
                worst[pin_key] = max(worst.get(pin_key, 0.0), difference)
        for pin in sorted(set(old_caps) | set(new_caps)):
            if old_caps.get(pin) != new_caps.get(pin):
                print(f'compare:   capacitance of {pin}: {old_caps.get(pin)} -> {new_caps.get(pin)}')
                changed_total += 1
        for (pin, related, kind), difference in sorted(worst.items(), key=lambda item: -item[1]):
            print(f'compare:   {pin} from {related} ({kind}): up to {difference:.3f} ps')
        print(f'compare: {len(worst)} arcs changed, the largest by '
              f'{max(worst.values()) if worst else 0.0:.3f} ps')
        changed_total += len(worst)
    print(f'compare: {changed_total} changes in all')
    return 0


if __name__ == '__main__':
    sys.exit(main())
