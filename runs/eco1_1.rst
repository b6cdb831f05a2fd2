ECO 1 on the bank: ``DROPS`` stops at 2^40 - 1
=============================================

ECO 1 makes ``DROPS`` stop at 2^40 - 1 (*Hot-page tracker interface*,
section Counters) as a functional change on the routed bank of release 1.0.
The stage (``make eco1-bank-final``) synthesizes the patched RTL with the
released synthesis script, finds the logic that the routed bank lacks
(``scripts/eco_patch.py``), brings it into the routed database of release
1.0 (``flow/hpt_bank/functional_eco.tcl``), and hands the result to the
released fill and final scripts. The top is not laid out again. This record
gives the runs that shaped the stage, and the figures of release 1.0 and 1.1
from the release run ``release_3``.

Finding the patch
-----------------

The first patch finder compared the two syntheses by structure: each net
hashed from its cell's function and its input nets, with registers, macros
and ports as leaves. It marked 4,280 register inputs as changed, in every
module of the bank. The patched synthesis does not keep the structure of
logic that the patch leaves alone: the module names of the counter change
with its new parameter, and the unchanged ``WRITES`` counter came out with an
``AND3x1`` where release 1.0 has an ``AND2x2`` pair.

The finder now simulates both netlists, the patched synthesis and the routed
netlist of release 1.0, bit-parallel with the same random value on each leaf
(4,096 patterns at eight biases, from mostly zeros to mostly ones, so that
wide AND terms such as a counter at all ones are reached). A register input
whose value differs is changed. For each one it copies the new logic down to
nets whose values the routed netlist already has, and old cells that then
drive nothing are removed:

.. code-block:: text

   eco_patch: 42 sink pins changed, 134 cells to add, 94 to remove

The 42 pins are the data inputs of the 40 ``DROPS`` registers and of the two
carry flags of its lower half, all in ``u_drops``. A net of equal value is
reused only if it has no more logic levels than the new one, so that the
patch never hangs on an equal function at the end of a long chain. The patch
rests on the equivalence proof of the routed result, not on the simulation.

Stage runs
----------

The first stage run stopped on its own check: the setup repair had resized
start cells and moved one (``u_lookup/_12577_``) off a sagging supply rail.

.. code-block:: text

   [INFO RSZ-0051] Resized 412 instances: 156 up, 0 up match, 64 down, 192 VT
   [INFO RSZ-9496] Moved 1 cells off the supply rails that sag most.
   Error: functional_eco.tcl, 151 eco: start cells moved: u_lookup/_12577_

The repair now runs with every start cell and every net without a new cell
held (``set_dont_touch``), and without cell moves.

The second run routed, and its bank passed sign-off, but the new cells had
been placed at the mean of all the pins that they connect to. The reset net
reaches the whole bank, so it pulled them towards the middle of the die
(mean at 43.5, 57.2 um, against 64.2, 91.3 um for the counter's own cells).
Before repair the slack was -785 ps, and the repair added 86 buffers.

The cells are now placed at the mean of their nets' centres, nets of more
than 12 pins left out. The third run placed them around the counter, met
timing before repair (+61.3 ps at SS, estimated wires) and needed four
buffers.

=====================================  ==============  ==============
Figure                                 Second run      Third run
=====================================  ==============  ==============
Cells added (patch, repair)            220 (134, 86)   138 (134, 4)
Cells removed, moved, resized          94, 0, 0        94, 0, 0
Nets routed again (sign-off)           430             331
Wire length of the bank                151,230 um      140,413 um
Setup slack at SS (sign-off)           +75.5 ps        +76.2 ps
Hold slack at FF (sign-off)            +11.5 ps        +11.5 ps
=====================================  ==============  ==============

The third run's sign-off gave SIGNOFF PASS for ``hpt_bank_eco1``, and its
figures were recorded in ``runs/signoff.csv``.

Spare cells
-----------

A change in metal alone would have needed a spare cell for each of the 138
new cells: 36 ``INVx1``, 23 ``AND2x2``, 14 ``OA331x1``, 11 ``AO32x1``,
8 ``OR2x2``, 6 ``AO221x1``, 5 ``NAND2x1``, 5 ``OR4``, 4 ``AO21x1``,
4 ``AO331x1``, 3 each of ``AND4x1``, ``AND5x1``, ``NOR2x1``, ``OA21x2``
and ``BUFx5``, 2 ``OAI21x1``, and one each of ``FAx1``, ``OA22x2``,
``OR5x1``, ``XOR2x2`` and ``BUFx8`` (the stage's
``reports/5_5_eco1_cells.rpt``). The bank has no spare cells, so every one
of them is a new cell in a free site.

The top
-------

The changed bank keeps its pins, outline and clock tree, and the top's
sign-off with the bank's new views gives the slack of release 1.0 (+81.7 ps of setup at SS and +7.5 ps of hold at FF).
The first release run of 1.1 (on commit ``86093f7``) kept the top's layout of
release 1.0 byte for byte, and found two faults there:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 564 s
           fail rules/Metal_Spacing/M6: 16 in .../routing/violations.txt: _3337_ and inst:u_bank3 at 360.540 112.240 um, ...
           fail rules/Short/M6: 2 in .../routing/violations.txt: _4226_ and inst:u_bank6 at 617.424 112.016 um, ...
   ERROR frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself

The bank's abstract shows the bank's own shapes on M4 to M6 within 1 um of
its pin edge, so that the top can route over the spine band. The ECO routed
net ``_1541_``, which feeds an output buffer at that edge and now also feeds
new cells, again on M6 along the edge, and the obstructions there changed in
every bank. The top's M6 wires above that edge, laid out against release
1.0's shapes, then broke the spacing and short rules at all eight instances.
Keeping that net's old wires in the bank did not help, since the router
routes a net with new pins again whole, and a routing-capacity cut along the
edge did not keep the router out either.

The top now has an ECO stage of its own (``flow/hpt_top/functional_eco.tcl``).
``scripts/edge_nets.py`` compares the two abstracts and lists the top's nets
within 0.1 um of a changed obstruction (20 nets, the 15 that broke a rule
among them). The stage blocks the changed shapes, grown by that margin,
while it routes those nets again, since the router alone took the bank's
obstructions with a narrower spacing than the deck gives wide shapes and
laid the wires where they were. No cell is added or moved. The top's layout
now differs from its start, and sign-off's frozen check runs on it and
passes: no cell added, removed, moved or resized, and 42 nets routed
again, the 20 of the list and 22 neighbours that the router moved.

Release 1.0 and 1.1
-------------------

From the release run ``release_3`` (commit ``5d9a9f4``), where both releases
were built and signed off from one clean checkout.

=====================================  ==============  ==============  ==============  ==============
Figure                                 ``hpt_bank``    ``hpt_bank``    ``hpt_top``     ``hpt_top``
                                       1.0             1.1 (ECO)       1.0             1.1 (ECO)
=====================================  ==============  ==============  ==============  ==============
Sign-off verdict                       PASS            PASS            PASS            PASS
Cells (synthesis)                      23,896          24,202          18,095          18,095
Cell area                              3,934.6 um2     3,938.4 um2     3,518.2 um2     3,518.2 um2
Setup slack at SS                      +76.2 ps        +76.2 ps        +81.7 ps        +81.7 ps
Hold slack at FF                       +11.5 ps        +11.5 ps        +7.5 ps         +7.5 ps
Static IR drop, VDD                    0.414%          0.374%          1.591%          1.591%
Wire length                            139,871 um      140,413 um      320,106 um      320,115 um
Cells added, removed                                   138, 94                         0, 0
Cells moved, resized                                   0, 0                            0, 0
Nets routed again                                      331                             42
Frozen items                                           5 of 5 pass                     7 of 7 pass
=====================================  ==============  ==============  ==============  ==============

Flat timing across both levels with sign-off's parasitics passes at SS and
FF in both modes for each pair: +75.5 ps of setup at SS and +7.5 ps of hold
at FF, the earliest bank input 35.6 ps after the mean clock arrival against
the 30 ps budget, and the same figures for release 1.0. The two levels drop
2.006% together in release 1.0 and 1.965% after the ECO. The bank's own drop
fell from 0.414% to 0.374% at the same power (23.38 mW). The cause was not
looked into.

Not checked
-----------

The limit run cannot load ``DROPS`` on a netlist, so the netlists of the ECO
rest on the equivalence proofs (sign-off's ``equiv`` and ``rtl``, and
``make eco1-equiv``). Sign-off's DRC samples windows of the die, as for
release 1.0. The bank's abstract changed along its pin edge, which the chip
never sees, since it places the top.
