Hot-page tracker specification
==============================

The hot-page tracker (``hpt_top``) sits in the CXL memory-expander controller
between the transaction layer and the DRAM controllers. It watches the
controller's two access streams, samples a programmable share of the 4 KB
pages, and measures for every sampled page how many of the pages still
tracked in its bank were touched since the page's last access. The migration
engine receives the hottest pages over a valid/ready port, and software
reads the miss-ratio curve over
AXI4-Lite to size its memory tiers.

Eight identical bank partitions (``hpt_bank``) each track 1,024 sampled pages
and keep a histogram of reuse distances and a sorted list of their hottest
pages. The top hashes and samples the streams, sends each sampled access to
its bank over a 2x8 crossbar, merges the bank lists into a global top 32, and
adds the bank histograms into the curve. The block is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C).

Every port and register, and the exact timing seen at them, are specified in
the *Hot-page tracker interface*. This plan follows it and adds the clocking,
the floorplan and the budgets that the implementation is built to.

Clocks and modes
----------------

============  ========  ================================  ==========================
Clock         Period    Source                            Drives
============  ========  ================================  ==========================
``clk_core``  1.111 ns  Port, from the controller's       Access pipeline, spine,
                        clock unit                        banks, merge, push unit,
                                                          curve engine
``clk_axil``  2.222 ns  Port, ``clk_core`` divided by     AXI4-Lite slave and its
                        two outside the block             registers
============  ========  ================================  ==========================

The rising edges of ``clk_axil`` coincide at the pins with every second rising
edge of ``clk_core``. The constraints declare both clocks at their ports in
phase, and the top's sign-off configuration lists them as related, so paths
between the domains are timed like any other path, over one ``clk_core``
period. The design has no synchronizer. A request crosses between the domains
as a toggle, which the receiving side detects as a change, so it counts once
whichever ``clk_core`` phase it starts in.

=========  ============  ============  ===========  ================
Mode       ``clk_core``  ``clk_axil``  ``scan_en``  Purpose
=========  ============  ============  ===========  ================
``func``   1.111 ns      2.222 ns      0            Normal operation
``shift``  10 ns         10 ns         1            Scan shift
=========  ============  ============  ===========  ================

Both modes use a setup uncertainty of 30 ps and a hold uncertainty of 8 ps,
with 5% on-chip variation. Setup is signed off at SS, and hold at SS and FF.

Resets
------

Both resets are active low and synchronous to their own clock. Every register
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

==============  =====================  =============================================
Reset           Minimum length         A reset of this domain alone
==============  =====================  =============================================
``rst_core_n``  4 ``clk_core`` cycles  Clears the access pipeline, every bank (valid
                                       bits, time slots, bin marks, counters, hot
                                       list and queue), the merge, the push unit,
                                       the curve engine and the active threshold
                                       and ``SCALE``. The ``clk_axil`` registers
                                       keep their values. A curve, counter or epoch
                                       transfer in progress ends with SLVERR.
``rst_axil_n``  2 ``clk_axil`` cycles  Clears the registers and aborts the request
                                       that the core side is working on for the
                                       slave. The transfer ends without a response,
                                       the core side discards its result, and the
                                       next request is answered normally.
==============  =====================  =============================================

While either reset is asserted, the slave holds its ready outputs low. While
``rst_core_n`` is asserted, ``hot_valid`` is also low, and accesses at the
ports are ignored and not counted. A register reset alone touches neither
the hot-page port nor the access streams.
Inside the block a core reset is stretched until a ``clk_axil`` edge has seen
it, and either reset clears both ends of every toggle. The *Hot-page tracker
interface* (section Register transfers) gives the outcome of a reset during
each kind of transfer.

These lengths clear everything that a reset must clear. Every clock gate's
enable includes its domain's registered reset, so gated registers see the
reset too. Four ``clk_core`` cycles always hold two ``clk_axil`` edges,
whichever phase the reset starts in, so the slave sees every core reset of
minimum length. Two ``clk_axil`` cycles give the core side four edges to see a
register reset and drop its work. The top delays the core reset to the banks
through as many registers as the access path, so a bank leaves reset on the
edge at which the first access after the release can reach it. The register
slave and the merge start only once the banks have left reset, so no command
reaches a bank in reset, and the ready outputs stay low for those few cycles
after a core reset ends.

Pipeline
--------

Ingest
~~~~~~

Each access passes the same number of registers on its way to every bank,
so every bank sees an access in the same cycle, and an epoch marker closes
all banks between the same two accesses.

====  ============================  ==========================================
Edge  Place                         Work
====  ============================  ==========================================
E0    Top, north edge               Port register
E1    Top, center column            Hash and sampling
E2    Top, center column            Crossbar select, spine launch
E3    Spine band                    Relay register about 200 um out
E4    Spine band, beside the bank   Spine register that drives the bank
E5    Bank                          Input register
E6    Bank                          Queue write or bypass, lookup issue
E7    Bank                          Page-table SRAM captures the set address
====  ============================  ==========================================

The ingest latency is 7 cycles against the requirement of 8, when the bank's
queue is empty and the bank is idle. The *Hot-page tracker interface*
(sections Ingest latency and Bank queue and drops) defines how the latency is
counted, the ``evt_lookup`` delay behind the page-table read, and the queue
rules.

Bank processing
~~~~~~~~~~~~~~~

A bank takes one access every second cycle. The access reads its set at E7
and checks the four tags against the 1,024 valid bits, which are flops, so
the SRAMs never need a clearing sweep. The set is written back in the next
free cycle, so reads and writes alternate on the single-port page-table SRAM,
and a set written while the next access to it is in flight is forwarded from
the write register. The path from the SRAM output through the hit check into
the counter-tree update is the bank's critical loop and must finish inside
the two-cycle slot. The prefix query for the distance reads the tree in the
cycle after the update, before the next access can change it, so it needs no
correction. The slot map is read one row ahead and written once every four
accesses. The scaled distance is added into its bin in the register file, and
the access then offers its page to the hot list. The *Bank pipeline* note
gives these stages edge by edge.

Bin read
~~~~~~~~

========  ============  ====================================================
Edge      Place         Work
========  ============  ====================================================
C0        Top           Command register
C1        Spine band    Relay register about 200 um out
C2        Spine band    Spine register beside the end bank, then one more
                        register per bank toward the center
C3        Bank          Input register
C4        Bank          Register file captures the read address
C5        Bank          Read data registered on ``rsp_data``
C6 to C9  Spine band    Running sum, from the end bank toward the center
C10       Top           West and east sums added and captured
========  ============  ====================================================

A bin read takes 10 cycles from the command register to the top, against the
requirement of 11. Each nearer bank gets its command one cycle later per position, so its value
joins the running sum in the cycle in which the sum passes it, and the bank
itself is the same in every position. The *Top-level pipelines* note gives
the registers of the spine, and the *Hot-page tracker interface* (section
Register transfers) the response time of each register read.

Hot pages
~~~~~~~~~

The merge polls the banks in turn over the list bus, inserts each streamed
entry into its 32-entry candidate list, and after bank 7 hands the global top
32 to the push unit. The list bus has no ready, so a stalled migration engine
stops the merge only between rounds, while the push unit walks the new top 32. The *Hot-page
tracker interface* (section Hot-page reporting) gives the stream, merge and
push rules.

Memories
--------

Each bank holds one memory of each kind below, 24 in the block. The RTL
instantiates them only through their wrappers, and each wrapper has its own
simulation model.

====================  ======================  ============  ==========  ======
Wrapper               Macro                   Size (um)     Placement   Power
====================  ======================  ============  ==========  ======
``hpt_sram_256x128``  ``fakeram_256x128``     16.72 x 84.0  West, MY    4 mW
``hpt_sram_256x64``   ``fakeram_256x64``      16.72 x 42.0  East, R0    2.5 mW
``hpt_rf_64x64``      ``fakeregfile_64x64``   8.36 x 28.0   East, R0    1.5 mW
====================  ======================  ============  ==========  ======

The page table holds one set of four 32-bit ways in a row, and the slot map
four 10-bit entry numbers in a row. The register file holds the 64 bins of
40-bit counts and has one read and one write port. The macros have their
pins on M4 along their west side, and the orientations turn every pin side
toward the logic between the macros, where the counter tree and the lookup
sit next to the page-table pins. Each macro has a 2 um halo on the sides
that face logic. The macros have typical timing views only, so timing through
them is an estimate and carries a wider derate in the constraints. Their power
figures are estimates for IR analysis, since they have no power model.

Clock gates are instances of ``ICGx1_ASAP7_75t_R`` behind ``hpt_clock_gate``.

Sizes
-----

The table gives the planned cells of each unit and the count of the first
synthesis at the slow corner with registers kept (bank at ``HOT_DEPTH`` 16,
runs ``hpt_bank_synth_1`` and ``hpt_top_synth_1``). The counts include the
clock gates and leave out the SRAMs.

=======================================================  =====  =======  ========
Unit                                                     Level  Planned  Measured
=======================================================  =====  =======  ========
Counter tree, 1,024 leaves and the counters that the     bank   15,000   7,830
prefix query reads
Lookup, valid bits, way update, slot-map control         bank   5,700    7,879
Hot list at ``HOT_DEPTH`` 16, about 200 cells an entry   bank   3,300    4,004
Distance scaling, bins, counters, queue, command         bank   2,500    4,186
decode, bank-level registers and clock gates
Ingest lanes and crossbar select                         top    1,500    610
Spine registers, padding and running-sum adders          top    4,000    4,092
Merge with its 32-entry list, push unit, inverse hash    top    7,500    9,801
Curve engine, AXI4-Lite slave, registers, resets,        top    4,500    1,154
events
Inverters and buffers between the top's units            top    0        2,430
=======================================================  =====  =======  ========

The counter tree came out at half its estimate, because it keeps counters
only from level 5 up and counts the 32 leaves of a group directly (see the
bank pipeline note).

The bank is planned at about 24,000 cells. The first synthesis gave 22,194,
23,899, 24,127 and 25,447 cells at ``HOT_DEPTH`` 8, 16, 17 and 24 (run
``hpt_bank_depth_1``), so ``HOT_DEPTH`` stays at 16, the depth nearest
24,000, and the planned size needs no correction. The top came to 18,087
cells against about 17,500 planned, and no parameter moves it.

The sign-off limits give each level a cell ceiling for synthesis of twice
its estimate, 48,000 for the bank and 32,000 for the top, because synthesis
settings alone can move a count by about half. The ceiling only catches a
runaway netlist. The estimates above, 24,000 and 16,000, are the figures
that the measured counts are compared with.

At most 25% of the cells of each level may be SLVT. Regular-threshold cells
are the default, and SLVT cells go only on the bank's critical loop and the
other paths that need them.

Floorplan
---------

Utilization
~~~~~~~~~~~

In this project utilization is the standard-cell area after synthesis and
scan insertion, before the clock tree and repair, divided by the core area
outside the macros and their halos. The bank starts at 52% by this
definition. Sign-off's own figure also counts the macros, so it reads about
eight to ten points higher (60% for the planned bank below).

Bank outline
~~~~~~~~~~~~

The bank outline follows from the cell area after synthesis and scan and
the macros. The plan estimated the cells, and the first synthesis fixed the
outline (run ``hpt_bank_place_1``).

================================  =====================  =====================
Item                              Planned                Fixed at RTL freeze
================================  =====================  =====================
Standard-cell area after scan     4,000 um²              3,673 um²
Core outside macros and halos     7,690 um²              7,060 um²
Macros                            2,341 um²              2,341 um², 2.16 um
                                                         halos
Outline                           about 89 x 118 um      87.912 x 112.320 um
Utilization, this definition      52%                    52.0%
Utilization, sign-off's figure    about 60%              61.3%
================================  =====================  =====================

The width is a whole number of M5 track steps, so that the pins of the
mirrored east banks stay on the top's tracks.

The bank has 170 pins on its north edge, on M5, in groups from west to east
(access, command, response, list, event, scan, clock and reset). Its supply
pins are M6 straps.

Strip
~~~~~

The block is a 6:1 strip between the transaction layer to the north and the
DRAM controllers to the south. The eight banks stand in one row, 0 to 3 west
of a center column and 4 to 7 east of it. The west banks are placed R0 and
the east banks MY, so their pins face each other in mirror image. Every
channel between neighbours, banks and column alike, is 6 um, under the 10 um
limit. The center column holds the ingest logic at the north, the merge and
the curve engine in the middle, and the AXI4-Lite slave and push unit at the
south. The spine band runs the full width along the north edge, above the
banks' pin edges.

=============  ============================================  ============  ====================
Item           Derivation                                    Planned       Fixed at RTL freeze
=============  ============================================  ============  ====================
Height         Spine band plus bank height                   about 132 um  131.760 um
Center column  Top cells outside the band at 52%, over the   about 34 um   39.05 um
               bank height
Width          Eight banks, eight channels and the column,   about 794 um  790.344 um
               set to six times the height
Spine band     The height left above the banks               about 14 um   19.44 um
Area                                                                       104,136 um²
=============  ============================================  ============  ====================

The outline keeps the 6:1 aspect (5.998:1) with the bank of 87.912 by
112.320 um. At that bank height a 14 um band would give 6.25:1, so the band
takes the 5.4 um that the aspect leaves, which also eases the busiest
cross-section of the band below (run ``hpt_top_place_1``).

Spine band
~~~~~~~~~~

The band carries both access lanes and the command bus out to the banks, and
the running sums, the list bus and the events back, on M4 and M6. On each
side a relay about 200 um out registers the access and the command. From
there the access fans out to all four banks of the side, and the command runs
to the end bank and then inward one bank per cycle, beside the running sum
and the list bus. The busiest cross-section is between the relay and the
spine register of the next bank toward the center (bank 2 or 5), where the
access to the relay passes the access coming back to the near banks.

=========================================================  =====
Group at the busiest cross-section of one side             Wires
=========================================================  =====
Access to the relay: 8 valids, two keys, two write bits,   62
2-bit marker
Access from the relay to the two near banks: keys, write   58
bits, marker, 4 valids
Command to the relay: 4 valids, op, address, data          29
Command moving inward: op, address, data, 2 valids         27
Running sum of two banks (41 bits) and its valid           42
List bus: valid, key, score, last                          35
Lookup events: four to the center, two to the relay        6
Bank reset                                                 1
Scan: one chain in and out per bank, and ``scan_en``       9
``clk_core``                                               1
Total                                                      270
=========================================================  =====

M4 has a 48 nm pitch (20.8 tracks per um) and M6 a 64 nm pitch (15.6 tracks
per um), together 36.5 tracks per um of band height. A 14 um band would
have 510 tracks on the two layers, and the 270 wires would take 53% of them,
about half as planned. The band of 19.44 um that the outline leaves has 709
tracks, of which the wires take 38%. The other half serves the wiring of the spine registers that
stand in the band, the drops to the bank pins and the vias of the power grid.
Next to the center column the count falls to 184, and beyond the relay
to 204. The first top placement checks the congestion at the relay.

Pins
~~~~

=====  =======================  =========================================  =====
Edge   Place                    Pins                                       Count
=====  =======================  =========================================  =====
North  Middle third             ``acc0_*``, ``acc1_*``                     84
North  Middle                   ``clk_core``, ``clk_axil``,                4
                                ``rst_core_n``, ``rst_axil_n``
South  Below the center column  ``hot_*`` (38), ``axil_*`` (98),           163
                                ``evt_lookup`` (8), scan (19)
=====  =======================  =========================================  =====

The top's pins are on M5. Each port register stands next to its pin.

Layers and power
~~~~~~~~~~~~~~~~

============  ========  ========================  ========  ====================
Level         Signals   Power                     IR share  Measured from
============  ========  ========================  ========  ====================
``hpt_bank``  M1 to M6  Rails and straps up to    1%        Its M6 supply pins
                        the M6 supply pins
``hpt_top``   M1 to M7  Straps on M8 and M9,      2%        Feed points on its
                        dropping through M7                 M9 straps every
                        onto the bank pins                  40 um
============  ========  ========================  ========  ====================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. IR analysis takes the macro powers above and the cell
activity of the testbench's sustained workload run.

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

One set of budgets serves all eight banks in every position and orientation,
because every partition port is registered inside the bank and every spine
register that meets it stands in the band beside it. The budgets count from
the mean arrival of ``clk_core`` at the bank's registers and hold in both
modes.

============  ==============================  =============================
Ports         Maximum                         Minimum
============  ==============================  =============================
Every input   arrives 450 ps after the edge   arrives 30 ps after the edge
Every output  output delay 450 ps             output delay 0 ps
============  ==============================  =============================

An output delay of 450 ps means that the top takes the output 450 ps before
the next edge, so an output reaches the pin at most 661 ps after the edge.
The clock tree balances each bank's clock pin against its insertion delay, so
a spine register fires within a skew k of the bank's registers. The table
below shows why the budgets fit in the core period at SS. Its planned delays
are k of 20 ps, a register clock-to-output q of 110 ps, a pin-to-register path
p of 50 ps inside the bank, 30 ps of wire w between the pin and the spine
register, a 42-bit running-sum adder a of 250 ps (a parallel-prefix adder of
about eight gate levels), and a setup time s of 25 ps. Late paths carry 1.05.

======  ====  =====================================  ====================  =====
Path    Side  Needs (ps)                             Allowed (ps)          Spare
======  ====  =====================================  ====================  =====
Input   Top   k + 1.05 (q + w) = 167                 450                   283
Input   Bank  450 + 1.05 p + s = 528                 1,111 - 30 = 1,081    553
Output  Bank  1.05 (q + p) = 168                     1,111 - 450 - 30      463
                                                     = 631
Output  Top   661 + k + 1.05 (w + a) + s = 1,000     1,111 - 30 = 1,081    81
======  ====  =====================================  ====================  =====

The running-sum adder between the bank's response pins and the spine register
makes the top side of the output path the tightest, and it sets the output
budget. The bank's own side has spare on every path, which its hold repair
and any later logic at the boundary can use. For hold at FF, the spine
register's clock-to-output of about 40 ps and its wire cover the 30 ps
minimum while the skew to the bank stays under about 10 ps, and the top's
hold repair pads any input that falls short. The bank's outputs change at
least one clock-to-output after the edge, which meets the 0 ps minimum.

The top's layout times each bank through a copy of its timing view in which
every input's setup and hold requirement is this budget, counted from the
mean clock arrival that the view gives, so that the top's repair holds every
bank input between 30 and 450 ps. Sign-off and flat timing read the bank's
own views, and flat timing checks every instance against the budgets.

Top ports
~~~~~~~~~

The top's budgets count from the mean arrival of the port's clock at the
top's registers. Every minimum delay is 0 ps.

============================================  ===============  ===========  ============
Ports                                         Clock            Input delay  Output delay
============================================  ===============  ===========  ============
``acc0_*``, ``acc1_*``, ``rst_core_n``        ``clk_core``     400 ps
``hot_ready`` in, the other ``hot_*`` out     ``clk_core``     500 ps       500 ps
``evt_lookup``                                ``clk_core``                  500 ps
``axil_*``, ``rst_axil_n``                    ``clk_axil``     1,100 ps     1,100 ps
``scan_in`` (``shift`` only)                  the chain's      100 ps
                                              clock
``scan_out`` (``shift`` only)                 the chain's                   2,000 ps
                                              clock
============================================  ===============  ===========  ============

Chains 0 to 7 enter their bank straight from the ``scan_in`` pin, so the
scan inputs get 100 ps in ``shift`` mode as in ``func``, which leaves the
wire to the bank within the partition's 450 ps input budget.

``scan_en`` is a constant in each mode. Since every port register stands next
to its pin, the tightest port paths, on the hot-page and event ports, still
have 581 ps for a short wire.

Clock structure
---------------

``clk_core`` enters at the middle of the north edge and runs along the spine
band to the eight bank clock pins and the spine registers. The tree balances
each bank clock pin against the bank's insertion delay from its timing view,
so the spine registers and the bank's own registers see the edge together.
The registers of the center column hang on the same tree.

``clk_axil`` has a small tree in the south of the center column. Its
insertion delay is matched to the mean arrival of ``clk_core``, so the paths
between the domains see only the spread of the ``clk_core`` tree.

Inside the bank the SRAM clock pins hang on the register tree. Clock gates
close the counter-tree groups, the hot list and idle spine stages. Each gate's
test enable is ``scan_en``, which opens every gate in ``shift`` mode, and
each gate's enable includes its domain's registered reset.

Scan
----

Every flop is a scan flop. Each bank has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. At the top, chains 0 to 7 are on ``clk_core``, and chain b
runs through the four chains of bank b in series and through a share of the
top's ``clk_core`` flops. Chain 8 holds every ``clk_axil`` flop of the top. No
chain mixes clocks. The scan flops are swapped in after the floorplan, and
the chains are stitched by location after a first global placement. A scan
shift simulation runs through every chain at the top level.

RTL freeze
----------

The RTL and the outline of both levels are frozen: the bank at 87.912 by
112.320 um (9,874 um²) and the top at 790.344 by 131.760 um (104,136 um²), as
the sections above derive them. Two changes came after the first layouts,
each from a report: the fourth register of each bank's reset stands beside
its bank, because flat timing showed the reset of the outer banks 150 ps past
the partition input budget, and the event output of each spine register is
held clear until its bank's own reset has acted, because the four-state run
showed ``evt_lookup`` unknown for one cycle after reset. After the freeze an
RTL change needs a reason from a report, a review finding or a failing
test.

Release 1.1
-----------

Release 1.1 changes one behaviour of the bank. ``DROPS`` is the only bank
counter that no epoch marker clears. When both lanes hit one bank in every
cycle, the bank takes one access every second cycle and drops the other 1.5
accesses a cycle, so under such an overload the count of release 1.0 wraps at
2^40 after about 14 minutes (2^40 over 1.35e9 drops a second), and software
then reads a small count after the heaviest overload. From release 1.1 ``DROPS``
stops at 2^40 - 1 and holds until a core reset. The *Hot-page tracker
interface* (section Counters) gives the rule for each release. The other
counters and the bins keep wrapping at 2^40.

The change is made as a functional ECO on the released layouts, so that chip
integration receives new views of the bank without a new floorplan,
placement or pin order. The released RTL, testbench and flow stay as they
are, and make still rebuilds the release 1.0 databases from them. The
change itself is a set of patches in ``eco/eco1``, which make applies to a
copy of the sources under ``build/``:

- the RTL patch adds a saturating option to the bank's event counter and
  sets it on the ``DROPS`` instance only,
- the model patch makes the reference model's ``DROPS`` saturate,
- the testbench patch adds the run that preloads ``DROPS`` near its limit.

In the counter, the carry into the upper half already comes from flags
registered with the lower half. The patch adds one condition: a carry while
the upper half is all ones sets both halves to all ones instead. The ECO
stage synthesizes the patched RTL with the released synthesis script,
compares it module by module with the released synthesis, and brings only
the logic of the ``DROPS`` counter that changed into the routed bank database
of release 1.0, where the new cells take free sites and every other cell
stays where it is. The top is not laid out again: its netlist, placement,
clock tree and wires stay those of release 1.0, and only the bank under it
changes.

Release 1.2
-----------

Release 1.2 is a new base of both levels, built so that the next functional
change can be made in metal alone and without changing either abstract. Its
function, ports, pins, pin order and outline are those of release 1.1, and
its sources are the released RTL with ECO 1's patch, as in release 1.1. Both
levels are laid out again from the floorplan of release 1.1, with the same
outline, pins, macro places and power grid, and with two additions: groups
of spare cells, and routing blockages that keep the level's own wires out of
the strip along each pin edge.

Release 1.1 showed the need for both. ECO 1 put its 138 new cells into free
sites, so every mask of the bank changed. The bank's router also laid a net
again along the pin edge, inside the strip that the bank's abstract leaves
open. The abstract changed in all eight instances, and the top had to be
routed again.

``make spares-bank`` and ``make spares-top`` build the two levels in
``build/hpt_bank_spares`` and ``build/hpt_top_spares`` with the released
flow, reading the settings of release 1.2 over each level's own.

Spare groups
~~~~~~~~~~~~

Spare cells are placed in groups. A group holds the cells for one small
change, about 10 to 15 gates of logic in one place, and stands in two
neighbouring rows.

===========  ===========  ====================================================
Kind         Cell         Use in a change
===========  ===========  ====================================================
``inv0``     ``INVx2``    Inversion, and with ``ao22`` a 2:1 multiplexer
``inv1``     ``INVx2``    Inversion
``buf``      ``BUFx4``    Repeater
``nand2``    ``NAND2x1``  First or second level of an AND-OR function
``nor2``     ``NOR2x1``   First or second level of an OR-AND function
``and2``     ``AND2x2``   AND
``or2``      ``OR2x2``    OR
``aoi21``    ``AOI21x1``  Inverted AND-OR
``oai21``    ``OAI21x1``  Inverted OR-AND
``ao21``     ``AO21x1``   AND-OR
``oa21``     ``OA21x2``   OR-AND
``ao22``     ``AO22x1``   Two AND terms ORed, a 2:1 multiplexer with an inverter
``xor2``     ``XOR2x2``   Comparison, parity
``flop``     ``SDFHx1``   Added pipeline register
``tie``      ``TIELOx1``  Holds every input of the group low
===========  ===========  ====================================================

Every cell is a regular-threshold cell (``_ASAP7_75t_R``), the project's
default, and none adds to the SLVT share. A group of 15 cells
takes 6.264 um of row width, 1.691 um² in two rows of 0.27 um.

The mix follows the 138 cells that ECO 1 added to the bank (listed by type
in ``runs/eco1_1.rst``): 36 inverters, 43 AND and OR gates of two to five
inputs, 43 AND-OR and OR-AND cells (14 ``OA331x1``, 11 ``AO32x1``, 6
``AO221x1`` and 12 smaller ones), 8 NAND and NOR gates, 2 ``OAI21x1``, 4
buffers, a full adder and an XOR gate. Inverters and AND and OR gates
dominate, and a group has two inverters and one AND and one OR gate. A
complex cell such as ``OA331x1`` can be built in metal from two levels of
AOI, OAI, NAND and NOR gates. The group therefore holds those and no wide
cell, which would serve one function only. The kit's library has no 2:1
multiplexer, and ``AO22x1`` with an inverter makes one. A flop and a buffer
are what a late fix most often needs beyond logic, for an added pipeline
register or a repeater on a longer wire.

.. list-table::
   :header-rows: 1
   :widths: 14, 8, 26, 18, 8, 10, 16

   * - Level
     - Groups
     - Pattern
     - Spare flops
     - Cells
     - Area
     - Share of the level's cells
   * - ``hpt_bank``
     - 32
     - Grid of 4 by 8
     - 32 on ``clk_core``
     - 480
     - 54.1 um²
     - 1.98% of 24,202
   * - ``hpt_top``
     - 24
     - 16 along the spine band, a grid of 2 by 4 in the center column
     - 16 on ``clk_core``, 2 on ``clk_axil``
     - 354
     - 38.4 um²
     - 1.96% of 18,095

The bank's 480 cells are 448 logic gates and flops and 32 tie cells. At the
top, six groups of the center column have no flop and hold 14 cells each.
The cell counts of the levels are those of their synthesis in release 1.1.

About 2% of each level's cells are spares. ECO 1, a change of one 40-bit
counter, needed 138 cells, about the gates of ten groups, and more once its
complex cells are built from two-level gates. The bank's 32 groups hold a
few changes of that size, or many smaller ones, each near the logic that it
changes. They take 54.1 um², 0.8 points of utilization over the bank's core
of 7,060 um².

Ties and outputs
~~~~~~~~~~~~~~~~

Every logic input of a group, and the data input D of its flop, is tied to
the group's own ``TIELOx1`` on the net ``spare_NN_low``. The gates' outputs
are left open. With every input low, each gate sits in one known static
state, so no input floats and no output toggles. One tie cell for each group
keeps the tie net inside the group's two rows.

The gates, the tie cell and the tie net are ``dont_touch``, so repair never
removes a gate with an open output and never resizes one. An ECO script
clears ``dont_touch`` on the cells and nets that it uses.

Spare flops
~~~~~~~~~~~

A spare flop is an ``SDFHx1`` without ``dont_touch``, because the clock tree
builder stops on a sink that is ``dont_touch``. The floorplan connects its
clock to the net of its clock port, so the tree builder takes it as a sink
and balances it with the registers around it. Its SE is on ``scan_en`` and
its D is tied low.

The spare flops join the scan chains, stitched by location like every other
scan flop, and full scan and the project's scan checks hold with no
exception. Each chain must keep its inversion, because every ``SDFHx1``
inverts (it has only QN), and an odd number of added flops would flip the
chain. The bank's 32 flops add 8 to each of its four chains. At the top,
chains 0 to 7 take equal shares of the top's ``clk_core`` flops by count, so
the 16 ``clk_core`` spare flops add exactly 2 to each. Chain 8 takes every
``clk_axil`` flop, and the 2 ``clk_axil`` spare flops add 2 to it. Every
chain keeps its inversion and its balance, but the lengths change, which is
a change for integration (pattern lengths).

==============================================  ======  ======
Chain                                           1.1     1.2
==============================================  ======  ======
Each of the four chains of a bank               1,196   1,204
Top chains 0 and 4, top's own flops             574     576
Top chains 0 and 4, whole chain                 5,358   5,392
Top chains 1 to 3 and 5 to 7, top's own flops   575     577
Top chains 1 to 3 and 5 to 7, whole chain       5,359   5,393
Top chain 8, ``clk_axil`` flops                 143     145
==============================================  ======  ======

Top chain b runs through the four chains of bank b and its share of the
top's flops, and a whole chain holds 4 x 1,204 + 576 or 577 flops.

Names
~~~~~

The spare cells are named ``spare_NN_KIND``, with NN the group number and
KIND one of the kinds in the table above, and the tie net ``spare_NN_low``.
An ECO script finds every spare with ``get_cells spare_*`` (or by the
database's instance names), the spares of one kind with a pattern such as
``spare_*_nand2``, and the nearest group by location.

In the bank, ``spare_00`` stands at the south-west of the grid, and the
numbers run west to east along each grid line and then line by line to the
north (``spare_31`` at the north-east). At the top, ``spare_00`` to
``spare_15`` stand along the band from west to east and ``spare_16`` to
``spare_23`` in the center column, where ``spare_16`` and ``spare_17`` form
the southern line with the ``clk_axil`` flops.

Placement
~~~~~~~~~

The groups are fixed cells (``FIRM``), placed at the floorplan stage after
the tap cells, the power grid and the pins and before any placement.
Placement, repair and the clock tree then work around them. Each group takes
two neighbouring rows at the free site range nearest its grid point, found
within 8 um, and never enters a pin strip.

In the bank, a grid of 4 columns by 8 lines covers the rows below the strip.
Each grid line spreads its 4 groups evenly over the extent of the rows at its
height, so that beside a macro the groups spread over the free part. Beside
the page-table SRAM the first column's groups start 4.6 um east of its keep-out, where the
global route of release 1.0 reported the bank's tightest area (17.1 to
19.4 um in x, 37.6 to 39.9 um in y, next to the page-table pins).

At the top, 16 groups stand along the middle of the spine band
(y = 121.2 um), spread evenly over the 790 um width, 49.4 um apart. The
middle of the band keeps them away from the pin strip along the north edge
and from the banks' pin edges along the south of the band. A grid of 2 by 4
groups stands in the center column, at x about 384 and 404 um and y about
14.6, 42.4, 70.2 and 98.0 um. The southern line stands near the register
slave, and its two groups hold the ``clk_axil`` flops.

The pattern is built to reach every logic cell of the level within a stated
distance, measured as a Manhattan distance from the cell's centre to the
nearest group's centre on the routed layout.

============  =========================  ===================
Level         Every logic cell within    Half of them within
============  =========================  ===================
``hpt_bank``  22 um                      8 um
``hpt_top``   35 um                      15 um
============  =========================  ===================

``make check-spares`` measures both figures on the routed layouts and fails
when a logic cell stands farther from a group than the first. It also checks
the count of each kind against this plan, and that no spare cell stands in
a pin strip. The figures that the layouts reach are in
``runs/spares_1.rst``.

Spare cells and the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells are not counted against the cell estimates of section Sizes and
are reported apart. Utilization by this project's definition is reported
with and without the spares. The floorplan and utilization checks count the
``spare_*`` cells apart and judge the figure without them.

Pin strips
~~~~~~~~~~

The strip of 1 um along each pin edge holds no wire of the level's own logic
in release 1.2, so the abstract's shapes in the strip come from the pins and
the floorplan alone, and no later change inside the level can move them. In
release 1.1 the bank's own wires stood in that strip (148 shapes on M4, 64
on M5 and 16 on M6 in its abstract) and changed with ECO 1. A cut of routing
capacity did not keep the router out of the strip, and the abstract writer
keeps every via pad or jog of a pin net that lies outside the pin's own
shape. Pin nets must therefore stay out as well.

The bank has hard routing blockages across the strip along its north edge on
M4, M5 and M6, the layers that its abstract leaves open there. On M5 each pin
keeps its own track. The gap around a pin is the pin's width plus the M5
spacing of a wide shape (0.072 um) on each side, 0.168 um in all, because the
router treats a blockage as a wide shape. A pin net therefore leaves its pin
straight along its M5 track. The top has the same blockages on M4 to M6 in
its strips along the north and south edges, with the tracks of its 88 north
pins and 163 south pins open. The blockages are part of the database, and
every later stage and every ECO keeps them.

The bank's abstract then shows in its strip:

- M4 and M6 obstructed across the whole strip, by the blockages and the
  shapes of the supply grid,
- M5 obstructed except a gap of 0.168 um at each pin,
- the pins.

The abstract writer takes the strip's shapes unbloated where blockages fill
the strip, because bloated blockages would close the gaps at the pins.

Release 1.3
-----------

Release 1.3 makes two changes that software can see, one at each level, in
one metal-only ECO on the routed layouts of release 1.2. No cell is added,
removed, moved or resized, fill included. Only metal and via layers change,
and both abstracts stay those of release 1.2. The sources of release 1.3 are
the released RTL with ECO 1's patch and then ECO 2's patches in
``eco/eco2``, which make applies to a copy under ``build/eco2``.

- In the bank, ``DROPS`` becomes an epoch counter. A close marker freezes it
  and an open or resample marker clears it, as for ``ACCESSES``, but at the
  edge at which the marker arrives at the queue, by port order, since drops
  happen there. It still holds at 2^40 - 1 until it is cleared or the core
  is reset. The *Hot-page tracker interface* (section Counters) gives the
  rule at the marker's own edge.
- At the top, reads of ``COUNTER[b][5]`` to ``COUNTER[b][7]`` end with
  SLVERR and zero data after edge n + 2, like any unmapped address, send no
  command to the banks and leave ``READ_HI`` unchanged. Up to release 1.2
  they read as zero with OKAY, so a driver that mistyped a counter index read
  a plausible zero.

Rule at the marker's edge
~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules count every dropped access in exactly one interval between
markers, the same in all eight banks: the marker stands either ahead of the
accesses of its own cycle or behind them. Both can be built from the spare
groups. Release 1.3 takes the first, because the marker already stands ahead
of its own cycle's accesses for ``ACCESSES``, so ``ACCESSES`` plus ``DROPS``
of an epoch equals the bank's sampled accesses between its two markers. The
second needs fewer gates, since a clear through the counter's reset alone
and a held flag read one cycle late would do, but an access of the marked
cycle would then count in ``ACCESSES`` of one epoch and in ``DROPS`` of the
other.

In the RTL patch the bank decodes the marker from its input register, which
is also the queue's input, and keeps one flag that says that ``DROPS`` is
held since a close. In the cycle of a close, and in any later cycle without
a marker while the flag is set, the drops are not counted. An open or
resample marker clears the counter through its clear input, so the counter
takes the drops of the marked cycle from zero.

Top decode
~~~~~~~~~~

The register slave answers a read itself, after edge n + 2, when its
address is not in the curve or counter range, and sends a request to the
core side otherwise. The patch takes counter indices 5 to 7 out of that
range in both places that decode it: the slave's choice to answer, and the
curve engine's start of a command. The slave then answers these reads as
unmapped, and ``READ_HI`` is written only by a curve or counter read that
ends with OKAY, so it keeps its value.

Metal-only ECO
~~~~~~~~~~~~~~

Both changes are made on the routed databases of release 1.2 by a scripted
stage of each level (``flow/common/metal_eco.tcl`` with the level's
``metal_eco.tcl``), followed by the released fill and final scripts. The
stage reads the change as gates of the spare kinds, written by hand in
``eco/eco2``, whose nets are new or named by a pin of the layout. It
connects each gate to a spare cell, routes only the nets whose pins changed,
and checks that no cell was added, removed, moved or resized. The fill stage
then finds no free site, so the fill stays as it was. Sign-off proves each
changed layout against a synthesis of the patched sources (``equiv``) and
against the patched RTL (``rtl``).

Each gate takes the free spare of its kind that is nearest to its anchor, by
Manhattan distance between cell centres, the lower group first on a tie. The
anchor is a cell of the layout that the gate feeds or reads, or a gate of
the change that is already placed, which keeps a chain of gates in one
group. A used spare leaves ``dont_touch``, its inputs that the gate leaves
unnamed stay on the group's tie net, and a used spare flop keeps its clock,
scan enable and place on its chain. ``make check-spares`` counts the spares
used and left by kind and group, and fails on a used gate with an open input
or an unused one off its tie net.

In release 1.2 the bank's drop logic sits near its north-west corner, next
to the marker and lane registers, and the ``DROPS`` counter 50 um east of
it. Its increment is one of the bank's longest path
families: the queue count's compare reaches the counter's carry chain and
the all-ones flags, and the worst of these paths had +65.0 ps of slack at
SS in the flow's timing of 1.2 with extracted wires, the bank's worst path.
The lane register outputs reach the same gates 70 to 130 ps before the
count. So the gates of the change take the held state in beside the lane
inputs, not in series with the count:

============================  ================================================
Function                      Gates
============================  ================================================
Held flag                     A spare flop, set by a close and cleared by
                              reset, an open or a resample, in one gate
Two-drop term                 The both-lanes input of its AND gate, taken
                              through an OR-AND gate with the held state
No-drop term                  Both lane inputs of its AND-OR gate, taken
                              through an AND-OR gate with the held state. The
                              queue keeps a copy of the term as it was.
Clear, upper bits and flags   The reset inputs of their next-state gates,
                              driven from reset or an open or resample marker
Clear, bits 1 and 0           A 2:1 multiplexer ahead of each flop, which
                              loads the marked cycle's one-drop or two-drop
                              term, taken where the drop logic drives it
============================  ================================================

The all-ones flag of the lower half reads bit 0's next state for its reset,
so it takes the clear through one more AND gate. The counter's own feedback
into its adder is left alone, because it starts the longest paths. All 21
gates come from the four groups nearest to the drop logic and the counter
(groups 27, 28, 29 and 31). ``runs/eco2_1.rst`` lists them with their
distances and the slack before and after.

At the top, u_axil's ``read_addr`` register drives the decode of bit 7
through one buffered net and an inverter, whose output also holds the
register's own value. Four gates of group 17, 12 um from the decode, form
bit 7 for the decode alone, low for a counter address with index 5 to 7, in
both polarities. The register's own hold path keeps the true bit.

Release 1.4: the 1 GHz grade
----------------------------

Release 1.4 adds a faster speed grade of the block for the controller's
faster product. The grade has the function of release 1.3, cycle for cycle
at every port, and its pins, pin order, outline, layers and scan chains. Only
the clock periods change, so integration changes its timing views, clock
periods and power figures and nothing else. The 900 MHz grade stays as
released in 1.3.1, and ``make signoff`` builds and signs off both.

========================  ========================  ============================
Item                      900 MHz grade             1 GHz grade
========================  ========================  ============================
Sign-off configurations   ``hpt_bank_eco2``,        ``hpt_bank_1ghz``,
                          ``hpt_top_eco2``          ``hpt_top_1ghz``
Functional constraints    ``hpt_bank.func.sdc``,    ``hpt_bank_1ghz.func.sdc``,
                          ``hpt_top.func.sdc``      ``hpt_top_1ghz.func.sdc``
``clk_core`` in ``func``  1.111 ns                  1.000 ns
``clk_axil`` in ``func``  2.222 ns                  2.000 ns
Both clocks in ``shift``  10 ns                     10 ns
========================  ========================  ============================

Every other target is unchanged: 30 ps of setup and 8 ps of hold
uncertainty, 5% OCV, hold also at FF, the port delays of 400, 500 and
1,100 ps, SLVT at most 25% of cells, IR drop within 1% in the bank and 2% at
the top, the layers, the channels and the starting utilization. The grade's
functional constraints differ from release 1.3's in their title and their
``create_clock`` lines alone, which ``make grade-compare`` checks. The
``shift`` constraints serve both grades.

The grade's sources are release 1.3's, the released RTL with ECO 1's and
ECO 2's patches, and its testbench is release 1.3.1's, unchanged. It takes
its clock from sign-off's period, so the workload run gives the grade's
power at 1.0 ns.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts, timed at the grade's periods with their own
extracted parasitics (run ``grade_timing_1``), miss setup at SS by up to
49.3 ps in the bank and 40.7 ps at the top, and meet hold at FF:

================================  ===========  =====================================
Path family                       At 1.0 ns    Cause
================================  ===========  =====================================
``DROPS`` increment               -49.3 ps     Queue count compare into the
                                               counter's carry and all-ones flags
Counter and bin increments        -39.5 ps     Scaled distance into the range
                                               counter's carry
Hot list's sorted insert          -30.2 ps     Offer compare through a chain of
                                               AND-OR gates over the 16 entries
Bin product                       -25.4 ps     Tree count into the scaling product
Hit check                         -12.2 ps     Way compare into the victim choice
Page-table read to hit check      +145.8 ps    SRAM clock-to-output and wire
Counter-tree update               +77.1 ps     Hit result into the tree's levels
Running sum into the curve        -40.7 ps     42-bit add of the spine's last stage
engine (top)                                   into ``u_mrc``
AXI4-Lite ports (top)             +422.9 ps,   Registered at the ports, so the
                                  +665.3 ps    222 ps that they lose is spare
================================  ===========  =====================================

Every failing family is logic between registers inside one unit, mapped for
1.111 ns. None is a pipeline limit: the page-table read and the counter-tree
update, the loop that the requirements name, keep their slack, and the port
paths of both levels are registered. The grade therefore needs about 50 ps
from synthesis and repair, not an RTL change.

How the grade closes
~~~~~~~~~~~~~~~~~~~~

Both levels are laid out again with the released flow and release 1.2's
floorplan settings, from a synthesis at the grade's period:

- Synthesis maps the same RTL for 1.0 ns. It uses LVT and SLVT cells on the
  failing families where release 1.2's synthesis, at 1.111 ns, traded the
  spare time for area, for the same cell count within 0.4%.
- The floorplan, macro sites, pin strips and spare groups are those of
  release 1.2, so the counter, lookup and tree units stand beside the
  page-table pins as before.
- The repair after the clock tree and at global route closes the rest, with
  SLVT at 2.1% of the bank's cells and 6.3% of the top's.

============================  ===========  ===========
Path family                   Release 1.3  1 GHz grade
                              at 1.0 ns
============================  ===========  ===========
``DROPS`` increment           -49.3 ps     +42.2 ps
Counter and bin increments    -39.5 ps     +33.4 ps
Hot list's sorted insert      -30.2 ps     +56.1 ps
Hit check                     -12.2 ps     +76.5 ps
Page-table read to hit check  +145.8 ps    +214.1 ps
Counter-tree update           +77.1 ps     +74.8 ps
Running sum (top)             -40.7 ps     +57.4 ps
AXI4-Lite inputs (top)        +422.9 ps    +461.7 ps
============================  ===========  ===========

An RTL change of the grade would be a patch on release 1.3's sources in a
folder of its own, with the report and path that called for it, proved equal
to release 1.3's sources at the level's ports from the core reset, whether or
not it moves registers, and its modules' mutants would have to meet the bars
with the frozen bench. The grade needed none.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.2's 32 spare groups in the bank and 24 at the
top. ECO 2's held flag of ``DROPS`` is a register of the grade's RTL, which
release 1.3 had placed on the flop of spare group 29. Group 29 is therefore
placed without its flop, so that the bank keeps 4,816 scan flops in four
chains of 1,204, and every chain of the top keeps release 1.3's length and
inversion. ``make check-spares`` holds the grade's bank to 31 spare flops.

Partition budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition budgets of section Budgets stay as they are, one set for all
eight instances. With the same planned delays, the table at 1.0 ns is:

======  ====  =====================================  ====================  =====
Path    Side  Needs (ps)                             Allowed (ps)          Spare
======  ====  =====================================  ====================  =====
Input   Top   k + 1.05 (q + w) = 167                 450                   283
Input   Bank  450 + 1.05 p + s = 528                 1,000 - 30 = 970      442
Output  Bank  1.05 (q + p) = 168                     1,000 - 450 - 30      352
                                                     = 520
Output  Top   550 + k + 1.05 (w + a) + s = 889       1,000 - 30 = 970      81
======  ====  =====================================  ====================  =====

A bank output may now reach its pin 550 ps after the edge, 111 ps earlier
than at 900 MHz, so on the planned delays the top side of the output keeps
its 81 ps and the bank's side gives up 111 ps that it does not need. Hold
does not depend on the period. The top's layout times every bank through a
copy of its view with these budgets at 1.0 ns, and flat timing holds every
instance to them at SS and FF.

The measured top side of the response outputs is longer than planned, at
both grades. Run ``grade_timing_1`` found 695 ps from a bank's response pin
through the buffer, the bank's term and the tap's 42-bit add to the spine
register, against the 294 ps of 1.05 (w + a), so the spine register takes a
response no later than about 255 ps after the edge, not at the 550 ps that
the output budget grants. Every instance meets timing because the banks
deliver their responses by about 240 ps, and flat timing checks both levels
together, but a bank change that used the output budget would fail the top.
The fix, an output delay near 745 ps on the response outputs or the planned
prefix adder in the spine tap, changes the budgets or the top's logic of
both grades, and is left open as a known weakness.

Metal-only changes on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare cell is RVT, and a change made from spare gates adds their delay
to the paths that it joins (ECO 2 cost the bank 5.9 ps, its first version
30 ps). Both grade configurations therefore hold at least 10 ps of setup
slack at SS as a goal of their own, and a metal-only change on the grade
must keep that goal, not only 0 ps. The grade's layouts leave 33.4 ps in the
bank and 57.4 ps at the top.

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload run at 1.0 ns gives 25.27 mW for each bank and 208.2 mW for the
top with its banks, 7% more than at 900 MHz. The static drop rises to 0.849%
in the bank and 1.720% at the top, 2.569% together, within each level's
share. The power grids of both levels are release 1.2's, and no supply pin
changes.

Release 1.4.1
-------------

Release 1.4.1 changes the register slave of the top at both grades, for two
cases at a register reset. The banks, their layouts and views, and every
port, pin, latency and figure outside these cases stay those of releases
1.3.1 and 1.4.

- ``axil_bvalid`` and ``axil_rvalid`` are low after every edge at which
  ``rst_axil_n`` is sampled low, as the AXI reset rule asks. Both valids
  were cleared by the registered register reset alone, which is high one
  ``clk_axil`` edge after the pin is first sampled low, so a response that
  fell due at that first edge was given.
- A resample marker placed before a register reset loads the ``SCALE``
  value that was written with it in every bank. The bank copies its staged
  ``SCALE`` when it issues the marker, up to about 16 edges after the marker
  arrives behind a full queue, and the top refreshed every staged copy with
  the reset value a few edges into the register reset. A bank with a backlog
  therefore scaled the epoch by 8 while the other banks used the written
  value.

The interface gives the rules that result (sections Clocks and resets, Epoch
markers, Register transfers and Partition ports).

Register slave
~~~~~~~~~~~~~~

Both valid registers are also cleared when the ``rst_axil_n`` pin is low, as
the three ready outputs already were. The state machines still move at the
first edge of the reset and are cleared at the next one, so no other output
changes.

The 52-edge wait of an ``EPOCH`` write was counted in ``u_axil`` under the
registered register reset, which ended it with the write. The count now
starts when the write enters its wait, counts down on every ``clk_axil``
edge and is cleared only by the core reset, which clears the marker with the
banks. While it runs, the write channel's readies stay low and the command
register holds back the configuration write of ``SCALE``. The refresh after
a register reset therefore reaches the banks only after the marker has left
every queue, which the response time n + 52 already promises, and it is
sent before any write after the reset can be taken. Without a register reset the count runs only
while the write channel is busy with the ``EPOCH`` write, and the
configuration write never waits for it, so every other case keeps its
edges. The least spacing of two markers at a bank becomes 54 edges, from 8.

The change adds no register and no port of the block. It stands as ``eco/eco3/rtl.patch``
on release 1.3's sources (ECO 1's and ECO 2's patches), with the bench and
case changes in ``eco/eco3/bench.patch``, and ``rtl/`` and the earlier
patches stay as they are.

Layouts
~~~~~~~

The top of each grade is laid out again from the patched sources by the
released flow, on release 1.2's floorplan with its spare groups and pin
strips, with release 1.3's pins, pin order and outline as frozen items of
its sign-off configuration: ``hpt_top_eco3`` at 900 MHz with the banks of
``hpt_bank_eco2``, and ``hpt_top_1ghz_eco3`` at 1 GHz with the banks of
``hpt_bank_1ghz``. A metal-only change on the routed tops was not taken. It
would need about a dozen spare gates in the center column's groups for the
count's new load and clear, by a count of the patch's logic, against one new
layout of two to three minutes for each top, in which synthesis and
sign-off's equivalence check cover the whole change. The 1 GHz top keeps its goal of 10 ps of setup slack.
