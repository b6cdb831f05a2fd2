1 GHz grade: first layouts and recording runs
=============================================

Run ``grade_1`` laid out both levels of the 1 GHz grade once, on commit
``88b6f9f``, with ``make grade-layouts``: release 1.3's sources (ECO 1's and
ECO 2's patches), the grade's constraints (``clk_core`` 1.000 ns,
``clk_axil`` 2.000 ns) and release 1.2's floorplan, spare groups and pin
strips, with spare group 29 placed without its flop. Nothing of the flow was
changed for the grade: synthesis takes the period from the constraints, and
the top's layout holds every bank to the partition budgets at 1.0 ns. Both
layouts passed sign-off at the first attempt, so no RTL change was made and
no second attempt was needed. The bank took 55 s from the RTL to its views on
8 threads, and the top 73 s to its GDS.

The sign-off runs that recorded the grade's figures (``signoff run
signoff/hpt_bank_1ghz.toml --record``, then the same for the top, on commit
``19164b3`` with the layouts of ``88b6f9f``) gave SIGNOFF PASS at both
levels:

.. code-block:: text

   figures: ... power_mw=25.272 period_ns=1 setup_slack_ns=0.033428 hold_slack_ns=0.011798 ...
   SIGNOFF PASS hpt_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=208.2 period_ns=1 setup_slack_ns=0.057437 hold_slack_ns=0.007262 ...
   SIGNOFF PASS hpt_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Why it closed without a change
------------------------------

Run ``grade_timing_1`` timed release 1.3's layouts at the grade's periods:
the bank's worst setup path falls from +61.7 to -49.3 ps and the top's from
+70.3 to -40.7 ps, so the grade needs about 50 ps at each level. Release
1.3's layout keeps release 1.2's netlist, which synthesis had mapped for
1.111 ns and which traded the time it did not need for area. Given the
1.0 ns period, synthesis maps the same RTL for speed on the paths that need
it: the grade's bank netlist has 24,288 cells, 836 of them LVT and 804 SLVT,
against release 1.2's 24,202 cells with 570 LVT and 527 SLVT, for the same
area. The repair after the tree and at global route then closed the rest,
with SLVT at 2.1% of the bank's cells and 6.3% of the top's. The paths that limit release 1.3 at 1 GHz (``runs/grade_timing_1.rst``)
were all closed this way.

Figures by stage
----------------

The flow's own figures, setup at SS and hold at FF, in ps.

=================  =========  =========  =========  =========
Stage              Bank WNS   Bank hold  Top WNS    Top hold
=================  =========  =========  =========  =========
Placement          +42.4      +43.5      +40.1      +23.8
Tree and repair    +40.5      +10.0      -11.3      +10.0
Global route       +20.7      +11.9      +34.8      +8.1
Final              +28.0      +12.5      +46.2      +6.4
Sign-off           +33.4      +11.8      +57.4      +7.3
=================  =========  =========  =========  =========

Global route left 2 overflowing gcell edges in the bank and 18 at the top
(14 in release 1.2), and detailed routing ended clean at both levels.

The grade beside release 1.3
----------------------------

Release 1.3's figures are those of run ``release_6``.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Bank, 1.3       Bank, grade     Top, 1.3        Top, grade
==========================================  ==============  ==============  ==============  ==============
Period of ``clk_core``                      1.111 ns        1.000 ns        1.111 ns        1.000 ns
Setup slack at SS                           +61.7 ps        +33.4 ps        +70.3 ps        +57.4 ps
Hold slack at FF                            +9.9 ps         +11.8 ps        +7.1 ps         +7.3 ps
Flat timing, SS setup and FF hold           +55.7, +5.6 ps  +33.2, +7.3 ps
Earliest bank input at FF (budget 30 ps)    39.3 ps         40.2 ps
SLVT share of cells                         1.2%            2.1%            5.3%            6.3%
Port register skew (limit 30 ps)            4.9 ps          3.0 ps          10.0 ps         11.7 ps
Mean clock latency, SS                      186.8 ps        191.3 ps        365.9 ps        370.4 ps
Power on the workload run                   23.57 mW        25.27 mW        193.7 mW        208.2 mW
Static IR drop of VDD                       0.695%          0.849%          1.604%          1.720%
Cells after synthesis                       24,202          24,288          18,095          18,195
Cell area at sign-off                       4,059 um2       4,029 um2       3,624 um2       3,718 um2
Utilization (specification's definition)    52.2%           52.2%
Spare groups, farthest logic cell           32, 21.7 um     32, 21.7 um     24, 34.6 um     24, 34.1 um
==========================================  ==============  ==============  ==============  ==============

Release 1.3's cell counts after synthesis are those of release 1.2's
netlist, which its layout keeps.

The drops add to 2.569% (``make check-ir``), within the 3% of the
requirements and each within its level's share. Power rises by 7.2% in each
bank and 7.5% at the top, less than the 11% of the clock, since the
workload's activity per cycle is the same and leakage does not scale with
the clock.

What integration sees
---------------------

``make grade-compare`` compared the grade with release 1.3:

.. code-block:: text

   grade-compare: the bank's LEF equals release 1.3's
   grade-compare: the pin order of both levels equals release 1.3's
   grade-compare: every scan chain keeps release 1.3's length and inversion
   grade-compare: constraints/hpt_bank_1ghz.func.sdc differs from constraints/hpt_bank.func.sdc in its clock periods alone
   grade-compare: constraints/hpt_top_1ghz.func.sdc differs from constraints/hpt_top.func.sdc in its clock periods alone
   compare: 259 arcs changed, the largest by 135.020 ps

Every chain keeps its length (5,392 or 5,393 flops in chains 0 to 7, 145 in
chain 8, four bank chains of 1,204) and its inversion. Without its flop,
group 29 leaves the place of ``DROPS``'s held flag to the register that the
grade synthesizes from the RTL, which joins a chain like any other flop.
The bank's Liberty views change on 259 arcs at each corner: the outputs'
clock-to-output delays (up to 45 ps on ``rsp_data``), the scan output of
chain 3 (135 ps at SS, whose last flop stands elsewhere), the inputs' setup
and hold constraints (a few ps) and the minimum period. Their magnitudes are
in ``build/checks/1ghz/compare/liberty_against_1.3.rpt``.

The project's scripts
---------------------

``make grade-scripts grade-equiv`` passed on the pair in 152 s: every target
check (``make checks``), the spare check with 31 spare flops in the bank and
its faulty cases, flat timing at SS and FF in both modes with every bank
instance within the budgets, the scan shift through all nine chains, the
four-state runs on the routed netlists, the comparison above and its faulty
case, and the equivalence proof of the routed bank against release 1.3's
sources.

The bench list took 42.3 s on the RTL at ``hpt_bank_1ghz`` and 42.1 s at
``hpt_top_1ghz`` in these runs, over sign-off's 40 s, as at release 1.3.1.
Sign-off notes it and passes. The default mutant draws caught 27 of 30 and
19 of 20 in the bank and 30 of 30 and 19 of 20 at the top, as on release
1.3's configurations, whose sources are the same.
