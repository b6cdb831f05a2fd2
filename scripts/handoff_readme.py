#!/usr/bin/env python3
"""README and checksums of the hand-off folder."""

import argparse
import hashlib
import os
import re
import sys
import time

TOP = "hpt_top"
BANK = "hpt_bank"
CORNERS = ("SS", "TT", "FF")


def corner_text(path):
    """The operating point that a Liberty view states."""
    text = open(path).read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(\S+);", text)
    if not voltage or not temperature:
        return "operating point not stated"
    return f"{float(voltage[1]):g} V, {float(temperature[1]):g} C"


def describe(folder):
    """Each file of the hand-off with what it holds, in the order of the table."""
    rows = [
        (f"{TOP}.gds", "Top level with the eight banks' layouts merged, each cell drawn once"),
        (f"{BANK}.gds", "Bank partition"),
        (f"{TOP}.lef", "Abstract of the top that the chip places: signal pins, the M9 straps as "
                       "supply pins, the M8 straps and every layer below M8 obstructed"),
    ]
    for level, source in ((TOP, "the bank's view of the same corner"), (BANK, "its macros' typical views")):
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            if os.path.exists(os.path.join(folder, name)):
                rows.append((name, f"Timing view at {corner} ({corner_text(os.path.join(folder, name))}), "
                                   f"written alone from the extracted parasitics, with {source}"))
    rows += [
        (f"{BANK}.lef", "Abstract of the bank: its pins on the north edge, its own shapes along that "
                        "edge on M4 to M6, the rest of each layer obstructed"),
        (f"{TOP}.v", "Routed netlist of the top, scan chains stitched, with fill, decap and tap cells"),
        (f"{BANK}.v", "Routed netlist of the bank, scan chains stitched, with fill, decap and tap cells"),
    ]
    for name in sorted(os.listdir(folder)):
        match = re.fullmatch(r"(\w+)\.(\w+)\.spef", name)
        if match:
            corners = match[2].replace("_", ", ")
            rows.append((name, f"Extracted parasitics of {match[1]}, for the {corners} timing views"))
    for name in sorted(os.listdir(folder)):
        match = re.fullmatch(r"(\w+)\.(func|shift)\.sdc", name)
        if match:
            mode = "functional mode" if match[2] == "func" else "scan shift mode"
            rows.append((name, f"Constraints of {match[1]} in {mode}"))
    rows += [
        (f"{BANK}.budgets.sdc", "Port budgets of the bank, one set for every instance in every position"),
        (f"{TOP}.pins", "Pin order of the top: pin, edge, position, layer"),
        (f"{BANK}.pins", "Pin order of the bank: pin, edge, position, layer"),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="the layout files that the views come from")
    args = parser.parse_args()

    rows = describe(args.folder)
    missing = [name for name, _ in rows if not os.path.exists(os.path.join(args.folder, name))]
    if missing:
        sys.exit(f"handoff_readme: missing {' '.join(missing)}")
    listed = {name for name, _ in rows}
    unlisted = [name for name in sorted(os.listdir(args.folder))
                if os.path.isfile(os.path.join(args.folder, name)) and name not in listed]
    if unlisted:
        sys.exit(f"handoff_readme: no description for {' '.join(unlisted)}")

    # Table of files
    width = max(len(name) for name, _ in rows) + 2
    rule = "=" * width + "  " + "=" * 70
    lines = [
        "Hot-page tracker hand-off views",
        "===============================",
        "",
        f"These views of release {args.release} were written by ``make handoff`` at commit ``{args.commit}``",
        "from these layout files:",
        "",
    ]
    for path in args.sources:
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
        lines.append(f"- ``{path}`` ({stamp})")
    lines += [
        "",
        "Each LEF and Liberty view was read back with the kit's technology LEF, and its pins agree with",
        "the routed DEF of its level (``logs/check_*.log``). Each GDS holds the components of its DEF.",
        "",
        rule,
        f"{'File':<{width}}  Contents",
        rule,
    ]
    for name, text in rows:
        lines.append(f"{name:<{width}}  {text}")
    lines += [rule, ""]

    # Corners of the parasitics
    lines += [
        "Parasitics",
        "----------",
        "",
        "The kit's extraction rules have a single corner. Each level's SPEF therefore serves the SS, TT",
        "and FF timing views alike, and its name says so. Every view of this folder was written from",
        "these files.",
        "",
        "Constraints",
        "-----------",
        "",
        "The mode constraints count their port budgets from the mean clock arrival at the level's",
        "registers, through the procedure ``at_mean_arrival`` of the sign-off command's SDC helper",
        "(``sdc.tcl``), which they source. The bank's budget file names its reference register instead",
        "and needs no helper.",
        "",
    ]
    open(os.path.join(args.folder, "README.rst"), "w").write("\n".join(lines))

    # Checksums of every file
    sums = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if os.path.isfile(path) and name != "SHA256SUMS":
            digest = hashlib.sha256()
            with open(path, "rb") as channel:
                for block in iter(lambda: channel.read(1 << 20), b""):
                    digest.update(block)
            sums.append(f"{digest.hexdigest()}  {name}")
    open(os.path.join(args.folder, "SHA256SUMS"), "w").write("\n".join(sums) + "\n")
    print(f"handoff_readme: README.rst and SHA256SUMS for {len(rows)} files")


main()
