Bank routing, first full run
============================

The bank was taken from its placed database through the clock tree, repair
after the tree, global and detailed routing, fill and the final database, and
streamed to GDS with the platform's cells (``make bank-views`` at commit
``571ae13``). Every stage from the tree on repairs at SS for setup and at FF
for hold in one session. The first full sign-off run then judged the layout.

Flow
----

Each data port got a ``BUFx4_ASAP7_75t_R`` (88 inputs, 81 outputs), since
sign-off wants a buffer between every switching port and the logic. The tree
was built with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, root
``BUFx16f``), clock wires estimated as M5, a skew bound of 20 ps and a slew
aim of 50 ps at the registers. The SRAM clock pins were taken off
``clk_core`` before the tree and joined afterwards to the nearest ungated
leaf net of the register tree.

==========================  ========  =======  ========  ========  ==========
Stage                       WNS (ps)  TNS      Hold      Overflow  Area (um²)
==========================  ========  =======  ========  ========  ==========
Tree, before repair           -5.8      -5.8    -152.7               3,912
Repair after the tree        +51.2       0       +10.0               3,960
Global route, repaired       +47.8       0       +10.9       0       3,991
Detailed route (extracted)   +54.3       0       +11.6               3,991
Final (extracted)            +53.9       0       +11.6               3,991
==========================  ========  =======  ========  ========  ==========

WNS is at SS and hold at FF, both as the flow reads them. The miss before
repair is the ports' budgets, which count from the ideal edge until the
constraints are read again behind the tree. Area is cells without fill.
The router ended with no violation after six iterations.

Sign-off
--------

``signoff run signoff/hpt_bank.toml -j 6`` on ``571ae13`` took 29 minutes
and stayed under 9 GB on the machine. It passed 24 checks, slack among them
(SS setup +64.7 ps, FF hold +11.4 ps), and failed four:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 984 s
           fail slew/func/TT: 84.731 ps (at most 60), u_bins/add_valid$_SDFF_PP0_/CLK; 47 of 4784 pins over
   FAIL  ir           0 of 2 items passed, 1265 s
           fail drop/VDD: 1.4086 % (at most 1), 9.86 mV at u_bins/u_bins/u_macro (83.732, 88.32)
   FAIL  gatesim      23 of 24 items passed, 1469 s
           fail final/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [22767] ERROR:
           bank 0: 223 page-table reads (last at 22719), the model has 70 (last at 22719)
   ERROR record       0 of 1 items passed, 0 s

Clock slew. The 47 registers over the limit were those of the leaf nets on
which the SRAM clock pins had been hung. The four macro clock pins load such
a leaf far more than its registers do, so its edge slowed to 85 ps at TT.
Each SRAM is now clocked from a buffer of its own, a copy of the nearest
ungated leaf buffer driven from that leaf's input. The SRAM then sees the
edge one leaf level down, as the registers around it do.

IR drop. The drop analysis feeds each macro's whole current (Liberty's power
and the requirements' estimate together) into one point of its M4 supply
pins. At the register file that point lay up to 4 um of 0.096 um M4 away
from the nearest M5 strap, which gave 9.9 mV, against at most 1.4 mV
anywhere among the cells. The macro grid now lays M5 strap pairs every
1.08 um over each macro, joined to its M4 pins and to the M6 straps. The pin
placement now skips only the M5 straps that reach the north edge, so the 170
pins keep their places.

Gate simulation. The failing step of ``reset_core`` shifts random data
through the scan chains and then resets both domains. The bench counted
``evt_lookup`` pulses during the shift, and in the stitched netlist the
bank's output registers shift that data too, so every bank showed about
three times the model's reads. The RTL and the synthesized netlist have no
chains and never show it. The miss was listed in ``signoff/pending`` as a
fault of the bench, and the bench was then changed to judge no output from
a shift until the next reset of both domains. The record check fails until
a run with ``--record``.

Not checked
-----------

Timing through the SRAMs rests on their typical views, with a 10% derate,
and the IR figure on estimated macro powers, so both are estimates. The
deck ran on 36 of the 108 windows of the die.
