#!/usr/bin/env python3
"""Write a copy of the top netlist whose hot_valid register ignores the core reset"""

# The register behind the output buffers of hot_valid gets a new data input:
# its own state while the registered core reset is set, and the routed logic
# otherwise. It then keeps its unknown start value through the reset, and the
# four-state run on the copy must fail on hot_valid.

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_text(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--output", default="hot_valid")
    parser.add_argument("--reset-register", default=r"u_reset/core_reset\$")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Index the cells by name and their outputs by net
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, match.span())
        if "_ASAP7_75t_" in cell:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = name
    print("fourstate_netlist_lost_reset: %d cells in %s" % (len(cells), args.source))

    # Follow the output back through buffers and inverters to its register
    net = args.output
    while True:
        name = drivers.get(net)
        if name is None:
            sys.exit("fourstate_netlist_lost_reset: no cell drives %s" % net)
        cell, pins, span = cells[name]
        if re.match(r"(BUF|INV|HB)", cell):
            net = pins["A"]
            continue
        if re.match(r"(SDF|DFF)", cell):
            break
        sys.exit("fourstate_netlist_lost_reset: %s reaches %s (%s), not a register" % (args.output, name, cell))
    register, (register_cell, register_pins, register_span) = name, cells[name]

    resets = [name for name in cells if re.search(args.reset_register, name)]
    if len(resets) != 1:
        sys.exit("fourstate_netlist_lost_reset: %d cells match %s" % (len(resets), args.reset_register))
    reset_pins = cells[resets[0]][1]

    # Build the hold path from the registers' inverted outputs
    state_n = register_pins.get("QN")
    reset_n = reset_pins.get("QN")
    if state_n is None or reset_n is None or "D" not in register_pins:
        sys.exit("fourstate_netlist_lost_reset: %s or %s lacks QN or D" % (register, resets[0]))
    data = register_pins["D"]
    added = (
        " INVx1_ASAP7_75t_R fourstate_hold_state_inv (.A(%s),\n    .Y(fourstate_hold_state));\n"
        " INVx1_ASAP7_75t_R fourstate_hold_reset_inv (.A(%s),\n    .Y(fourstate_hold_reset));\n"
        " AO22x1_ASAP7_75t_R fourstate_hold_mux (.A1(%s),\n    .A2(%s),\n    .B1(fourstate_hold_reset),\n"
        "    .B2(fourstate_hold_state),\n    .Y(fourstate_hold_d));\n"
        % (net_text(state_n), net_text(reset_n), net_text(reset_n), net_text(data))
    )

    # Move the register's data pin to the hold path
    start, end = register_span
    block = text[start:end]
    changed = re.sub(r"\.D\([^()]*\)", ".D(fourstate_hold_d)", block, count=1)
    text = text[:start] + changed + text[end:]

    wires = re.search(r"^ wire ", text, re.M)
    closing = text.rindex("endmodule")
    if wires is None or closing < wires.start():
        sys.exit("fourstate_netlist_lost_reset: no wire declarations in %s" % args.source)
    text = (
        text[: wires.start()]
        + " wire fourstate_hold_d;\n wire fourstate_hold_reset;\n wire fourstate_hold_state;\n"
        + text[wires.start() : closing]
        + added
        + text[closing:]
    )

    with open(args.target, "w") as handle:
        handle.write(text)
    print(
        "fourstate_netlist_lost_reset: %s (%s) drives %s and now holds its state while %s is set"
        % (register, register_cell, args.output, resets[0])
    )


if __name__ == "__main__":
    main()
