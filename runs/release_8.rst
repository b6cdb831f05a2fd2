Release run 1.4.1
=================

``make signoff-eco3 SIGNOFF_OPTIONS=--release SIGNOFF_TOP_CORES=9`` ran
from a clean checkout of commit ``9dcd611``, with an empty build folder. It
built both levels of release 1.2, the ECO 2 stages, both levels of the 1 GHz
grade and both tops of release 1.4.1, and started the sign-off command with
the release bars on the four configurations that release 1.4.1 ships:
``hpt_bank_eco2``, ``hpt_top_eco3``, ``hpt_bank_1ghz`` and
``hpt_top_1ghz_eco3``.

First pass
----------

The graph of ``9dcd611`` started each top beside the run of its banks, and
the first top failed:

.. code-block:: text

   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hpt_top_eco3 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
           fail hpt_bank: no run of its own has judged this GDS; see 'signoff help levels'
           power_mw: 5.2299, recorded as 193.77 (within 3.88)

Sign-off takes each bank's power from the bank's own run, and the top's
power check ran before ``hpt_bank_eco2`` had reported, so it counted the top
alone (5.23 mW) and the record check caught it. The 1 GHz top did not start,
because its target waits for the first top. Commit ``b26a62b`` lets each top
wait for the run of its banks, in ``make signoff-eco3`` and in ``make
signoff``.

Second pass
-----------

In the same clone and build, after the runs of their banks had ended, both
tops were signed off again with the release bars (``make
signoff-top-eco3-run`` and ``make signoff-top-1ghz-eco3-run``, each with
``SIGNOFF_OPTIONS=--release SIGNOFF_TOP_CORES=9``), and then the project's
scripts ran on both pairs and ``make handoff`` wrote the views of releases
1.3, 1.4 and 1.4.1.

.. code-block:: text

   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=193.77 period_ns=1.111 setup_slack_ns=0.11139 hold_slack_ns=0.008699 ...
   SIGNOFF PASS hpt_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=207.91 period_ns=1 setup_slack_ns=0.084909 hold_slack_ns=0.007307 ...
   SIGNOFF PASS hpt_top_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   eco3-scripts: the project's scripts passed on the 900 MHz pair of release 1.4.1
   eco3-grade-scripts: the project's scripts passed on the 1 GHz pair of release 1.4.1
   eco3-compare: 900mhz: every scan chain keeps the released length and inversion
   eco3-compare: 1ghz: every scan chain keeps the released length and inversion
   handoff: 24 files in build/handoff-1.4.1, written in 43 s
   handoff: 24 files in build/handoff-1.4.1-1ghz, written in 43 s
   handoff-eco3-compare: build/handoff-1.4.1 keeps release 1.3's bank views, LEFs and pin orders byte for byte
   handoff-eco3-compare: against 1.3: 325 arcs changed, the largest by 310.930 ps
   handoff-eco3-compare: build/handoff-1.4.1-1ghz keeps release 1.4's bank views, LEFs and pin orders byte for byte
   handoff-eco3-compare: against 1.4: 325 arcs changed, the largest by 385.850 ps

Both banks' runs had passed in the first pass and were not run again. Each
top's figures equal its recording run of ``eco3_1``, and every ``record``
check passed. From the clean checkout to the end of the hand-offs the run
took 93 minutes, because the second pass (3,317 s) started while the first
pass's run of ``hpt_bank_1ghz`` went on. At most one top-level run (nine
cores) and one partition run (five cores) ran at a time.

The bench list took 40.4 s on the RTL at ``hpt_bank_eco2``, 50.1 s at
``hpt_top_eco3``, 34.5 s at ``hpt_bank_1ghz`` and 35.4 s at
``hpt_top_1ghz_eco3``, so two of the four are over sign-off's 40 s, which
sign-off notes and passes.

``make eco3-scripts eco3-bench eco3-bench-bad eco3-grade-scripts
eco3-compare`` passed: every target check on both pairs, the spare checks
with their faulty cases, flat timing at SS and FF in both modes with every
bank instance within the budgets, the scan shift through all nine chains,
the four-state runs on the RTL and the routed netlists, the patched bench's
runs by hand with its seven faulty patches and release 1.4's RTL, and the
pin order and scan chains of both tops against the released ones.

The hand-offs of 1.4.1 keep every bank view, both LEFs, both pin orders and
the top's constraints of releases 1.3 and 1.4 byte for byte. The top's
Liberty views change on 325 arcs at each corner, the most on the
``evt_lookup`` outputs (up to 311 ps at SS against 1.3 and 386 ps against
1.4, at the largest load of the table), since the top is laid out again.

Not run: ``make signoff`` of all twelve configurations, and a single pass of
``make signoff-eco3`` with the order of ``b26a62b``.

CI
--

``.ci/run`` on a clean clone of commit ``79107b5`` (the graph of
``b26a62b`` and documents), with an empty HOME, passed in 938 s. It ran the
function checks of ``hpt_top_eco3`` in place of ``hpt_top_eco2``'s, the
patched bench's runs by hand with its faulty patches (24 s), and ``make
ci-eco3`` (155 s on two threads) beside the earlier releases' checks.
