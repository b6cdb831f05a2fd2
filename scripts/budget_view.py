#!/usr/bin/env python3
"""Bank budget view for the top's layout."""

# Writes a copy of a bank timing view in which the setup and hold
# requirement of every data input is the partition budget instead of the
# bank's own need. The top's layout reads it, so that repair holds every
# bank input to the budget, counted from the mean clock arrival at the
# bank's registers. Sign-off and flat timing read the bank's own views.

import argparse
import re
import sys


def clock_tree_tables(text):
    """Index and values of the clock pin's early and late tree path tables."""
    start = text.find('pin("clk_core")')
    if start < 0:
        sys.exit("budget_view: the view has no clk_core pin")
    tables = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = text.find("timing_type : %s;" % kind, start)
        if at < 0:
            sys.exit("budget_view: the view has no %s on clk_core" % kind)
        match = re.compile(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)').search(text, at)
        template = match.group(1)
        values = [float(value) for value in match.group(2).split(",")]
        header = text.find("lu_table_template(%s)" % template)
        index = re.compile(r'index_1\("([^"]+)"\)').search(text, header).group(1)
        tables.append(([float(value) for value in index.split(",")], values))
    return tables


def interpolate(table, x):
    index, values = table
    if x <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if x <= index[i] or i == len(index) - 1:
            x0, x1 = index[i - 1], index[i]
            y0, y1 = values[i - 1], values[i]
            return y0 + (y1 - y0) * (min(x, x1) - x0) / (x1 - x0)
    return values[-1]


def constant_tables(block, value):
    """Set every entry of the constraint tables in one timing group."""
    def replace(match):
        rows = match.group(2).split('",')
        filled = []
        for row in rows:
            count = len(row.strip().strip('"').split(","))
            filled.append('"' + ",".join("%.2f" % value for _ in range(count)))
        return match.group(1) + '",'.join(filled) + '"'
    return re.sub(r'((?:rise|fall)_constraint\(\w+\)\s*\{\s*values\()([^)]*)"', replace, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--input-min", type=float, required=True, help="earliest input arrival in ps")
    parser.add_argument("--input-max", type=float, required=True, help="latest input arrival in ps")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="slew at the clock pin in ps")
    args = parser.parse_args()

    text = open(args.view).read()

    # Take the mean register arrival as midway between the earliest and the
    # latest clock tree path
    early, late = clock_tree_tables(text)
    insertion = (interpolate(early, args.clock_slew) + interpolate(late, args.clock_slew)) / 2
    hold = insertion + args.input_min
    setup = args.period - insertion - args.input_max
    print("budget_view: %s insertion %.1f ps, hold %.1f ps, setup %.1f ps at every data input"
          % (args.view, insertion, hold, setup))

    # Replace the requirement of each setup and hold group on clk_core
    count = {"hold_rising": 0, "setup_rising": 0}

    def group(match):
        block = match.group(0)
        kind = re.search(r"timing_type : (\w+);", block).group(1)
        if kind not in count or 'related_pin : "clk_core"' not in block:
            return block
        count[kind] += 1
        return constant_tables(block, hold if kind == "hold_rising" else setup)

    text = re.sub(r"timing\(\) \{.*?\n      \}\n", group, text, flags=re.S)
    if count["hold_rising"] == 0 or count["hold_rising"] != count["setup_rising"]:
        sys.exit("budget_view: found %d hold and %d setup groups" % (count["hold_rising"], count["setup_rising"]))

    with open(args.output, "w") as out:
        out.write(text)
    print("budget_view: wrote %s with %d inputs held to the budget" % (args.output, count["hold_rising"]))


if __name__ == "__main__":
    main()
