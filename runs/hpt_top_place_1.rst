Top placement with the bank abstracts
=====================================

The top was placed with the eight banks as hardened blocks, read from the
bank's abstract (LEF, and the slow Liberty view written from the placed bank
in a session of its own). Timing is at SS with 5% derates, 30 ps setup
uncertainty, ideal clocks and placement parasitics.

Floorplan
---------

========================  ===========================================
Item                      Value
========================  ===========================================
Bank outline (LEF)        87.912 x 112.320 um
Column cells after scan   2,267 um²
Center column             39.048 um at 52%, from 375.648 to 414.696 um
Spine band                19.44 um
Die                       790.344 x 131.760 um, 104,136 um²
Aspect                    5.998 to 1
========================  ===========================================

A band of 14 um, as planned, gives a die of 790.3 x 126.4 um, an aspect of
6.25 to 1. The die is therefore made 5.4 um taller to keep the 6:1 strip, and
the band takes the extra height. The spine taps stand in its lower 14.04 um,
and the upper 5.4 um holds the relays, the port and repair buffers and later
the clock tree.

Runs
----

The first global placement stopped on 9,598 unconstrained endpoints: the scan
enable had no input delay once the flow freed it from its case analysis, and
the top's scan inputs were not stitched. The flow now gives ``scan_en`` the
access budget, and stitches the top's flops into chains 0 to 8 after a first
placement for wire length. Then 18 endpoints remained on the scan ports, which
the functional constraints had cut by false paths. These ports now have a
nominal 100 ps budget in functional mode, so no exception is needed.

In the first complete run the column had no region. The placer put the
register slave at the north end, beside the curve engine, and mixed the push
unit with the merge in the middle, and the lookup event outputs missed by
95 ps after global placement. A region at the south of the column now holds
the register slave, the push unit and the inverters that their flops drive,
with a 2.16 um strip free along each side of the column for repair buffers.

The second run left the first band row's rails on the banks' obstructions,
which reach 23 nm past the outline, and put 20 north pins and 9 south pins
on the grid's via stacks under the M7 straps. The third run cuts the band's
first row and steps each pin off the tracks within two M5 pitches of an M7
strap. The south pins then need a pitch of 0.24 um to stay between banks 3
and 4.

=====================  ==============  ==============  ==============
Figure                 top_place_1     top_place_2     top_place_3
=====================  ==============  ==============  ==============
Global WNS / TNS (ps)  -94.9 / -108.2  +27.1 / 0       +4.2 / 0
Placed WNS / TNS (ps)  +14.5 / 0       +29.5 / 0       +30.7 / 0
Placed hold (ps)       +6.6            +23.7           +10.8
Cell area (um²)        3,439.5         3,500.3         3,627.5
=====================  ==============  ==============  ==============

The worst placed path runs from the spine sum registers beside banks 3 and 4
into the 42-bit west plus east adder of the curve engine (+30 ps), which
synthesis built as a ripple of full adders. The next are the merge's insert
compare (+45 ps) and the curve engine's result accumulate (+77 ps). They are
listed for the RTL with their logic.

Not checked
-----------

Hold here uses ideal clocks at SS and means little. The bank's timing view
comes from a placed bank without a clock tree, so every figure that crosses a
bank pin is an estimate. No clock tree, routing, IR or FF timing has run, and
the scan chains were not simulated. Placement was checked for legality and
the taps by sign-off's early run on the placed DEF.
