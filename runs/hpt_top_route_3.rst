Top routed layout after the first sign-off
==========================================

The first full sign-off of the top (``hpt_top_signoff_1``) left five misses
that the layout could mend. The top was then laid out again from synthesis
on the frozen RTL (``f0d000c``), up to commit ``9194d8b``, with the bank
views that the bank published at 03:45 from ``99bc9a6``. Their LEF was the
first written by the abstract script of ``58e93f3``, which leaves the wire
under the bank's evt_lookup pin out of the obstructions.

Causes and fixes
----------------

=============================  ==========================================  ============================================
Miss                           Cause                                       Fix
=============================  ==========================================  ============================================
drc V6.S.1-2-3, 30,892         The grid's stacks from the rails up to M7   ``-cut_pitch 0.078`` on that connection
                               had V6 cuts at a 66 nm pitch, 34 nm apart
drc V5.S.1-2-3, 2 (7 over the  A top V5 on each bank clock pin stood 32 nm  A V5 obstruction over each bank clock pin,
whole die)                     from the bank's own V5, which the abstract  so the top reaches it along M5
                               does not show
rtl, 5 registers undecided     Repair had written the cones of five merge  Repair keeps the logic
                               registers anew
equiv and rtl, 8 bank pins     The top's flops ran ahead of each bank's    The top's flops now follow the bank's
                               chain, so the bank's first scan input       chains, and only the scan outputs, which
                               was rewired                                 ``[[inserted]]`` lists, are rewired
structure, 43 inputs           Page offset, byte address and write data    ``[[allow]]`` entries with the reasons
                               bits above 16 are never read
=============================  ==========================================  ============================================

Two more faults came up while mending these. The merged GDS drew every
standard cell and via twice, since the bank's GDS holds the same cells and
the stock merge adds a second copy to each. ``flow/hpt_top/gds_merge.py``
now reads the bank's layout over the shared cells. A top target also
rebuilt the bank's placement and tree stages once, through the bank GDS as a
prerequisite, before it was stopped. The bank's final database, GDS and
views were not touched, and the top's GDS now takes the bank GDS with its
views, without a rule.

Keeping the logic through repair cost no slack: the routed setup slack at
SS rose from +29.6 to +61.4 ps. Blocking M6 over the whole pin strip of the
abstract, tried first against the V5 spacing, left 24 shorts at the pins and
was dropped.

Clock balance on extracted wires
--------------------------------

The tree is balanced on estimates, which read the long clk_core trunks
about 35 ps slower than extraction. The ECO stage therefore takes clock
buffers out on the extracted routed database, one of the clk_axil delay
chain and five in front of bank clock pins in this run, and routes their
nets again. ``make top-clock-report CLOCK_STAGE=6_final`` gives:

===========================================  ======  ======  ======
Figure (ps)                                  SS      TT      FF
===========================================  ======  ======  ======
clk_core mean arrival at the top's registers 364.5   278.7   231.3
clk_core spread at the top's registers       30.5    24.4    25.4
clk_axil offset from the clk_core mean       +1.9    -5.2    -12.8
Bank registers from the mean, worst          -7.7    -4.5    +5.1
Bank insertion delay (view, at the pin)      183-185 137-139 111-112
===========================================  ======  ======  ======

Before the ECO, the first routed layout read clk_axil +31.8 ps from the
mean at SS and the banks up to +19.7 ps.

Results
-------

=========================  ==============  ==============
Figure                     layout of       layout of
                           ``24af032``     ``9194d8b``
=========================  ==============  ==============
Global overflow (tracks)   9               6
Router violations          0               0
Setup WNS / TNS SS (ps)    +29.6 / 0       +61.4 / 0
Hold WNS FF (ps)           +7.8            +6.6
Cell area (um²)            3,570           3,624
V5 and V6 spacing markers  7 and 30,892    0 and 0
=========================  ==============  ==============

Timing is the flow's, on extracted wires with each corner's parasitics read
on their own. The spacing markers were counted over the whole merged GDS by
a check of the two cut rules alone, while sign-off's deck reads a fifth of
the die. With the new abstract, the end-of-line markers at the bank's
evt_lookup pin were gone, and sign-off's routing check passed.
