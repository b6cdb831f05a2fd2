#!/usr/bin/env python3
"""Write a copy of the bank netlist whose chain 1 skips one flop"""

# The scan input of the 101st flop of bank chain 1 is moved to the net that
# feeds the 100th, so the chain is one flop short and the skipped flop is
# on no chain. The scan shift simulation must fail on this copy.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from scan_chains import Netlist, trace  # noqa: E402


def main():
    source, target = sys.argv[1:3]
    bank = Netlist(source, "hpt_bank")

    def bank_stop(net):
        match = re.match(r"scan_out\[(\d+)\]$", net)
        return ("end", int(match.group(1))) if match else None

    flops, _parity, _end = trace(bank, "scan_in[1]", bank_stop, "hpt_bank chain 1")
    skipped, moved = flops[99], flops[100]
    feed = bank.pin_net(skipped, "SI")

    with open(source) as handle:
        text = handle.read()
    start = text.index(" %s " % moved) if " %s " % moved in text else text.index(" %s(" % moved)
    end = text.index(";", start)
    block = text[start:end]
    changed = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % feed, block, count=1)
    assert changed != block, "no scan input on %s" % moved
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("scan_broken_chain: %s now takes its scan input from %s, so %s is skipped" % (moved, feed, skipped))


if __name__ == "__main__":
    main()
