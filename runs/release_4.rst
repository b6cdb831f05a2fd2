Release run 1.2
===============

``make signoff``, ``make handoff``, ``make handoff HANDOFF_RELEASE=1.1`` and
``make handoff HANDOFF_RELEASE=1.0`` ran once from a clean checkout of commit
``e45140b``, with an empty build folder. ``make signoff`` built both levels
of release 1.0, the ECO 1 stages of the bank and the top, and both levels of
release 1.2, ran the sign-off command on all six configurations and the
project's scripts on the three pairs, in 140 minutes (8,421 s). The
hand-offs took 107, 80 and 93 s.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   check-spares-bad: the check failed on its faulty case, as it must
   spares-scripts: the project's scripts passed on the pair of release 1.2
   equiv: PASS   (make eco1-equiv and make spares-equiv)
   signoff: no part failed; each configuration's verdict is the last line of its run
   handoff: 24 files in build/handoff, written in 107 s
   handoff: 24 files in build/handoff-1.1, written in 80 s
   handoff: 24 files in build/handoff-1.0, written in 93 s

The routed DEFs of release 1.2 equal those of the recording runs
(``runs/spares_1.rst``) byte for byte, and so do the LEFs of both levels that
``make handoff`` wrote. The bank's LEF of release 1.1 equals that of run
``release_3``. No pin of either 1.2 view lies under an obstruction of its
own layer.

Release 1.2
-----------

================================================  ===================  ===================
Figure                                            ``hpt_bank_spares``  ``hpt_top_spares``
================================================  ===================  ===================
Setup slack at SS                                 +67.6 ps             +70.3 ps
Hold slack at FF                                  +9.9 ps              +7.1 ps
Static IR drop, VDD                               0.695%               1.604%
Cell area (sign-off)                              4,059.0 um²          3,624.1 um²
Wire length                                       147,622 um           328,448 um
Line and branch coverage                          99.56%, 98.59%       99.68%, 99.13%
Mutants caught, all and control                   27 of 30, 19 of 20   30 of 30, 19 of 20
Frozen pins, pin order, outline against 1.1       0 changes            0 changes
================================================  ===================  ===================

The scripts on the pair gave flat timing of +61.6 ps of setup at SS and
+6.5 ps of hold at FF with every bank instance within the partition budgets
(earliest bank input 39.3 ps at FF), 2.299% of drop for both levels together,
SLVT shares of 1.2% and 5.3%, a utilization of 52.2% by the specification's
definition (53.0% with the spares), the shift through all nine chains, the
four-state runs on both routed netlists, and the spare cell check with every
logic cell within 21.7 um (bank) and 34.6 um (top) of a group.

Releases 1.0 and 1.1
--------------------

Every figure of both releases repeats run ``release_3``, including the
top's control mutants of 18 of 20 in ``hpt_top`` and ``hpt_top_eco1``, where
the clock-gate enable mutant of a counter-tree group survived again because
its equivalence proof did not end under load. ``hpt_top_spares``, with the
same RTL, caught it.

The commit
----------

The release commit differs from ``e45140b`` in the run records, the README,
the release notes, and one prerequisite of the CI target ``ci-spares``: it
named the patched copy by a path that the Makefile sets further down, which
read as ``/applied.txt`` in a clean clone's CI (``runs/ci_3.rst``). ``make
signoff`` and ``make handoff`` do not run that target.

Not checked
-----------

As in run ``release_3``: sign-off's DRC samples windows of each die, and the
SRAM figures are estimates from typical-only views.
