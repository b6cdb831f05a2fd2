Integrating the hot-page tracker
================================

The hot-page tracker is delivered as one hard macro, ``hpt_top``, which
holds eight copies of the hard partition ``hpt_bank``. You place it in the
strip between the transaction layer to the north and the DRAM controllers to
the south, connect its power to your M9 grid, and time it with its clocks in
phase. This note lists what you receive and what the macro expects of its
surroundings. The behaviour at the ports is in the *Hot-page tracker
interface*, and the derivations behind the figures are in the *Hot-page
tracker specification*.

Every measured figure below names the run that gave it. Run ``closure_1`` is
the ``make signoff`` run of both levels recorded in ``runs/closure_1.rst``.
Figures through the SRAMs rest on their typical-only timing views and are
estimates.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off databases into
``build/handoff``, after ``make signoff``. It reads every LEF and Liberty view
back with the kit's technology LEF and compares its pins with the routed DEF,
and compares each GDS with its DEF, before it puts the folder in place.

==================================  ================================================
File                                Contents
==================================  ================================================
``hpt_top.gds``                     Top level with the eight banks' layouts merged,
                                    each cell drawn once
``hpt_bank.gds``                    Bank partition
``hpt_top.lef``                     Abstract that you place: signal pins, the M9
                                    straps as supply pins, M8 and every lower layer
                                    obstructed
``hpt_top_SS.lib``,                 Timing views of the top at each corner, from
``hpt_top_TT.lib``,                 its extracted parasitics, each written with its
``hpt_top_FF.lib``                  corner alone
``hpt_bank.lef``,                   Abstract and timing views of the bank, written
``hpt_bank_{SS,TT,FF}.lib``         the same way
``hpt_top.v``, ``hpt_bank.v``       Routed netlists, scan stitched
``*.SS_TT_FF.spef``                 Parasitics of each level. The kit's extraction
                                    rules have one corner, so one file serves all
                                    three timing corners
``*.func.sdc``, ``*.shift.sdc``     Constraints of each level and mode
``hpt_bank.budgets.sdc``            Partition budgets, one file for every bank
                                    instance
``hpt_top.pins``,                   Pin order: pin, edge, position and layer
``hpt_bank.pins``
``README.rst``, ``SHA256SUMS``      Contents, sources and checksums
==================================  ================================================

The mode constraints count their port budgets from the mean clock arrival
with a procedure of the sign-off tool (``at_mean_arrival``). The budgets file
needs no such procedure.

Release 1.1 changes the bank's logic alone, as an ECO on the layouts of
release 1.0 (*Hot-page tracker specification*, section Release 1.1).
``make handoff HANDOFF_RELEASE=1.1`` writes the views of release 1.1 into
``build/handoff-1.1``, and ``make handoff HANDOFF_RELEASE=1.0`` those of
release 1.0 into ``build/handoff-1.0``. Between the two releases the outlines, pins, pin
order, budgets, floorplan, clock tree and the top's netlist and placement
stay as they are. The top's ECO stage routes again the few top-level nets
that come near shapes along the bank's pin edge that the bank's ECO changed.
You replace the bank's GDS, netlist, parasitics and timing views, and the
top's GDS, parasitics and timing views. The top's LEF and netlist are those
of release 1.0.

Release 1.2 lays both levels out again from the floorplan of release 1.1,
with spare cells and with pin strips that hold no wire of the levels' own
logic (*Hot-page tracker specification*, section Release 1.2). Function,
ports, pins, pin order, outline and budgets are those of release 1.1, and
sign-off judges the pins, pin order and outline of each level against the
routed layout of release 1.1. Both LEFs keep the pins and outline of 1.1,
and their strips along the pin edges now hold the pins and routing
blockages alone (section Pins and keep-outs). You replace the GDS of both
levels, and with the new layouts their netlists, parasitics and timing
views. The scan chains are longer (section Test). ``make handoff
HANDOFF_RELEASE=1.2`` writes the views of release 1.2 into
``build/handoff-1.2``.

Release 1.3 changes two behaviours in metal alone on the layouts of release
1.2 (*Hot-page tracker specification*, section Release 1.3): every cell,
fill cell, clock tree cell and pin stays where it was, and the LEFs of both
levels equal those of 1.2 byte for byte. The metal and via layers from V1
(``VIA12``) to M6 change in the bank, and from V1 to M5 in the top's own
wiring, so the top's GDS, which holds the banks, changes on V1 to M6. You
replace the GDS, netlist, parasitics and timing views of both levels. The
scan chains keep their order and lengths. ``make handoff`` writes the views
of release 1.3 into ``build/handoff``.

Release 1.4 adds a 1 GHz grade, described in section The 1 GHz grade below.
``make handoff HANDOFF_RELEASE=1.4`` writes its views into
``build/handoff-1.4``, under the file names of release 1.3's views.

Floorplan
---------

.. image:: ../runs/hpt_top_routed.png
   :width: 100%
   :alt: Routed top level, eight banks below the spine band

.. image:: ../runs/hpt_bank_routed.png
   :width: 35%
   :alt: Routed bank, page table to the west, slot map and register file to the east

Outline
~~~~~~~

The macro is 790.344 by 131.760 um (104,136 um²), a 6:1 strip (5.998:1). The
outline was fixed at RTL freeze from the measured cell area and is a goal of
the sign-off limits.

The bank's outline follows from 52% starting utilization. Utilization here is
the standard-cell area after synthesis and scan over the core area outside
the macros and their keep-outs. The first synthesis gave 3,324 um² of cells
(run ``hpt_bank_synth_1``), and the scan flops add 0.073 um² to each of 4,784
flops, so 3,673 um² of cells need 7,064 um² of rows. The three SRAMs with
their 2.16 um keep-outs take 2,800 um², and at the strip's height of
112.320 um the bank is 87.82 um wide. The width is rounded up to 87.912 um,
a whole number of sites that keeps the pins on M5 tracks in the mirrored
copies too. The routed bank reads 51.9% by this definition and 63.9% with the
macros counted, as sign-off counts it (run ``closure_1``, ``make checks``).

Banks, channels and bands
~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===========  ===========  ==============================
Instance    x (um)       Orientation  Side
==========  ===========  ===========  ==============================
u_bank0     0.000        R0           West
u_bank1     93.936       R0           West
u_bank2     187.824      R0           West
u_bank3     281.760      R0           West
u_bank4     420.672      MY           East
u_bank5     514.608      MY           East
u_bank6     608.496      MY           East
u_bank7     702.432      MY           East
==========  ===========  ===========  ==============================

Every bank stands on the south edge (y = 0), so the east banks' pins face the
west banks' pins in mirror image. The channels between neighbouring banks are
6.024 um wide, under the 10 um limit (run ``closure_1``, ``make checks``).
The center column between banks 3 and 4 is 51.0 um wide with its two
channels and holds the ingest logic at the north, the merge and the curve
engine in the middle, and the AXI4-Lite slave and the push unit at the
south. The spine band is the 19.44 um above the banks and runs the full
width. It carries the spine registers beside each bank and the relays about
200 um out on each side.

Pins and keep-outs
~~~~~~~~~~~~~~~~~~

The access pins (``acc0_*``, ``acc1_*``) sit on M5 within the middle third
of the north edge, and the clock and reset pins at its middle. The hot-page,
AXI4-Lite, event and scan pins sit on M5 on the south edge, below the center
column. ``hpt_top.pins`` gives every pin's place. Route nothing of yours
over the macro below M8, and keep your M8 and M9 wires off it except for
your grid's connection to its M9 straps.

Inside the bank every signal pin is on M5 on the north edge, in groups from
west to east (access, command, response, list, event, scan, and the clock
and reset). The bank's LEF obstructs M1 to M6 except a 1 um strip along its
pin edge.

From release 1.2 each pin strip holds no wire of the level's own logic.
Hard routing blockages on M4, M5 and M6 fill every strip, open on M5 only
at the pins, and the LEFs show them:

===========================  ===================================  ===========================
Strip, 1 um deep             M4 and M6                            M5
===========================  ===================================  ===========================
Bank, north edge             Obstructed across the strip, by the  Obstructed except a
                             blockages and the bank's supply      0.168 um gap at each of
                             grid                                 the 170 pins
Top, north edge              Obstructed across the strip          Obstructed except a
                                                                  0.168 um gap at each of
                                                                  the 88 pins
Top, south edge              Obstructed across the strip          Obstructed except a
                                                                  0.168 um gap at each of
                                                                  the 163 pins
===========================  ===================================  ===========================

Inside each level a pin's net leaves the pin straight along its M5 track,
and you reach a top pin on M5 along the same track. The blockages stay in
both databases, so a later change inside either level leaves the shapes in
the strips as they are. In release 1.1 the bank's own wires stood in its
strip on M4 to M6 and changed with ECO 1, and the top's own wires stood in
its north strip.

Macros inside the bank
~~~~~~~~~~~~~~~~~~~~~~

The loop from the page-table SRAM through the hit check into the counter
tree is the bank's critical path, so the lookup and the tree stand between
the SRAMs, next to the page table's pins.

=====================  ===================  ============  ===========  =========
Macro                  Wrapper              Place         Orientation  Keep-out
=====================  ===================  ============  ===========  =========
``fakeram_256x128``    page table           West edge,    MY, pins     2.16 um
                                            south         face east
``fakeram_256x64``     slot map             East edge,    R0, pins     2.16 um
                                            south         face west
``fakeregfile_64x64``  bins                 East edge,    R0, pins     2.16 um
                                            y = 74.4 um   face west
=====================  ===================  ============  ===========  =========

The page table and the slot map stand on the south edge, which puts their
address pins high, toward the access registers under the north pins. The
register file stands near the response pins, since a bin read must reach the
top within 11 cycles.

Spare cells
~~~~~~~~~~~

From release 1.2 each bank holds 32 groups of spare cells on a grid of 4 by
8, and the top 24 groups, 16 along the spine band and a grid of 2 by 4 in
the center column (*Hot-page tracker specification*, section Release 1.2).
A group holds 13 gates, a scan flop and a tie cell, and six groups of the
center column have no flop. Every input is tied low and every gate output
is open. The spares are fixed cells in the netlists and the GDS of both
levels.

A later functional change is meant to be made in metal alone on these
layouts. The ECO script finds the groups by name (``spare_NN_KIND``, for
example ``spare_*_nand2``), takes the group nearest the logic that it
changes, clears ``dont_touch`` on the cells that it uses and wires them.
The cells stay where they are, and the pin strips keep both abstracts as
they are. A spare flop already hangs on its clock tree and its scan chain,
so a change that uses it as a register leaves the chain lengths alone.

Release 1.3 uses 21 spares of the bank's groups 27, 28, 29 and 31, the held
flag of ``DROPS`` among them (``spare_29_flop``), and 4 of the top's group
17. ``make check-spares`` lists them by kind and group, and the other
spares stay tied and free for a later change.

Power and IR drop
~~~~~~~~~~~~~~~~~

============  ====================================  ====================
Level         Straps                                Supply pins
============  ====================================  ====================
``hpt_bank``  M1 and M2 rails, M5 straps 0.12 um    M6 straps
              and M6 straps 0.288 um, both at a
              5.4 um pitch, M5 at 1.08 um over
              the SRAMs
``hpt_top``   M1 and M2 rails, M7 straps 0.544 um   M9 straps
              at 10.8 um, M8 straps 1.6 um at
              5.4 um, M9 straps 2.0 um at 20 um
============  ====================================  ====================

Your grid feeds the macro on its M9 straps. The analysis takes a feed point
every 40 um along each strap: VDD at x = 25 + 40k um and VSS at
x = 15 + 40k um, at y = 25.88, 65.88 and 105.88 um. The top's M7 straps drop
onto the banks' M6 supply pins through via arrays.

The static IR-drop limit of 3% per rail is shared because the drops add: 2%
for the top, from the feed points to the banks' pins, and 1% inside each
bank, from its M6 pins.

=====  ============  ============  ============
Rail   Top           Bank          Sum
=====  ============  ============  ============
VDD    1.591%        0.414%        2.005%
VSS    1.549%        0.341%        1.890%
=====  ============  ============  ============

Figures from run ``closure_1`` (sign-off's ``ir`` check of each level, summed
by ``make check-ir``). The analysis is static, with the SRAM powers of the
requirements (4 mW, 2.5 mW and 1.5 mW) and the cell activity of the
testbench's sustained workload.

Clocks
~~~~~~

``clk_core`` enters at the middle of the north edge and runs along the spine
band to the eight bank clock pins, the spine registers and the center
column. Each bank's clock pin is balanced against the bank's own insertion
delay from its timing view, so that the bank's registers and the top's see
the edge together. ``clk_axil`` has a small tree in the south of the center
column, delayed at its root by a chain of buffers until its mean arrival
matches that of ``clk_core``.

======================================  ==========  ==========  ==========
Figure (run ``closure_1``)              SS          TT          FF
======================================  ==========  ==========  ==========
Mean ``clk_core`` arrival, top          394.0 ps    296.7 ps    242.7 ps
Mean ``clk_axil`` arrival, top          381.9 ps    281.6 ps    223.4 ps
Mean ``clk_core`` arrival, in a bank    181.1 ps    133.5 ps    107.7 ps
Port register skew, top ``clk_core``    16.3 ps     13.6 ps     11.4 ps
======================================  ==========  ==========  ==========

The bank figure counts from the bank's clock pin. At the top, each bank's
registers were balanced to within 13 ps of the mean arrival of ``clk_core``
on extracted wires at SS (the ECO stage's report), and the clock skew over
all of the top's registers is 41.5 ps. The largest clock slew is 42.9 ps at
the top and 33.5 ps in the bank, at TT.

Clocks, resets and budgets
--------------------------

``clk_core`` (1.111 ns) and ``clk_axil`` (2.222 ns) must come from one
source, with every ``clk_axil`` edge on a ``clk_core`` edge at the pins. The
block has no synchronizer between them. Port budgets count from the mean
clock arrival at the block's registers.

============================  =======  ==================================
Ports                         Clock    Budget
============================  =======  ==================================
``acc*``                      core     400 ps input delay
``hot_*``                     core     500 ps each way
``axil_*``                    axil     1,100 ps each way
``rst_core_n``                core     400 ps input delay
``rst_axil_n``                axil     1,100 ps input delay
``evt_lookup``                core     500 ps output delay
``scan_in`` (shift mode)      chain    100 ps input delay
``scan_out`` (shift mode)     chain    2,000 ps output delay
============================  =======  ==================================

Both resets are synchronous to their clocks. Hold ``rst_core_n`` low for at
least 4 ``clk_core`` cycles and ``rst_axil_n`` for at least 2 ``clk_axil``
cycles.

The partitions' budgets apply to every bank instance: each input arrives 30
to 450 ps after the mean clock arrival at the bank's registers, and each
output is taken 450 ps before the next edge. ``hpt_bank.budgets.sdc`` gives
them for one instance.

Test
----

In shift mode both clocks run at 10 ns with ``scan_en`` high. Chain b (0 to
7) runs on ``clk_core`` through the four chains of bank b and a share of the
top's own flops, and chain 8 holds every ``clk_axil`` flop of the top.
ASAP7's scan flop has only an inverted output, so a chain with an odd number
of flops inverts the shifted data. ``scan_en`` also opens every clock gate.
Hold ``scan_en`` low in functional mode.

Release 1.2 puts the spare flops on the chains: 8 more on each bank chain
(1,204 flops) and 2 more in each top chain's share of the top's flops. Chains
0 to 7 grow by 34 flops and chain 8 by 2. The pattern lengths change, and no
chain's inversion does.

==================  ============  ===========  ======  ========
Chain               Clock         1.0 and 1.1  1.2     Inverts
==================  ============  ===========  ======  ========
0 and 4             ``clk_core``  5,358        5,392   no
1 to 3 and 5 to 7   ``clk_core``  5,359        5,393   yes
8                   ``clk_axil``  143          145     yes
==================  ============  ===========  ======  ========

The lengths of releases 1.0 and 1.1 are from run ``verif_scan_1``, and those
of release 1.2 from run ``spares_1``. Release 1.3 keeps the chains of 1.2:
its held flag of ``DROPS`` is a spare flop that stays in its place on its
chain.

The 1 GHz grade
---------------

Release 1.4 offers the block at a core clock of 1 GHz for a faster product.
You integrate it as release 1.3 and change only its timing views, its clock
periods and its power figures.

======================================  ==================  ==================
Item                                    Release 1.3         1 GHz grade
======================================  ==================  ==================
``clk_core``, ``func``                  1.111 ns            1.000 ns
``clk_axil``, ``func``                  2.222 ns            2.000 ns
Both clocks, ``shift``                  10 ns               10 ns
Power on the workload run, each bank    23.57 mW            25.27 mW
Power on the workload run, whole block  193.7 mW            208.2 mW
Static IR drop, top and bank, VDD       1.604%, 0.695%      1.720%, 0.849%
======================================  ==================  ==================

The figures of release 1.3 come from run ``release_6`` and those of the
grade from run ``release_7``. The grade still takes every ``clk_axil`` edge on a
``clk_core`` edge, from one source.

These stay as in release 1.3, and ``make grade-compare`` and ``make
handoff-grade-compare`` check the first four against release 1.3's views:

- both LEFs, byte for byte, and so the outline, layers, pins and their
  shapes;
- the pin order of both levels;
- the scan chains, with their lengths (5,392 or 5,393 flops in chains 0 to
  7, 145 in chain 8) and inversions (section Test);
- the partition budgets, 30 to 450 ps in and 450 ps out against the mean
  clock arrival, for every bank instance;
- the function, latencies and registers of the *Hot-page tracker interface*.

These change, and you replace them:

- the Liberty views of both levels at SS, TT and FF, timed from the grade's
  layouts at its periods;
- the functional constraints of both levels, which differ from release
  1.3's in the clock periods alone, and the budgets file, whose clock
  period, reference register and mean arrival are the grade's;
- the GDS, netlists and parasitics of both levels, whose cells and wires are
  new;
- the power figures above, and the drop that your grid sees.

The supply pins, straps and feed points are those of release 1.3.


Release 1.4.1
-------------

Release 1.4.1 changes the top's register slave at a register reset, at both
grades (*Hot-page tracker interface*, sections Clocks and resets, Epoch
markers and Register transfers). ``axil_bvalid`` and ``axil_rvalid`` are low
after every edge at which ``rst_axil_n`` is sampled low. After a register
reset that ends an ``EPOCH`` write during its wait, ``axil_awready`` and
``axil_wready`` stay low until that write's response time n + 52, and a
resample marker that the reset leaves in the bank queues applies the
``SCALE`` written with it in every bank. Nothing else that you see at the
ports changes. A master that follows the AXI reset rules needs no change.

``make handoff HANDOFF_RELEASE=1.4.1`` writes the 900 MHz grade into
``build/handoff-1.4.1`` and ``HANDOFF_RELEASE=1.4.1-1ghz`` the 1 GHz grade
into ``build/handoff-1.4.1-1ghz``. ``make handoff-eco3-compare`` holds them
to the views of releases 1.3 and 1.4.

These stay as in release 1.3 at 900 MHz and release 1.4 at 1 GHz:

- every view of the bank, byte for byte, since the banks are those of
  ``hpt_bank_eco2`` and ``hpt_bank_1ghz``;
- the top's LEF and the pin order of both levels, byte for byte;
- the scan chains, with their lengths and inversions;
- the top's constraints, the partition budgets, the latencies and every
  register.

These change, and you replace them:

- the top's Liberty views at SS, TT and FF, its GDS, netlist and
  parasitics, because the top is laid out again. The Liberty views change
  on 325 arcs at each corner, the most on the ``evt_lookup`` outputs (run
  ``release_8``);
- the top's power and IR drop, in the table below.

======================================  ==================  ==================
Item                                    900 MHz, 1.4.1      1 GHz, 1.4.1
======================================  ==================  ==================
Power on the workload run, whole block  193.8 mW            207.9 mW
Static IR drop, top and bank, VDD       1.604%, 0.695%      1.720%, 0.849%
Setup and hold slack of the top         +111.4, +8.7 ps     +84.9, +7.3 ps
======================================  ==================  ==================

The figures come from the recording runs of ``eco3_1``, which the release
run ``release_8`` met. The supply pins,
straps and feed points are those of release 1.3.
