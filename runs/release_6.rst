Release run 1.3.1
=================

``make signoff SIGNOFF_OPTIONS=--release``, then ``make handoff`` for
releases 1.3 and 1.2 and ``make handoff-compare``, ran once from a clean
checkout of commit ``016b55e``, with an empty build folder. ``make signoff``
built both levels of release 1.0, the ECO 1 stages of the bank and the top,
both levels of release 1.2 and the ECO 2 stages of both levels, ran the
sign-off command with the release bars on all eight configurations and the
project's scripts on the four pairs, in 147 minutes (8,822 s). At most one
top-level run (seven cores) and one partition run (five cores) ran at a
time. The hand-offs of releases 1.3 and 1.2 took 47 and 46 s.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   eco1-bench-bad: the limit run failed on every faulty counter, as it must
   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
   spares-scripts: the project's scripts passed on the pair of release 1.2
   SIGNOFF PASS hpt_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   eco2-views-compare: the bank's LEF equals release 1.2's
   eco2-bench-bad: every faulty patch and release 1.2 failed with the expected first error
   equiv: PASS   (make eco1-equiv, make spares-equiv and make eco2-equiv)
   eco2-scripts: the project's scripts passed on the pair of release 1.3
   signoff: no part failed; each configuration's verdict is the last line of its run
   release: make signoff rc=0 after 8822 s
   handoff: 24 files in build/handoff, written in 47 s
   handoff: 24 files in build/handoff-1.2, written in 46 s
   handoff-compare: hpt_bank.lef of release 1.3 equals release 1.2's
   handoff-compare: hpt_top.lef of release 1.3 equals release 1.2's
   handoff-compare: hpt_bank.pins of release 1.3 equals release 1.2's
   handoff-compare: hpt_top.pins of release 1.3 equals release 1.2's

The project's scripts on the base pair (``checks``, ``flat-timing``,
``scan-sim``, ``fourstate``, ``fourstate-netlist``, ``bench-random`` and
``bench-long``) passed as well. ``bench-long`` includes ``writes_carry``.

Mutants and proofs
------------------

Every report holds the mutant check's counts and no note of a proof that did
not run or did not end. The kernel log holds no out-of-memory event from
this run. The machine's used memory peaked at 32.4 GB of 47 GB (samples
every 10 s), at 16:12, when the two provers of ``hpt_top``'s mutant check
held 8.6 and 8.1 GB.

==================  ===========  ===========  ===============================================
Configuration       All          Control      Survivors, after sign-off's proof
==================  ===========  ===========  ===============================================
hpt_bank            27 of 30     19 of 20     6, 11, 14 (all), 111 (control)
hpt_bank_eco1       27 of 30     19 of 20     6, 11, 14 (all), 110 (control)
hpt_bank_spares     27 of 30     19 of 20     6, 11, 14 (all), 110 (control)
hpt_bank_eco2       27 of 30     19 of 20     6, 11, 14 (all), 110 (control)
hpt_top             30 of 30     19 of 20     96 (control)
hpt_top_eco1        30 of 30     19 of 20     96 (control)
hpt_top_spares      30 of 30     19 of 20     96 (control)
hpt_top_eco2        30 of 30     19 of 20     96 (control)
==================  ===========  ===========  ===============================================

Sign-off's proof ran on every survivor and proved none of them equivalent,
so each stays a survivor. Every row of ``mutants.csv`` that is not caught, at every configuration,
equals that of release 1.3's run:

- Bank 6: bit 15 of the low half of ``DROPS`` held in the carry, which only
  the run by hand ``drops_carry`` reaches.
- Bank 11: the bin register file's write clock inverted, which changes only
  the order of a bin read and an increment, an order that the interface
  leaves free.
- Bank 14: the reset value of an empty list entry's way, which is never
  read.
- Bank 110 and 111 (the same mutant in the sources before and after ECO 1):
  ``rsp_valid`` stuck at 1, which the top reads only in the cycle at which
  it expects a reply.
- Top 96: the curve accumulator's carry condition, which only the run by
  hand ``curve_carry`` reaches.

The proof proved the bank's control mutants 92 and 103 equivalent (the
registered core reset stuck at 0 in the clear of a queue entry and of a tree
count), and the top's control mutant 91, the clock-gate enable of a
counter-tree group held high, whose verdict had flipped between releases 1.0
and 1.2. The bank's mutant 7 was set aside by sign-off's rule and drawn
again.

Coverage and bench time
-----------------------

Line and branch coverage equals release 1.3's at every configuration:

==================  ===================  ===================
Configuration       Release 1.3          Release 1.3.1
==================  ===================  ===================
hpt_bank            100%, 99.05%         100%, 99.05%
hpt_bank_eco1       99.56%, 98.59%       99.56%, 98.59%
hpt_bank_spares     99.56%, 98.59%       99.56%, 98.59%
hpt_bank_eco2       99.57%, 98.62%       99.57%, 98.62%
hpt_top             99.92%, 99.34%       99.92%, 99.34%
hpt_top_eco1        99.68%, 99.13%       99.68%, 99.13%
hpt_top_spares      99.68%, 99.13%       99.68%, 99.13%
hpt_top_eco2        99.68%, 99.14%       99.68%, 99.14%
==================  ===================  ===================

The bench list's twelve runs on the RTL took longer together than
sign-off's 40 s at two configurations. Sign-off printed the note "the runs
took 42 s in all; over 40 s makes gatesim and mutants slow" for
``hpt_bank_eco2`` and "50 s" for ``hpt_top_eco1``. The check passes with the
note, but the bench list misses the bar that this release set for it.

==================  =====================  =====================  =====================
Configuration       RTL list, release 1.3  RTL list, 1.3.1        Netlist runs, 1.3.1
==================  =====================  =====================  =====================
hpt_bank            22.7 s                 37.8 s                 1,104 s
hpt_bank_eco1       22.9 s                 35.9 s                 1,062 s
hpt_bank_spares     26.7 s                 37.0 s                 1,096 s
hpt_bank_eco2       24.9 s                 **42.3 s**             1,112 s
hpt_top             21.2 s                 36.7 s                 800 s
hpt_top_eco1        28.9 s                 **50.2 s**             758 s
hpt_top_spares      26.9 s                 35.1 s                 710 s
hpt_top_eco2        25.9 s                 36.9 s                 735 s
==================  =====================  =====================  =====================

The RTL figures are sign-off's ``rtl_simulation_s``, the sum of the runs'
wall times, and the netlist figures the duration of its ``gatesim`` check
(twelve runs from four starts on the synthesized and the routed netlist),
both in the release runs under their load. After this run, alone on the
machine, sign-off's bench check gave 38.5 s for ``hpt_top_eco1`` at seven
cores and 49.9 s for ``hpt_bank_eco2`` at five, with the same note. The
runs of ``hpt_bank_eco2`` one after the other from sign-off's build took
42.3 s, the longest being ``hot_expire`` (7.9 s), ``wrap`` (6.9 s) and
``scale`` (6.4 s) in the parallel run. The project's own list script gave
35.0 s on the sources of 1.0 and 35.8 s on those of 1.3, one run after the
other. The 27.6 to 28.6 s of ``runs/bench_1.rst`` came from the same script
earlier on the same day. The cause of the difference was not found. Only
sign-off's figure counts against the bar.

Hand-off against release 1.3
----------------------------

``make handoff-equal`` (``scripts/compare_handoff.py``) compared every view
of this run's ``build/handoff`` with the hand-off of release 1.3's run
(``runs/release_5.rst``), kept on this machine, and the same for
``build/handoff-1.2``. All 21 views of each are equal. Nineteen are equal
byte for byte. The two GDS files are equal once the stream's dates are
cleared, since the GDS writer stamps the time of each run.

.. code-block:: text

   compare_handoff: hpt_bank.gds is equal without its stream dates
   compare_handoff: hpt_bank.lef is equal byte for byte
   compare_handoff: hpt_bank_SS.lib is equal byte for byte
   compare_handoff: hpt_top.gds is equal without its stream dates
   compare_handoff: hpt_top.SS_TT_FF.spef is equal byte for byte
   compare_handoff: PASS, 21 views equal

The same script on the hand-offs of 1.2 and 1.3 of this run failed, as it
must: 13 of 21 views differ (both GDS, SPEF, netlists and Liberty views, and
the bank's budgets), and the LEFs, pin orders and mode SDC files are equal.

The SHA-256 sums of release 1.3.1's hand-off (``build/handoff/SHA256SUMS``)
equal those of release 1.3 except for the two GDS files and the README:

.. code-block:: text

   981c2d62e9c95240368b8e0b791c4eed17c9cb696b98233f64999bbab61d3c4e  hpt_bank.lef
   3c7f36c99389ddc9540484721cd4ae9fca3f9e3b1814a500a1fe877b1b05aef2  hpt_bank_SS.lib
   14534b6e371a990c159a2a5953b1931c97837ca7c0302769dfc6b922d4ded779  hpt_bank_FF.lib
   37404476b99bfd08b2dffaf09480816603c01755d92e220f29db93fefa345bc5  hpt_bank.v
   195f6bad051fdf56829da8eacf7bd6f38889eca5b3bba66f52ecdfeb18be22b3  hpt_bank.SS_TT_FF.spef
   12aec77be98f65cad9538918a2b94a7d7665102202416ce24c3444aa9236607c  hpt_top.lef
   a5866641814d4acacd0217561b97a652c982f1546b25e178a72ac112916f2c28  hpt_top_SS.lib
   2928215b878dd9ff9d45435bf3f48a18822217fb4daca08174748bfc79a416fb  hpt_top_FF.lib
   451ef887f4030d2f80f1fb074b72df36abc7000e1af0422a45d8a80762661180  hpt_top.v
   cb6b138d999a4df991c91073e57555b82c3e9934a1cf953694e0396078fb4989  hpt_top.SS_TT_FF.spef

Figures
-------

Every figure of every configuration's report equals that of release 1.3's
run except ``rtl_simulation_s``. Sign-off's record check compared each
figure with ``runs/signoff.csv`` and passed, power included (23.57 mW for
``hpt_bank_eco2`` and 193.70 mW for ``hpt_top_eco2`` on the unchanged
workload run), so the recorded power and the IR analysis stand.

=================================  ===================  ===================
Figure                             ``hpt_bank_eco2``    ``hpt_top_eco2``
=================================  ===================  ===================
Setup slack at SS                  +61.7 ps             +70.3 ps
Hold slack at FF                   +9.9 ps              +7.1 ps
Static IR drop, VDD                0.695%               1.604%
Cell area (sign-off)               4,059.0 um²          3,624.1 um²
Wire length                        148,054 um           328,541 um
Nets routed again by ECO 2         46                   11
=================================  ===================  ===================

The scripts on the pair of release 1.3 gave flat timing of +55.7 ps of
setup at SS and +5.6 ps of hold at FF, 2.299% of drop for both levels
together, a utilization of 52.2% by the specification's definition (53.0%
with the spares) and 21 and 4 spare cells used, as in release 1.3's run.

Not run
-------

The draws other than the default one do not run in ``make signoff``. Their
figures are those of ``runs/bench_1.rst``, on the same bench (commit
``7702eb7``), and the held-out draws were not run again.
