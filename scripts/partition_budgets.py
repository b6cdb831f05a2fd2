#!/usr/bin/env python3
"""Partition port budgets as one SDC for every instance."""

import argparse
import re
import sys
import tomllib


def fail(text):
    print(f"FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[timing.port]] budgets")
    parser.add_argument("--sdc", required=True, help="the partition's functional SDC, which must give the same budgets")
    parser.add_argument("--arrival", required=True, help="reference pin and mean arrivals from scripts/mean_arrival.tcl")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--source", default="", help="layout that the reference pin comes from, for the header")
    args = parser.parse_args()

    # Read the budgets of the sign-off configuration: one set for all ports
    config = tomllib.load(open(args.config, "rb"))
    ports = config.get("timing", {}).get("port", [])
    if len(ports) != 1 or ports[0].get("name") != "*" or ports[0].get("against") != "mean":
        fail(f"{args.config} must hold one [[timing.port]] for every port, against the mean arrival")
    port = ports[0]
    input_min, input_max = (round(value * 1000) for value in port["input_ns"])
    output_min, output_max = (round(value * 1000) for value in port["output_ns"])
    print(f"budgets: {args.config}: inputs {input_min} to {input_max} ps, outputs {output_min} to {output_max} ps",
          file=sys.stderr)

    # Hold the SDC to the same figures
    sdc = open(args.sdc).read()
    period = re.search(rf"create_clock -name {args.clock} -period (\S+)", sdc)
    wanted = {
        "set_input_delay": {"-max": input_max, "-min": input_min},
        "set_output_delay": {"-max": output_max, "-min": output_min},
    }
    for command, sides in wanted.items():
        for side, value in sides.items():
            found = re.findall(rf"^{command} .*{side} (\S+)", sdc, re.M)
            if [float(text) for text in found] != [value]:
                fail(f"{args.sdc} gives {command} {side} {found}, the configuration {value} ps")
    if not period:
        fail(f"{args.sdc} has no clock {args.clock}")
    print(f"budgets: {args.sdc} gives the same figures", file=sys.stderr)

    # Read the reference pin and the mean arrival at each corner
    arrival = open(args.arrival).read()
    reference = re.search(r"^reference_pin (\S+)", arrival, re.M)
    means = re.findall(r"^mean_arrival_ps (\S+) (\S+)", arrival, re.M)
    if not reference or not means:
        fail(f"{args.arrival} has no reference pin or mean arrival")
    pin = f"[get_pins {{{reference[1]}}}]"
    outside = f"-clock [get_clocks {args.clock}] -reference_pin {pin}"
    latest_output = float(period[1]) - output_max

    lines = [
        "# Partition port budgets",
        f"# Written by scripts/partition_budgets.py from {args.config} and {args.sdc}.",
        "# Units are ps and fF.",
        "#",
        "# One set of budgets holds every instance of the partition in every position",
        "# and orientation. Apply this file to each instance as its own constraints.",
        "# Every time counts from the mean clock arrival at the partition's own",
        "# registers, not from the clock pin. The reference pin is the register clock",
        "# pin nearest that mean at every corner"
        + (f", on {args.source}." if args.source else "."),
        "# Mean arrival from the clock pin: "
        + ", ".join(f"{corner} {float(value):.1f} ps" for corner, value in means) + ".",
        "#",
        f"#   {'Ports':<9} {'Earliest':<24} Latest",
        f"#   {'inputs':<9} {f'{input_min} ps after the edge':<24} {input_max} ps after the edge",
        f"#   {'outputs':<9} {f'{output_min} ps after the edge':<24} {output_max} ps before the next edge, "
        f"{latest_output:.0f} ps after the edge",
        "",
        f"create_clock -name {args.clock} -period {period[1]} [get_ports {args.clock}]",
        "",
        "# Inputs",
        f"set_input_delay {outside} -max {input_max} [all_inputs -no_clocks]",
        f"set_input_delay {outside} -min {input_min} [all_inputs -no_clocks]",
        "",
        "# Outputs",
        f"set_output_delay {outside} -max {output_max} [all_outputs]",
        f"set_output_delay {outside} -min {output_min} [all_outputs]",
        "",
        "# Port environment of the budgets",
        f"set_driving_cell -lib_cell {port['driver']} [all_inputs -no_clocks]",
        f"set_load {port['load_ff']:g} [all_outputs]",
    ]
    print("\n".join(lines))


main()
