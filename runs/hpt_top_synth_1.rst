Top synthesis, first full run
=============================

The top level was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
same libraries, flavours, excluded cells, register policy and polarity rule as
the bank, and with ``hpt_bank`` as a black box. Every unit is kept as a module
of its own, so ``flow/hpt_top/unit_cells.tcl`` counts the cells below each
instance of the top (``make top-synth`` writes
``build/hpt_top/synth/unit_cells.rpt``).

Cells per unit
--------------

=======================================================  =======  ======
Unit                                                     Planned  Cells
=======================================================  =======  ======
Ingest lanes and crossbar select                           1,500     610
Spine registers, padding and running-sum adders            4,000   4,092
Merge with its 32-entry list, push unit, inverse hash      7,500   9,801
Curve engine, AXI4-Lite slave, registers, resets, events   4,500   1,154
Between the units (output inverters, event registers)           0   2,430
Total                                                     17,500  18,087
=======================================================  =======  ======

The flops have only an inverted output, so a register that drives another unit
gets an inverter in the parent module. These 2,430 cells belong to the units
that drive them, mostly the candidate list between the merge (5,024 cells) and
the push unit (4,797). The merge and push together are 31% over their plan,
and the top as a whole is 3% over the restated 17,500.

Threshold-voltage share
-----------------------

======  ======  =====
Flavour  Cells  Share
======  ======  =====
RVT     17,237  95.3%
LVT        609   3.4%
SLVT       241   1.3%
======  ======  =====

After placement, with port and repair buffers, the share is 2.4% SLVT of
22,284 cells. Both are far under the 25% limit. The project's own count
(``scripts/vt_share.tcl``) did not finish on the 135,000-line hierarchical
netlist within 40 minutes, so these figures come from a line-by-line count of
the same netlist and of the placed DEF, and ``make top-vt-share`` is left out
of ``top-synth``.

Findings
--------

The first RTL had ``rst_axil_n`` (a ``clk_axil`` input with a 1,100 ps
budget) gating three ``clk_core`` registers through one AND gate, which
missed by 87 ps at synthesis. A ``clk_axil`` input sampled at an odd core edge
can never meet one core cycle, so the path went to the RTL, and the current
RTL takes the registered reset there instead. The estimate of the current
netlist is -9.8 ps on one path from a bank output, whose timing synthesis only
guesses without the bank's view.
