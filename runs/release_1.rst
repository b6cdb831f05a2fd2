Release run 1.0
===============

``make signoff`` and then ``make handoff`` ran once from a clean checkout of
commit ``cf30f89``, with an empty build folder. ``make signoff`` took
50 minutes and ``make handoff`` 56 s. The commit differs from that of run
``closure_1`` (``36d88db``) in the testbench, its cases, the documents and
the make targets of the runs by hand, not in the RTL, the constraints or the
flow, and the layouts came out the same.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: the levels drop 2.006% together, within 3.0% and each within its share
   checks: all 7 passed
   flat: PASS at SS func, SS shift, FF func, FF shift
   SCAN PASS
   FOURSTATE PASS (both clk_core phases)
   bench-random, bench-long: every run passed
   signoff: both levels and the project's scripts passed
   handoff:   PASS: the LEF and 3 Liberty views of hpt_bank agree with its DEF
   handoff:   PASS: the LEF and 3 Liberty views of hpt_top agree with its DEF
   handoff:   PASS: build/handoff.staging/hpt_bank.gds holds hpt_bank as its DEF places it
   handoff:   PASS: build/handoff.staging/hpt_top.gds holds hpt_top as its DEF places it
   handoff: 24 files in build/handoff, written in 56 s

Comparison with the README
--------------------------

Every figure of the README's table and of the release notes came out as in
run ``closure_1``: setup +76.2 and +81.7 ps at SS, hold +11.5 and +7.5 ps at
FF, IR drop 0.414% and 1.591% (VDD), 23,896 and 18,095 cells, coverage and
the bank's mutants, and the same flat timing. The figures that differ are
the verdict of the top, whose record check now passes against the renewed
``runs/signoff.csv``, and the top's control mutants, 19 of 20 against 18 of
20, since the bench of this commit catches the lost toggle clear of the
register slave. The README and the release notes were corrected to these.

Not checked
-----------

The same as in run ``closure_1``: sign-off's DRC samples windows of each
die, and the SRAM figures are estimates from typical-only views.
