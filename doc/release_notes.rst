Hot-page tracker release notes
==============================

Release 1.4.1
-------------

Release 1.4.1 mends the top's register slave at a register reset, at both
grades (*Hot-page tracker specification*, section Release 1.4.1).
``axil_bvalid`` and ``axil_rvalid`` are low after every edge at which
``rst_axil_n`` is sampled low, so a response that falls due at the first
edge of a register reset is no longer given. A resample marker that a
register reset leaves in the bank queues applies the ``SCALE`` written with
it in every bank, where a bank with a backlog used to apply the reset value.
After such a reset the write channel stays not ready until the ``EPOCH``
write's response time n + 52, and the least spacing of two markers at a bank
is 54 edges. The interface states both rules (sections Clocks and resets,
Epoch markers, Register transfers and Partition ports).

The change is in the top alone. It stands as the patches of ``eco/eco3`` on
release 1.3's sources, and the top of each grade is laid out again from
them on release 1.2's floorplan: ``hpt_top_eco3`` at 900 MHz with the banks
of ``hpt_bank_eco2``, and ``hpt_top_1ghz_eco3`` at 1 GHz with those of
``hpt_bank_1ghz``. The banks, their views and the top's LEF, pins, pin
order, outline, scan chains and constraints are those of releases 1.3.1 and
1.4. The layouts and recording runs are in ``runs/eco3_1.rst``.

The release run of 1.4.1 (``runs/release_8.rst``) ran ``make signoff-eco3``
with the release bars on a clean checkout of commit ``9dcd611``. Its first
pass started each top beside the run of its banks, and the 900 MHz top then
counted its power without the banks and failed. Both tops were signed off
again in the same build after their banks' runs, and then all four
configurations that the release ships had SIGNOFF PASS: ``hpt_bank_eco2``,
``hpt_top_eco3``, ``hpt_bank_1ghz`` and ``hpt_top_1ghz_eco3``. Every figure
equals its recording run. The project's scripts passed on both pairs, and
``make handoff`` wrote the views of releases 1.3, 1.4 and 1.4.1.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.4.1`` writes the 900 MHz grade into
``build/handoff-1.4.1`` and ``HANDOFF_RELEASE=1.4.1-1ghz`` the 1 GHz grade
into ``build/handoff-1.4.1-1ghz``. Against releases 1.3 and 1.4, only the
top's Liberty views, GDS, netlist and parasitics change (``make
handoff-eco3-compare``). Every view of the bank, both LEFs, both pin orders
and the top's constraints are equal byte for byte.

Figures
~~~~~~~

Figures of the recording runs of ``eco3_1``, which the release run of
1.4.1 must meet within sign-off's record bars, beside the tops of releases
1.3.1 (``release_6``) and 1.4 (``release_7``). The banks' figures are those
of releases 1.3.1 and 1.4.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Top, 1.3.1      Top, 1.4.1      Top, 1.4        Top, 1.4.1
                                            900 MHz         900 MHz         1 GHz           1 GHz
==========================================  ==============  ==============  ==============  ==============
Setup slack at SS                           +70.3 ps        +111.4 ps       +57.4 ps        +84.9 ps
Hold slack at FF                            +7.1 ps         +8.7 ps         +7.3 ps         +7.3 ps
Flat timing, SS setup and FF hold           +55.7, +5.6 ps  +55.8, +8.7 ps  +33.2, +7.3 ps  +33.2, +7.3 ps
SLVT share of cells                         5.3%            5.0%            6.3%            6.4%
Power on the workload run, whole block      193.7 mW        193.8 mW        208.2 mW        207.9 mW
Static IR drop of VDD (limit 2%)            1.604%          1.604%          1.720%          1.720%
Mutants caught, default draw                30 of 30,       30 of 30,       30 of 30,       30 of 30,
                                            19 of 20        19 of 20        19 of 20        19 of 20
Line and branch coverage                    99.68%, 99.14%  99.69%, 99.15%  99.68%, 99.14%  99.69%, 99.15%
==========================================  ==============  ==============  ==============  ==============

Known limits
~~~~~~~~~~~~

- The bench list takes more than sign-off's 40 s on the RTL at two of the
  four configurations in the release run (50.1 s at ``hpt_top_eco3`` and
  40.4 s at ``hpt_bank_eco2``), as in earlier releases.
- The weakness of the partition budgets found at release 1.4 stays: the top
  side of the banks' response outputs takes longer than the budgets plan, at
  both grades (*Hot-page tracker specification*, section Release 1.4).
- The hold of the write channel after a register reset also applies to an
  ``EPOCH`` write of 0, which places no marker. No bench case exercises it.
- The reference model places a marker for an ``EPOCH`` write whose register
  reset is first sampled at its handshake edge, which the design does not
  send. No read of the bench observes that marker.
- ``make signoff``, which signs off all twelve configurations, was not run
  for this release. Its release run signed off the four configurations that
  it ships with ``make signoff-eco3``, and its first pass failed on the order
  of the runs (above).
- The stage of each new top names the released bank's build folder, so its
  first stage also runs the bank section's unused floorplan to route stages
  there and ECO 2's metal stage again. The result does not change, as the
  banks' figures in the release run show, but it adds a few minutes.


Release 1.4
-----------

Release 1.4 adds a 1 GHz grade of both levels (*Hot-page tracker
specification*, section Release 1.4). The grade has the function of release
1.3, cycle for cycle at every port, and its pins, pin order, outline, layers
and scan chains, at ``clk_core`` 1.000 ns and ``clk_axil`` 2.000 ns. Its
sources are release 1.3's and its testbench is release 1.3.1's, both
unchanged. The 900 MHz grade stays as released in 1.3.1.

The release run of 1.4 ran on commit ``d782218`` with the release bars and
is recorded in ``runs/release_7.rst``. It gave SIGNOFF PASS at all ten
configurations in 192 minutes, and the project's scripts passed on all five
pairs. The hand-off of release 1.3 that it wrote equals release 1.3.1's.

Both levels were laid out again from a synthesis at the grade's period, on
release 1.2's floorplan with its spare groups and pin strips, and met every
target at the first attempt (``runs/grade_1.rst``). No RTL change was
needed. Spare group 29 of the bank is placed without its flop, because
``DROPS``'s held flag, which release 1.3 placed there, is a register of the
grade's RTL.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.4`` writes the grade's views into
``build/handoff-1.4``. Against release 1.3's views:

- The timing views (Liberty at SS, TT and FF) of both levels, which the
  grade's layouts and periods give.
- The functional constraints of both levels, which hold the grade's clock
  periods under release 1.3's file names, and the budgets file, whose clock
  period is 1.000 ns.
- The GDS, routed netlists and parasitics, since both levels are laid out
  again.
- Power and IR drop, in the table below.

The LEFs and pin orders of both levels are equal byte for byte to release
1.3's, and so are the scan chains' lengths and inversions. The partition
budgets, the latencies and the function do not change.

Figures
~~~~~~~

Figures of the release run of 1.4 (``release_7``), which equal the
recording runs of ``grade_1``, beside release 1.3.1's release run
(``release_6``).

==========================================  ==============  ==============  ==============  ==============
Figure                                      Bank, 1.3.1     Bank, 1.4       Top, 1.3.1      Top, 1.4
==========================================  ==============  ==============  ==============  ==============
``clk_core`` period                         1.111 ns        1.000 ns        1.111 ns        1.000 ns
Setup slack at SS (goal of 1.4: 10 ps)      +61.7 ps        +33.4 ps        +70.3 ps        +57.4 ps
Hold slack at FF                            +9.9 ps         +11.8 ps        +7.1 ps         +7.3 ps
Flat timing, SS setup and FF hold           +55.7, +5.6 ps  +33.2, +7.3 ps
SLVT share of cells                         1.2%            2.1%            5.3%            6.3%
Power on the workload run                   23.57 mW        25.27 mW        193.7 mW        208.2 mW
Static IR drop of VDD (limit 1% and 2%)     0.695%          0.849%          1.604%          1.720%
Mutants caught, default draw                27 of 30,       27 of 30,       30 of 30,       30 of 30,
                                            19 of 20        19 of 20        19 of 20        19 of 20
Line and branch coverage                    99.57%, 98.62%  99.57%, 98.62%  99.68%, 99.14%  99.68%, 99.14%
Bench list on the RTL (sign-off)            42.3 s          43.7 s          36.9 s          59.7 s
==========================================  ==============  ==============  ==============  ==============

Known limits
~~~~~~~~~~~~

- The bench list takes more than sign-off's 40 s on the RTL at both grade
  configurations (43.7 s and 59.7 s in the release run), and at five of the
  eight 900 MHz configurations, as at release 1.3.1. The bench is frozen for
  the grade, so the miss stays listed.
- The top side of the banks' response outputs is slower than the partition
  budgets plan (695 ps measured against 294 ps), at both grades. Every
  instance meets timing because the banks answer early, but a bank change
  that used the whole output budget would fail the top (*Hot-page tracker
  specification*, section Release 1.4).
- Held-out draw 12 of release 1.3.1 stays under the bar at both levels, on
  the same sources and bench.
- Timing through the SRAMs rests on their typical-only views, and their
  power on the requirements' estimates, so those figures are estimates.


Release 1.3.1
-------------

Release 1.3.1 holds the design, layouts and views of release 1.3 and a
stronger testbench (*Hot-page tracker test plan*, section Release 1.3.1).
The RTL, the ECO patches of the RTL and every layout are those of release
1.3, and nothing changes for software or for integration. The draws of
sign-off's mutants and the checks that answer them are recorded in
``runs/bench_1.rst``.

The release run of 1.3.1 ran on commit ``016b55e`` with the release bars and
is recorded in ``runs/release_6.rst``. It gave SIGNOFF PASS at all eight
configurations, and the project's scripts passed on all four pairs. Every
survivor of the mutant checks went through sign-off's proof. ``make
handoff`` wrote views equal to release 1.3's: 19 files byte for byte and the
two GDS files apart from their stream dates (``make handoff-equal``). The
hand-off of release 1.3 therefore serves 1.3.1 unchanged.

What changed in verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The runs ``stream`` and ``hot_expire`` follow two banks' hot lists
  exactly through the pushes, and ``push_stall`` checks the merge's order by
  h, rising scores during a stream, a forgotten push record and a core reset
  at a waiting offer.
- ``wrap`` wraps every slot of every bank, orders the victims of every set
  in all 24 ways and reads every tag bit of every way back from the page
  table. ``scale`` resamples after a full window and on an access, and uses
  one-bit ``SCALE`` values whose distances fall on bin edges.
- ``reset_axil`` drives random address and data outside valid cycles, covers
  every decoded address bit and holds every kind of response, and
  ``reset_core`` checks the active settings after a core reset.
- The run by hand ``writes_carry`` takes ``ACCESSES`` and ``WRITES`` across
  2^20 (``make bench-long``).
- The ECO 1 and ECO 2 bench and model patches were written again over the
  new bench by ``make eco-rebase``. Each still fails with its named error on
  its faulty patches and on the release before its change.
- ``make signoff`` and CI run at most one top-level and one partition
  sign-off with mutants at a time, so that the mutant proofs fit in memory.

Release run
~~~~~~~~~~~

Figures of the release run (``runs/release_6.rst``, commit ``016b55e``).
Every figure of the layouts equals release 1.3's.

==========================================  ====================  ====================
Figure                                      ``hpt_bank_eco2``     ``hpt_top_eco2``
==========================================  ====================  ====================
Verdict with the release bars               SIGNOFF PASS          SIGNOFF PASS
Mutants caught, default draw                27 of 30, 19 of 20    30 of 30, 19 of 20
Line and branch coverage                    99.57%, 98.62%        99.68%, 99.14%
Bench list on the RTL (sign-off)            42.3 s                36.9 s
Netlist runs (sign-off's gatesim)           1,112 s               735 s
Setup slack at SS, hold slack at FF         +61.7 ps, +9.9 ps     +70.3 ps, +7.1 ps
Power on the workload run (TT)              23.57 mW              193.70 mW
==========================================  ====================  ====================

``hpt_bank``, ``hpt_bank_eco1``, ``hpt_bank_spares``, ``hpt_top``,
``hpt_top_eco1`` and ``hpt_top_spares`` also passed, with the coverage of
release 1.3 and the same default-draw counts. ``make signoff`` took 147
minutes.

Mutant draws
~~~~~~~~~~~~

Caught of 30 over all modules and of 20 in control logic, on release 1.3's
sources (``hpt_bank_eco2``, ``hpt_top_eco2``). The bars are 26 and 14.

=========  ==============  ==============  ==============  ==============
Draw       Bank, 1.3       Bank, 1.3.1     Top, 1.3        Top, 1.3.1
=========  ==============  ==============  ==============  ==============
default    27, 19          27, 19          30, 19          30, 19
7          22, 15          27, 18          24, 15          29, 17
1          26, 18          28, 20          23, 18          27, 19
2          29, 20          29, 20          27, 15          29, 16
3          28, 17          30, 19          25, 18          26, 19
11         held out        28, 16          held out        29, 17
12         held out        24, 19          held out        24, 19
=========  ==============  ==============  ==============  ==============

Known limits
~~~~~~~~~~~~

- The held-out draw 12 catches 24 of 30 over all modules at both levels,
  under the bar of 26. Its survivors and their causes are listed in
  ``runs/bench_1.rst``. Every other draw meets both bars.
- Mutants of long counters survive the list (the carries of ``DROPS`` and
  ``WRITES`` near 2^20, bin counts from 2^26, ``READ_HI`` from 2^32, the
  curve sum from 2^25). Runs by hand kill those of ``DROPS`` in bank 0, of
  ``WRITES`` and of the curve sum.
- Mutants that change only an order that the interface leaves free, or
  logic whose effect no port shows, survive with their reasons listed in
  ``runs/bench_1.rst``.
- The twelve runs of the bench list take longer than sign-off's 40 s
  together on the RTL at two configurations: 42.3 s at ``hpt_bank_eco2``
  and 50.2 s at ``hpt_top_eco1`` in the release run, and 49.9 s for
  ``hpt_bank_eco2`` alone on the machine, against 21 to 29 s with release
  1.3's bench. Sign-off notes that this slows its netlist and mutant runs.
  The check itself passes.

Release 1.3
-----------

Release 1.3 makes two changes that software can see, in metal alone on the
routed layouts of release 1.2 (*Hot-page tracker specification*, section
Release 1.3). Its sources are those of release 1.2 with ECO 2's patches.
The release run of 1.3 ran on commit ``e2fea4c`` and is recorded in
``runs/release_5.rst``, and the ECO itself in ``runs/eco2_1.rst``.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``DROPS`` (``COUNTER[b][4]``) counts the dropped accesses of the current
  epoch. A close marker freezes it and an open or resample marker clears it,
  at the edge at which the marker arrives at the bank's queue, with the
  marker ahead of every access of its own cycle (*Hot-page tracker
  interface*, section Counters). Over an epoch, ``ACCESSES`` plus ``DROPS``
  of a bank equals its sampled accesses between the two markers. It still
  holds at 2^40 - 1, and an open or resample clears the held value. In
  releases 1.0 to 1.2 only a core reset cleared it.
- Reads of ``COUNTER[b][5]`` to ``COUNTER[b][7]`` end with SLVERR and zero
  data after edge n + 2, send no command to the banks and leave ``READ_HI``
  unchanged. In releases 1.0 to 1.2 they read as zero with OKAY after
  n + 16 and set ``READ_HI`` to zero.

What changed for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No cell is added, removed, moved or resized at either level, fill
  included. Sign-off's frozen check holds the base layers, placement, clock
  tree, pins, pin order and outline of each level to 1.2's routed layout.
- The LEFs of both levels equal release 1.2's byte for byte, and so do the
  pin orders.
- The metal and via layers from V1 to M6 change in the bank, and from V1 to
  M5 in the top's own wiring (46 and 11 nets routed again). The top's GDS,
  which holds the banks, changes on V1 to M6. M1 and the base layers do not
  change.
- The GDS, netlists, parasitics and timing views of both levels are new. The
  bank's Liberty views differ from 1.2's by up to 5 ps on the output arcs of
  ``list_valid`` and ``list_key``, under 1.3 ps elsewhere, and 11.5 ps on the
  minimum period, which follows the bank's worst path.
- The scan chains keep the order and lengths of release 1.2. The held flag
  of ``DROPS`` is a spare flop in its place on its chain.
- 21 spare cells of each bank (groups 27, 28, 29 and 31) and 4 of the top
  (group 17) are used. The others stay tied and free.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes the views of release 1.3 into ``build/handoff``, and
``make handoff HANDOFF_RELEASE=1.2``, ``1.1`` or ``1.0`` those of the earlier
releases into ``build/handoff-1.2``, ``build/handoff-1.1`` or
``build/handoff-1.0``. The files are those of release 1.0.

Results
~~~~~~~

Figures of the release run (``runs/release_5.rst``, commit ``e2fea4c``),
beside release 1.2 in ``runs/eco2_1.rst``.

=================================  ====================  ====================
Figure                             ``hpt_bank_eco2``     ``hpt_top_eco2``
=================================  ====================  ====================
Sign-off verdict                   SIGNOFF PASS          SIGNOFF PASS
Setup slack at SS                  +61.7 ps              +70.3 ps
Hold slack at FF                   +9.9 ps               +7.1 ps
Static IR drop, worst rail         0.695%                1.604%
Cells added, removed, moved        0                     0
Nets routed again                  46 of 27,520          11 of 24,125
Spare cells used                   21 of 480             4 of 354
Wire length                        148,054 um            328,541 um
Line and branch coverage           99.57%, 98.62%        99.68%, 99.14%
Mutants caught, all and control    27 of 30, 19 of 20    30 of 30, 19 of 20
=================================  ====================  ====================

Flat timing across both levels gives +55.7 ps of setup at SS and +5.6 ps of
hold at FF, with every bank instance within the partition budgets (earliest
bank input 39.3 ps), and the two levels drop 2.30% together (VDD).

Known limits
~~~~~~~~~~~~

- The held-out draw 12 catches 24 of 30 over all modules at both levels,
  under the bar of 26. Its survivors and their causes are listed in
  ``runs/bench_1.rst``. Every other draw meets both bars.
- The bank's setup slack falls from +67.6 ps to +61.7 ps at SS: the counter's
  longest paths carry the taps of the marked cycle's drop terms.
- ``DROPS`` follows a marker several cycles before ``ACCESSES`` does when a
  backlog delays the marker's issue. A read during an ``EPOCH`` write may see
  the two on different sides of the marker. Reads after the write's response
  are exact.
- The flat hold slack at FF falls from +6.5 ps to +5.6 ps, with the bank's
  output arcs that moved by up to 5 ps. The top's own hold slack stays
  +7.1 ps.
- Every limit of release 1.2 below holds for release 1.3 too.

Release 1.2
-----------

Release 1.2 is a new base of both levels for changes that come late in a
chip's schedule. Its function, ports, pins, pin order and outline are those
of release 1.1, and its sources are the released RTL with ECO 1's patch
(*Hot-page tracker specification*, section Release 1.2). Both levels are
laid out again from the floorplan of release 1.1 with groups of spare cells
and with routing blockages in the strips along their pin edges.
The release run of 1.2 ran on commit ``e45140b`` and is recorded in
``runs/release_4.rst``, and the layouts themselves in ``runs/spares_1.rst``.

What changed for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The LEF pins, pin order and outline of both levels are those of release
  1.1, and sign-off's frozen check holds each level's to 1.1's routed
  layout.
- The GDS, netlists, parasitics and timing views of both levels are new.
- The 1 um strips along the pin edges (the bank's north edge, the top's
  north and south edges) hold no wire of the level's own logic. M4 and M6
  are obstructed across each strip, and M5 everywhere but a 0.168 um gap at
  each pin, so you reach a pin on M5 along its own track (*Integrating the
  hot-page tracker*, section Pins and keep-outs). A later change inside
  either level leaves these shapes as they are.
- The scan chains are longer and keep their inversion: each bank chain has
  1,204 flops (1,196 in 1.1), top chains 0 and 4 have 5,392 and chains 1
  to 3 and 5 to 7 have 5,393 (5,358 and 5,359), and chain 8 has 145
  (143).
- Each bank holds 32 spare groups and the top 24, named ``spare_NN_KIND``,
  fixed in place, with every input tied low. A functional change can use
  them in metal alone.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes the views of release 1.2 into ``build/handoff``, and
``make handoff HANDOFF_RELEASE=1.1`` or ``1.0`` those of the earlier
releases into ``build/handoff-1.1`` or ``build/handoff-1.0``. The files are
those of release 1.0.

Results
~~~~~~~

Figures of the release run (``runs/release_4.rst``, commit ``e45140b``), beside
release 1.1 in ``runs/spares_1.rst``.

=================================  ====================  ====================
Figure                             ``hpt_bank_spares``   ``hpt_top_spares``
=================================  ====================  ====================
Sign-off verdict                   SIGNOFF PASS          SIGNOFF PASS
Setup slack at SS                  +67.6 ps              +70.3 ps
Hold slack at FF                   +9.9 ps               +7.1 ps
Static IR drop, worst rail         0.695%                1.604%
Cells, and spare cells             24,202 and 480        18,095 and 354
Spare groups                       32                    24
Farthest logic cell from a group   21.7 um               34.6 um
Wire length                        147,622 um            328,448 um
=================================  ====================  ====================

Flat timing across both levels gives +61.6 ps of setup at SS and +6.5 ps of
hold at FF, with every bank instance within the partition budgets (earliest
bank input 39.3 ps), and the two levels drop 2.30% together (VDD).

Known limits
~~~~~~~~~~~~

- The held-out draw 12 catches 24 of 30 over all modules at both levels,
  under the bar of 26. Its survivors and their causes are listed in
  ``runs/bench_1.rst``. Every other draw meets both bars.
- The bank's worst IR-drop node is the end of an M1 rail stub beside the
  register file, where the register file's clock buffer stands. It reads
  0.695%, within the bank's 1%, against 0.374% in release 1.1, because the
  repair made that buffer larger and it stands further out on the stub
  (``runs/spares_1.rst``). A reading of that rail also moves by about 0.04
  points when the cells along it change.
- The top's hold slack at FF stays thin: +7.1 ps in sign-off (+7.5 ps in
  1.1), and +6.5 ps in flat timing across both levels.
- A group covers a change of about 10 to 15 gates near one place. A change
  that needs wide or complex cells builds them from two-level gates, and a
  change larger than the nearby groups hold needs new cells and so every
  mask.
- Sign-off's bench, coverage and mutants of ``hpt_bank_spares`` and
  ``hpt_top_spares`` run in ``make signoff`` alone, since they read the same
  sources and bench as the configurations of release 1.1.
- Every limit of release 1.1 below holds for release 1.2 too, except the
  notes on the changed abstracts, which release 1.2 replaces.

Release 1.1
-----------

Release 1.1 changes one behaviour of the bank: ``DROPS``, the count of
accesses dropped at a bank's queue, stops at 2^40 - 1 and holds until a core
reset, where release 1.0 wraps it at 2^40 (*Hot-page tracker interface*,
section Counters). Reads, latencies, the other counters, the bins and every
other behaviour are as in release 1.0. The release run of 1.1 ran on commit
``5d9a9f4`` and is recorded in ``runs/release_3.rst``, and the ECO itself in
``runs/eco1_1.rst``.

What changed
~~~~~~~~~~~~

The change is ECO 1, a functional ECO on the routed layouts of release 1.0.
The released RTL, testbench and flow are unchanged, so ``make`` still builds
the databases of release 1.0. The patches in ``eco/eco1`` apply to a copy of
the sources: the RTL patch sets a saturating option on the bank's ``DROPS``
counter, the model patch makes the reference model's ``DROPS`` stop at its
limit, and the bench patch adds the run ``drops_limit``, which loads
``DROPS`` near its limit and drives single and double drops across it.

In the bank, 138 cells were added (134 of the patched synthesis'
``DROPS`` logic and 4 repair buffers) and 94 cells of the old
``DROPS`` logic removed. No cell of release 1.0 moved or changed size, and
331 nets were routed again. The pins, pin order, outline, placement and
clock tree of the bank are those of release 1.0. The bank's routing along its
pin edge changed where the new logic's nets reach it, so the top's ECO stage
routed again the 20 top-level nets that come near those shapes, with no
cell added or moved. The top's netlist, placement and clock tree are those of
release 1.0.

Hand-off files
~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=1.1`` writes the views of release 1.1 into
``build/handoff-1.1``, from the ECO's databases, and ``make handoff
HANDOFF_RELEASE=1.0`` writes those of release 1.0 into ``build/handoff-1.0``. The files are those of release 1.0.
Between the two folders, the bank's GDS, LEF, netlist, parasitics and
Liberty views, the top's GDS, LEF, parasitics and Liberty views, and the
README differ. The top's netlist, the pin orders and the constraints are
equal byte for byte, and the budgets differ only in a comment (the bank's
mean clock arrival at SS, 182.2 against 182.1 ps).

Results
~~~~~~~

Figures of the release run (``runs/release_3.rst``, commit ``5d9a9f4``).

=================================  ==================  ==================
Figure                             ``hpt_bank_eco1``   ``hpt_top_eco1``
=================================  ==================  ==================
Sign-off verdict                   SIGNOFF PASS        SIGNOFF PASS
Setup slack at SS                  +76.2 ps            +81.7 ps
Hold slack at FF                   +11.5 ps            +7.5 ps
Static IR drop, worst rail         0.37%               1.59%
Cells                              24,202              18,095
Wire length                        140,413 um          320,115 um
=================================  ==================  ==================

Release 1.0's levels passed sign-off again in the same run, with every
figure of its own release run, and the project's scripts passed on both
pairs: flat timing across both levels after the ECO gives +75.5 ps of setup
at SS and +7.5 ps of hold at FF with every bank instance within the
partition budgets, and the two levels drop 1.97% together (VDD). ``make
signoff`` took 86 minutes and each ``make handoff`` under two.

The bank's drop of 0.37%, against 0.41% in release 1.0 at the same power, is
no change of the design. The analysis meshes one rail stub beside the
register file differently once ECO 1 filled that row again, and both
figures stand as sign-off's readings of their own layouts
(``runs/spares_1.rst``).

Known limits
~~~~~~~~~~~~

- The held-out draw 12 catches 24 of 30 over all modules at both levels,
  under the bar of 26. Its survivors and their causes are listed in
  ``runs/bench_1.rst``. Every other draw meets both bars.
- ``drops_limit`` loads ``DROPS`` through register names of the RTL, so it
  runs outside sign-off's bench list and cannot run on a netlist. The
  routed bank is proved equal to the patched RTL instead.
- A mutant that sign-off draws in the limit logic acts only near 2^40 - 1,
  which no run of the list reaches. ``drops_limit`` kills the faulty
  counters of ``eco/eco1/mutants``, but sign-off's mutant check does not run
  it.
- The top's LEF differs from release 1.0's by three small obstructions on
  its north edge strip (x 565 to 579 um, 16 to 27 nm tall), where the router
  moved a neighbouring wire while it routed the top's ECO nets. Pins and
  outline are unchanged, but if your routing reaches that strip, check it
  against the new LEF.
- The bank's abstract changed along its pin edge, where the ECO routed one
  net again on M6. The top's ECO routed 20 of its own nets around the new
  shapes (``runs/eco1_1.rst``).
- Every limit of release 1.0 below holds for release 1.1 too.

Release 1.0
-----------

Release 1.0 is the first hand-off of the hot-page tracker to chip
integration: one hard macro, ``hpt_top``, 790.344 by 131.760 um in ASAP7,
holding eight copies of the hard partition ``hpt_bank``, for 900 MHz at the
slow corner (SS, 0.63 V, 100 C). Its release commit is ``f241700``, and
``runs/release_1.rst`` records the run that built and judged it from a clean
checkout of commit ``cf30f89``.

Contents
~~~~~~~~

- The RTL of both levels, frozen, with the wrappers of the 24 SRAMs and the
  clock gates.
- The self-checking testbench, the reference model that writes its cases,
  and the test plan (*Hot-page tracker test plan*).
- Constraints of both levels in the functional and the scan shift mode.
- The synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  ECO, fill and GDS flow of both levels, driven by ``make``.
- The sign-off configurations and the specification's locked limits.
- The documents: the specification, the interface, the pipelines of both
  levels, the design review and the integration note.

Hand-off files
~~~~~~~~~~~~~~

``make signoff`` followed by ``make handoff`` writes the files that the
*Integrating the hot-page tracker* note lists into ``build/handoff``: the GDS
of both levels, the LEF and the SS, TT and FF Liberty of both levels from
extracted parasitics, the routed scan-stitched netlists and their
parasitics, the constraints of each level and mode, the partition budgets
and the pin order of both levels. No GDS, netlist or parasitics file is
kept in the repository. Each one is rebuilt from the committed files.

Results
~~~~~~~

Figures of the release run (``runs/release_1.rst``, commit ``cf30f89``), which
repeated those of run ``closure_1``.

=================================  ================  ================
Figure                             ``hpt_bank``      ``hpt_top``
=================================  ================  ================
Sign-off verdict                   SIGNOFF PASS      SIGNOFF PASS
Setup slack at SS                  +76.2 ps          +81.7 ps
Hold slack at FF                   +11.5 ps          +7.5 ps
Static IR drop, worst rail         0.41%             1.59%
Cells                              23,896            18,095
=================================  ================  ================

Flat timing of both levels passes at SS and FF in both modes, with every
bank instance within the partition budgets, and the project's checks, the
scan shift through all nine chains and the four-state runs pass on the same
layouts. The testbench measures an ingest latency of 7 cycles in all eight
banks, bin reads in 10 cycles and 2.0 cycles an access per bank.

Known limits
~~~~~~~~~~~~

- The held-out draw 12 catches 24 of 30 over all modules at both levels,
  under the bar of 26. Its survivors and their causes are listed in
  ``runs/bench_1.rst``. Every other draw meets both bars.
- The SRAMs have typical-only timing views, and the kit has no slow or fast
  view of them. Every timing figure through an SRAM is an estimate, taken at
  the slow and fast corners with a derate of 10% on the SRAMs' cell delays.
- The SRAMs have no layout in the kit. The GDS holds their outlines and pins
  only, and DRC and LVS take them as black boxes at their LEF pins.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- Sign-off's DRC runs the deck on a sample of each die's windows (36 of the
  bank's 108), not on the whole die, and leaves out the classes of marker
  that stock blocks of the kit also show.
- The IR-drop analysis is static, with the SRAM powers of the requirements
  (estimates) and the cell activity of the testbench's sustained workload.
- Four bank mutants survive the bench list: the ``DROPS`` counter's carry
  at bit 15, which only ``make bench-long`` reaches; a register-file write
  on the falling edge, which changes only an order that the interface leaves
  free; the reset value of a hot-list field that no output reads; and the
  bank's ``rsp_valid`` held high, which only opens the running sums' clock
  gates while ``rsp_data`` stays zero. The
  top's curve-sum carry at 2^25 is likewise reached only by
  ``make bench-long``. The test plan gives each with its reason.
- The timing views of both levels are written from the routed databases with
  the kit's single extraction corner, so one set of parasitics serves SS, TT
  and FF.
- ``signoff/pending`` is empty: no item is open.
