Bank routing, second run
========================

This run carries the two layout fixes of the first run's sign-off (see
``runs/hpt_bank_route_1.rst``): each SRAM is clocked from a leaf buffer of
its own, and M5 straps run every 1.08 um over the macros. The floorplan
changed, so the whole layout was built again from synthesis, with the pins in
the same places (``make bank-views`` at commit ``ec980e6``).

Flow
----

==========================  ========  =======  ========  ========  ==========
Stage                       WNS (ps)  TNS      Hold      Overflow  Area (um²)
==========================  ========  =======  ========  ========  ==========
Repair after the tree        +39.4       0       +10.0               3,941
Global route, repaired       +39.0       0       +11.2       0       3,972
Detailed route (extracted)   +52.9       0       +11.5               3,972
Final (extracted)            +52.8       0       +11.5               3,972
==========================  ========  =======  ========  ========  ==========

WNS is at SS and hold at FF, as the flow reads them. Global routing ended
with no overflow (26% of the tracks in use), and the router with no
violation. The tree has 236 buffers and three SRAM buffers, 197 to 210 ps of
insertion at SS, and the repairs added about 830 hold buffers, most of them
on scan inputs and on the SRAM inputs. The SLVT share is 1.9% (513 of
26,365 cells). Utilization as sign-off counts it is 64.1%, and the cells
without fill cover 3,972 um².

The ECO stage found no miss on the extracted wires and left the database as
it was. Its repair round was run once on a copy, with margins of 60 ps setup
and 20 ps hold: it added 974 hold buffers, routed 2,053 nets again and ended
with no violation, at SS setup +60.1 ps and FF hold +20.0 ps.

Sign-off between layouts
------------------------

``signoff run --only slack,electrical,clocks,power,ir`` on the new layout
took 18 minutes and passed every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       10 of 10 items passed, 382 s
   PASS  power        3 of 3 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1056 s

=====================  ============  ============
Figure                 First run     Second run
=====================  ============  ============
Setup at SS            +64.7 ps      +56.5 ps
Setup at TT            +370.3 ps     +351.3 ps
Setup at FF            +440.0 ps     +429.9 ps
Hold at FF             +11.4 ps      +11.7 ps
Hold at SS             +23.9 ps      +25.5 ps
Hold at TT             +17.3 ps      +22.2 ps
Clock slew at TT       84.7 ps       33.4 ps
Clock skew             44.9 ps       12.5 ps
Port register skew     17.6 ps       4.8 ps
Static IR drop         1.41%         0.41%
Power (TT, workload)   23.4 mW      23.4 mW
=====================  ============  ============

Full sign-off
-------------

``signoff run signoff/hpt_bank.toml -j 6 --record`` on ``ec980e6`` (with
the bench of ``ea1234e``) took 29 minutes of checks, after 94 minutes
waiting for the machine's sign-off lock, and stayed under 9 GB on the
machine. Every check passed but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       10 of 10 items passed, 607 s
   PASS  drc          3 of 3 items passed, 1311 s
   FAIL  gatesim      24 of 25 items passed, 1403 s
           fail pending/final/test=reset_core: nothing fails under the pending row
           hpt_bank:gatesim:final/test=reset_core: remove the row
   PASS  ir           2 of 2 items passed, 1440 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hpt_bank (not signed off): 26 passed; failed: gatesim

The final netlist now passes ``reset_core`` with the changed bench, so the
pending row was stale, and it was removed. A second full run on the same
layout at ``ea493cc`` then passed every check in 37 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hpt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
 The figures are those of the
run between layouts above. The deck found no violation outside the 10
rules that stock blocks break (14,382 markers there, not judged), and
lvs, routing and equivalence passed.

A change of the abstract script then rebuilt the bank from its floorplan,
since the layout stages listed every script of the common flow. The new
``6_final.def`` is the same file as the one judged, byte for byte, but the
GDS was streamed again, and its bytes differ, so a level above would not
find a run on that GDS. The abstract script is now kept out of the layout
stages, and a third full run on the restreamed GDS at ``5045785`` passed
every check in 29 minutes (``SIGNOFF PASS hpt_bank: 28 passed``).

Not checked
-----------

Timing through the SRAMs rests on their typical views with a 10% derate,
and the power and IR drop on the macro powers of the requirements added to
what the SRAM views state, so these figures are estimates. The deck ran on
36 of the die's 108 windows. Flat timing with the top and the bank's views
against the routed bank were not compared here.
