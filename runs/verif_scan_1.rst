Scan shift through every chain of the top
=========================================

``make scan-sim`` writes the netlists of the latest layout databases, traces
the nine chains of the top through the bank's four chains, and shifts random
data through all of them at once in the simulator, with the kit's cell models,
the project's SRAM models and no delays. Both clocks run at the shift period
of 10 ns with ``scan_en`` high. A new random bit enters each ``scan_in`` before
every edge, and ``scan_out[c]`` after edge e must equal the bit taken at edge
e - L + 1 of chain c, inverted when the chain holds an odd number of
inversions. Each scan flop gives its complement on QN, so the trace counts it
as one inversion, and inverters on the way count too.

The trace in ``tests/scan/scan_chains.py`` follows each chain from its input
port through buffers and inverters. It fails on a fork, a loop, a chain that
ends elsewhere, a bank chain entered out of order, or a scan flop that is on
no chain.

Run
---

The run took the routed bank (``build/hpt_bank/6_final.odb``) and the top after
its clock trees and repair (``build/hpt_top/4_2_repair.odb``), since the top
is not routed yet.

.. code-block:: text

   scan: hpt_bank scan_in[0] to scan_out[0]: 1196 flops, not inverting
   scan: chain 0, scan_in[0] to scan_out[0]: 5358 flops, not inverting
   scan: chain 8, scan_in[8] to scan_out[8]: 143 flops, inverting
   scan: every scan flop is on one chain: 4741 in the top, 4784 in each bank
   [hpt_scan_tb] chain 0: 5358 flops, 202 bits checked, 0 wrong
   SCAN PASS

=====  =================================  ======  ==========  ============
Chain  Flops                              Length  Inverting   Bits checked
=====  =================================  ======  ==========  ============
0, 4   574 of the top, 4 x 1196 of bank   5358    no          202
1-3,   575 of the top, 4 x 1196 of bank   5359    yes         201
5-7
8      143 ``clk_axil`` flops of the top  143     yes         5417
=====  =================================  ======  ==========  ============

The shift of 5,559 edges took about 8 s in all, with the netlists written.

Faulty case
-----------

``make scan-sim-bad`` writes a copy of the bank netlist with
``tests/cases/scan_broken_chain.py``, in which the 101st flop of bank chain 1
takes its scan input from the net that feeds the 100th, so that flop is
skipped. The trace stops at the fork, and the shift with the lengths of the
good netlist fails on chains 0 to 7, whose banks all use that netlist:

.. code-block:: text

   scan: hpt_bank chain 1: after 99 flops the chain reaches [...], not one element
   [hpt_scan_tb] chain 0: 5358 flops, 202 bits checked, 100 wrong
   [hpt_scan_tb] chain 8: 143 flops, 5417 bits checked, 0 wrong
   SCAN FAIL: 8 chains

The run checks the shift only. Capture, the chain order against placement
and the timing at the shift period are not checked here.
