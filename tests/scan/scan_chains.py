#!/usr/bin/env python3
"""Trace the scan chains of the top netlist through the bank netlist"""

import argparse
import re
import sys

BANKS = 8
CHAINS = 9
BANK_CHAINS = 4

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    """Cells and their pins, one level of one module"""

    def __init__(self, path, module):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
        if start is None:
            sys.exit("scan: %s holds no module %s" % (path, module))
        body = text[start.end():text.index("endmodule", start.end())]
        for statement in body.split(";")[1:]:
            statement = statement.strip() + ";"
            match = ASSIGN.match(statement)
            if match:
                self.alias[match.group(2)] = self.alias.get(match.group(2), []) + [match.group(1)]
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "wire", "inout"):
                continue
            cell, name, pins = match.groups()
            connections = {}
            for pin, nets in PIN.findall(pins):
                nets = net_list(nets)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        connections["%s[%d]" % (pin, bit)] = net
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
                self.drivers.setdefault((name, pin), net)

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def flops(self):
        return [name for name, (cell, _pins) in self.instances.items() if cell.startswith("SDF")]


def next_stops(netlist, net, stop):
    """Follow a net through buffers and inverters to the scan elements that it reaches"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for alias in netlist.alias.get(current, []):
            pending.append((alias, parity))
        result = stop(current)
        if result is not None:
            found.append((result, parity))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cell(name)
            if pin == "SI" and cell.startswith("SDF"):
                found.append((("flop", name), parity))
            elif pin == "A" and re.match(r"(BUF|HB)", cell):
                pending.append((netlist.pin_net(name, "Y"), parity))
            elif pin == "A" and cell.startswith("INV"):
                pending.append((netlist.pin_net(name, "Y"), parity ^ 1))
            elif re.match(r"scan_in\[\d+\]$", pin):
                found.append((("enter", name, pin), parity))
    return found


def trace(netlist, start_net, stop, where):
    """Walk one chain; return its flops in order, the parity and the end"""
    flops = []
    parity = 0
    net = start_net
    while True:
        stops = next_stops(netlist, net, stop)
        if len(stops) != 1:
            sys.exit("scan: %s: after %d flops the chain reaches %s, not one element" % (where, len(flops), stops or "nothing"))
        element, step = stops[0]
        parity ^= step
        if element[0] == "end":
            return flops, parity, element
        if element[0] == "enter":
            return flops, parity, element
        name = element[1]
        if name in flops:
            sys.exit("scan: %s: the chain loops at %s" % (where, name))
        flops.append(name)
        # each scan flop gives its complement on QN
        parity ^= 1
        net = netlist.pin_net(name, "QN")
        if net is None:
            sys.exit("scan: %s: %s has no QN net" % (where, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    options = parser.parse_args()

    top = Netlist(options.top, "hpt_top")
    bank = Netlist(options.bank, "hpt_bank")

    # Bank chains, each from its scan_in port to a scan_out port
    bank_chains = {}
    for chain in range(BANK_CHAINS):
        def bank_stop(net):
            match = re.match(r"scan_out\[(\d+)\]$", net)
            return ("end", int(match.group(1))) if match else None
        flops, parity, end = trace(bank, "scan_in[%d]" % chain, bank_stop, "hpt_bank chain %d" % chain)
        bank_chains[chain] = (len(flops), parity, end[1])
        print("scan: hpt_bank scan_in[%d] to scan_out[%d]: %d flops, %s" %
              (chain, end[1], len(flops), "inverting" if parity else "not inverting"))
    bank_total = sum(length for length, _parity, _end in bank_chains.values())
    if bank_total != len(bank.flops()):
        sys.exit("scan: the bank chains hold %d of its %d scan flops" % (bank_total, len(bank.flops())))

    # Top chains, entering the banks on their way
    bank_outputs = {}
    for name, (cell, pins) in top.instances.items():
        if cell == "hpt_bank":
            for pin, net in pins.items():
                if pin.startswith("scan_out["):
                    bank_outputs[(name, int(pin[9:-1]))] = net

    def top_stop(net):
        match = re.match(r"scan_out\[(\d+)\]$", net)
        return ("end", int(match.group(1))) if match else None

    lengths = []
    parities = []
    top_on_chains = 0
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        length = 0
        parity = 0
        banks_passed = []
        while True:
            flops, step, end = trace(top, net, top_stop, "hpt_top chain %d" % chain)
            length += len(flops)
            top_on_chains += len(flops)
            parity ^= step
            if end[0] == "end":
                break
            _kind, instance, pin = end
            bank_length, bank_parity, bank_out = bank_chains[int(pin[8:-1])]
            length += bank_length
            parity ^= bank_parity
            banks_passed.append("%s.%s" % (instance, pin))
            net = bank_outputs[(instance, bank_out)]
        if end[1] != chain:
            sys.exit("scan: chain %d leaves at scan_out[%d]" % (chain, end[1]))
        if chain < BANKS and banks_passed != ["u_bank%d.scan_in[%d]" % (chain, k) for k in range(BANK_CHAINS)]:
            sys.exit("scan: chain %d passes %s, not the four chains of u_bank%d" % (chain, banks_passed, chain))
        if chain == BANKS and banks_passed:
            sys.exit("scan: chain 8 enters a bank")
        lengths.append(length)
        parities.append(parity)
        print("scan: chain %d, scan_in[%d] to scan_out[%d]: %d flops, %s" %
              (chain, chain, chain, length, "inverting" if parity else "not inverting"))

    if top_on_chains != len(top.flops()):
        sys.exit("scan: the chains hold %d of the top's %d scan flops" % (top_on_chains, len(top.flops())))
    print("scan: every scan flop is on one chain: %d in the top, %d in each bank" % (top_on_chains, bank_total))

    with open(options.plusargs, "w") as handle:
        for chain in range(CHAINS):
            handle.write("+length%d=%d +invert%d=%d\n" % (chain, lengths[chain], chain, parities[chain]))


if __name__ == "__main__":
    main()
