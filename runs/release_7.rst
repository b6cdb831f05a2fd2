Release run 1.4
===============

``make signoff SIGNOFF_OPTIONS=--release``, then ``make handoff`` for
releases 1.3 and 1.4, ``make handoff-grade-compare`` and ``make
handoff-equal`` against release 1.3.1's hand-off, ran once from a clean
checkout of commit ``d782218``, with an empty build folder. ``make signoff``
built both levels of release 1.0, the ECO 1 stages, both levels of release
1.2, the ECO 2 stages and both levels of the 1 GHz grade, ran the sign-off
command with the release bars on all ten configurations and the project's
scripts on all five pairs, in 192 minutes (11,504 s). At most one top-level
run (seven cores) and one partition run (five cores) ran at a time. The
hand-offs of releases 1.3 and 1.4 took under a minute each.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
   spares-scripts: the project's scripts passed on the pair of release 1.2
   SIGNOFF PASS hpt_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   eco2-scripts: the project's scripts passed on the pair of release 1.3
   SIGNOFF PASS hpt_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   grade-compare: the bank's LEF equals release 1.3's
   grade-compare: the pin order of both levels equals release 1.3's
   grade-compare: every scan chain keeps release 1.3's length and inversion
   grade-scripts: the project's scripts passed on the pair of the 1 GHz grade
   equiv: PASS   (make eco1-equiv, spares-equiv, eco2-equiv and grade-equiv)
   signoff: no part failed; each configuration's verdict is the last line of its run
   release: make signoff rc=0 after 11504 s
   handoff: 24 files in build/handoff-1.4, written in 58 s
   handoff-grade-compare: hpt_bank.lef of the grade equals release 1.3's
   handoff-grade-compare: hpt_top.lef of the grade equals release 1.3's
   handoff-grade-compare: hpt_bank.pins of the grade equals release 1.3's
   handoff-grade-compare: hpt_top.pins of the grade equals release 1.3's
   compare_handoff: PASS, 21 views equal

The project's scripts on the base pair and the runs by hand of both ECO
benches, with their faulty patches, passed as well. The recording runs of
the grade's figures (``runs/grade_1.rst``) came before this run, which
passed every ``record`` check.

The 1 GHz grade
---------------

==========================================  ====================  ====================
Figure                                      ``hpt_bank_1ghz``     ``hpt_top_1ghz``
==========================================  ====================  ====================
Verdict with the release bars               SIGNOFF PASS          SIGNOFF PASS
Setup slack at SS (goal 10 ps)              +33.4 ps              +57.4 ps
Hold slack at FF                            +11.8 ps              +7.3 ps
SLVT share of cells                         2.1%                  6.3%
Power on the workload run at 1.0 ns         25.27 mW              208.2 mW
Static IR drop of VDD                       0.849% (limit 1%)     1.720% (limit 2%)
Line and branch coverage                    99.57%, 98.62%        99.68%, 99.14%
Mutants caught, default draw                27 of 30, 19 of 20    30 of 30, 19 of 20
Bench list on the RTL (sign-off)            43.7 s                59.7 s
Netlist runs (sign-off's gatesim)           1,046 s               806 s
==========================================  ====================  ====================

Every figure of the layouts equals that of the recording runs. Flat timing
of the grade's pair gave +33.2 ps of setup at SS and +7.3 ps of hold at FF,
every bank instance within the budgets, and the drops add to 2.569%.

The hand-off of 1.4 against 1.3's (``make handoff-grade-compare``): both
LEFs and pin orders are equal byte for byte. The Liberty views change on
259 arcs of the bank and 325 of the top at each corner, the largest the
top's ``evt_lookup`` and scan outputs (up to 288 ps at SS), which the
grade's own tree and layout give. The functional constraints differ in 2
and 3 lines (the title and the clock periods), and the budgets file in 9:
its sources, its reference register and mean arrival, which come from the
grade's bank layout, and its clock period. The ``shift`` constraints are
equal.

Releases 1.0 to 1.3.1
---------------------

Every configuration of the 900 MHz releases passed again with its coverage
and default-draw counts of release 1.3.1's run (``runs/release_6.rst``) and
its layout figures. The hand-off of release 1.3 equals release 1.3.1's run
(``make handoff-equal``): 19 views byte for byte and both GDS files apart
from their stream dates.

Mutants and proofs
------------------

Every report holds the mutant check's counts and no note of a proof that did
not run or did not end, and the kernel log holds no out-of-memory event from
this run. The machine's used memory peaked at 37.7 GB of 47 GB (samples
every 10 s), at 01:40, while a timing run of the grade's first analysis
(``make grade-timing``, four threads) ran beside the run. The survivors are
those of release 1.3.1's run at every configuration, and the grade's equal
those of ``hpt_bank_eco2`` and ``hpt_top_eco2``: bank 6, 11, 14 and 110, top
96.

Run time
--------

The run took 192 minutes for ten configurations, against 147 minutes for
eight in ``release_6``. The top-level runs set the time: each waits for its
partition's run, and the five run one after another under the top lock at
about 30 to 35 minutes each. The layouts take about two minutes a level, so
the grade adds mainly its two sign-off runs. On a machine 1.6 times slower,
as in the trial of release 1.3.1's run that took 237 minutes for eight
configurations, this run would take about five hours, which still fits
in a working session with the hand-offs.

Bench time
----------

The bench list took 37.5 to 59.7 s on the RTL, over sign-off's 40 s at seven
of the ten configurations (41.5 s at ``hpt_bank``, 47.0 s at
``hpt_bank_eco1``, 45.9 s at ``hpt_bank_spares``, 43.7 s at
``hpt_bank_1ghz``, 40.3 s at ``hpt_top_spares``, 51.4 s at ``hpt_top_eco2``
and 59.7 s at ``hpt_top_1ghz``). The figure grows with the load of the runs
beside it. Sign-off notes it and passes, and the bench is frozen for the
grade, so it stays a listed miss (review row V2).

CI
--

``.ci/run`` ran on a clean clone with an empty ``HOME``. On commit
``77decf1``, with the grade's checks at the end of the earlier releases'
chain, it passed in 1,268 s, over the 20 minutes that CI aims at: that
chain waits for the partition lock behind two bank mutant checks (485 and
489 s), and the grade's checks added 197 s to it. With the grade's checks
beside the other parts from the start, on two threads (commit ``a3b4103``),
it passed in 999 s, the grade's checks in 208 s among them. That change
touches only the ``ci`` target, which ``make signoff`` does not use.
