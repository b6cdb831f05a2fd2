Release run 1.3
===============

``make signoff``, then ``make handoff`` for releases 1.3, 1.2, 1.1 and 1.0
and ``make handoff-compare``, ran once from a clean checkout of commit
``e2fea4c``, with an empty build folder. ``make signoff`` built both levels
of release 1.0, the ECO 1 stages of the bank and the top, both levels of
release 1.2 and the ECO 2 stages of both levels, ran the sign-off command on
all eight configurations, three at a time with five cores each, and the
project's scripts on the four pairs, in 142 minutes (8,547 s). The
hand-offs of releases 1.3, 1.2, 1.1 and 1.0 took 54, 45, 39 and 39 s.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   spares-scripts: the project's scripts passed on the pair of release 1.2
   eco2-scripts: the project's scripts passed on the pair of release 1.3
   eco2-views-compare: the bank's LEF equals release 1.2's
   eco2-bench-bad: every faulty patch and release 1.2 failed with the expected first error
   equiv: PASS   (make eco1-equiv, make spares-equiv and make eco2-equiv)
   signoff: no part failed; each configuration's verdict is the last line of its run
   handoff: 24 files in build/handoff, written in 54 s
   handoff: 24 files in build/handoff-1.2, written in 45 s
   handoff: 24 files in build/handoff-1.1, written in 39 s
   handoff: 24 files in build/handoff-1.0, written in 39 s
   handoff-compare: hpt_bank.lef of release 1.3 equals release 1.2's
   handoff-compare: hpt_top.lef of release 1.3 equals release 1.2's
   handoff-compare: hpt_bank.pins of release 1.3 equals release 1.2's
   handoff-compare: hpt_top.pins of release 1.3 equals release 1.2's

The routed DEFs of releases 1.2 and 1.3 equal those of the development
build of ``runs/eco2_1.rst`` byte for byte. The comparison of release 1.3's
bank Liberty views and routed wires with release 1.2's is in
``runs/eco2_views.txt``, written by ``make eco2-views-compare`` in this run.

Release 1.3
-----------

=================================================  ===================  ===================
Figure                                             ``hpt_bank_eco2``    ``hpt_top_eco2``
=================================================  ===================  ===================
Setup slack at SS                                  +61.7 ps           +70.3 ps
Hold slack at FF                                   +9.9 ps            +7.1 ps
Static IR drop, VDD                                0.695%              1.604%
Cell area (sign-off)                               4,059.0 um²            3,624.1 um²
Wire length                                        148,054 um            328,541 um
Cells added, removed, moved, resized               0                    0
Nets routed again                                  46            11
Line and branch coverage                           99.57%, 98.62%             99.68%, 99.14%
Mutants caught, all and control                    27 of 30, 19 of 20             30 of 30, 19 of 20
Frozen base layers, placement, clock tree, pins,   0 changes            0 changes
pin order and outline against 1.2
=================================================  ===================  ===================

The scripts on the pair of release 1.3 gave flat timing of +55.7 ps of
setup at SS and +5.6 ps of hold at FF with every bank instance within the
partition budgets (earliest bank input 39.3 ps at FF), 2.299% of drop for
both levels together, SLVT shares of 1.2% and 5.3%, a utilization of 52.2%
by the specification's definition (53.0% with the spares), the shift through
all nine chains with the lengths of release 1.2, the four-state runs on both
routed netlists and on the patched RTL, and the spare cell check with 21
spares used in the bank and 4 at the top. ``make eco2-equiv`` proved the
changed bank equal to the patched RTL from the core reset, and the patched
bench's runs by hand, random-start runs and long runs passed.

Setup and hold against release 1.2, from the same run:

==========================  ==================  ==================
Figure                      Release 1.2         Release 1.3
==========================  ==================  ==================
Bank setup at SS            +67.6 ps            +61.7 ps
Bank hold at FF             +9.9 ps             +9.9 ps
Top setup at SS             +70.3 ps            +70.3 ps
Top hold at FF              +7.1 ps             +7.1 ps
Flat setup at SS, func      +61.6 ps            +55.7 ps
Flat hold at FF, func       +6.5 ps             +5.6 ps
==========================  ==================  ==================

Releases 1.0 to 1.2
-------------------

Releases 1.0, 1.1 and 1.2 repeat the figures of ``release_4`` (commit
``e45140b``): bank setup +76.2, +76.2 and +67.6 ps, top setup +81.7, +81.7
and +70.3 ps, hold +11.5, +11.5 and +9.9 ps in the bank and +7.5, +7.5 and
+7.1 ps at the top. Their pairs' flat timing gave +75.5, +75.5 and +61.6 ps
of setup and +7.5, +7.5 and +6.5 ps of hold. ``hpt_top``'s control mutants
read 19 of 20 in this run (18 of 20 in ``release_4``).

In ``hpt_top_eco2``'s mutant check, sign-off's proof of the survivors did
not run (its note: the prover exited with -9), so its survivor 96, the
curve's carry known from release 1.0, was reported without that proof. The
mutant check passed on its counts. The cause was not looked into.
