Bank placement, first full run
==============================

The bank was taken from the first synthesis through floorplan, scan swap,
power grid, pins, a first placement for the scan chains, timing-driven global
placement, repair and detailed placement (``make bank-place-detail``). Timing
is at SS with RVT, LVT and SLVT, the scan flops, the 41 clock gates, 5%
derates (10% on the macros), 30 ps setup and 8 ps hold uncertainty, an ideal
clock and placement parasitics. The flow reads the functional constraints with
``scan_en`` left free, so the shift paths are timed too.

Results
-------

==================  ========  =======  ========  ========  ==========
Stage               WNS (ps)  TNS      Hold      Overflow  Area (um²)
==================  ========  =======  ========  ========  ==========
Synthesis            -22.1     -96.2                         3,324
Global placement    +107.7       0                  0.099    3,784
Repair               +57.8       0
Detailed placement   +42.8       0      +36.7               3,822
==================  ========  =======  ========  ========  ==========

Area is standard cells and taps. Repair found no setup miss, and it spent
about 50 ps of the slack on threshold swaps and smaller cells (1,477 cells
resized, 1,245 of them to another flavour). The SLVT share after detailed
placement is 2.8% (703 of 25,155 cells). No slew, capacitance or fanout limit
is broken.

Worst paths
-----------

======================================  ==========================================  =======
Start                                   End                                         Slack
======================================  ==========================================  =======
``u_queue/issue_valid``                 ``u_accesses/low[19]``                      +42.8
``u_hotlist/op[5]``                     ``u_hotlist/slot[13].held_key[2]``          +76.6
``u_queue/issue_valid``                 ``u_accesses/low_ones``                     +76.6
``u_lookup/first_slot[0]``              ``u_lookup/second_live[1]``                 +91.6
``u_lookup/first_key[5]``               ``u_lookup/second_oldest[1]``               +102.3
``u_bins/scaled[5]``                    ``u_range/low_ones``                        +108.3
======================================  ==========================================  =======

The worst path is the low half of the ``ACCESSES`` counter. Synthesis built
its 20-bit increment as a ripple of 14 OR gates (about 45 ps each) because
its estimate met the clock. It meets here, but it is the first path to watch
once the clock tree adds skew. The hot list's path is the key and way compare
of the offer with each entry, followed by the running OR over the 16 entries
and the shift select. The page-table read data reaches ``second_oldest`` with
320 ps to spare, so the SRAM loop that the plan names as the risk is not
critical. These paths went to the RTL designers with their logic.

Floorplan and checks
--------------------

The picture ``runs/hpt_bank_placed.png`` is drawn from the placed DEF by
``make bank-picture``.

``make bank-check`` passes: utilization 52.0% by the specification (3,673 um²
of cells over 7,060 um² of rows) and 61.3% as sign-off counts it, the page
table MY at the west edge, the slot map and register file R0 at the east
edge, no row or cell within 2.16 um of a macro, all 170 pins on M5 at the
north edge in interface order, supply wires on M1 to M6, and four chains of
1,196 scan flops each. ``make bank-check-bad`` shows the check failing on
``tests/cases/hpt_bank_bad_floorplan.tcl``.

The netlist of global placement is equivalent to the RTL with ``scan_en`` held
at 0 (``make bank-equiv``, about 15 s).

Sign-off's early run on the placed DEF passes lock, placement (taps),
constrained and exceptions, and fails ``sdc`` in both modes only because the
configuration has no ``[[timing.port]]`` entry yet: the SDC's budgets (0.03 to
0.45 ns in, 0 to 0.45 ns out, ``BUFx4_ASAP7_75t_R``, 5 fF) were read, and a
copy of the configuration with that entry passed.

Run times
---------

On 6 threads: synthesis 7 s, floorplan 3 s, scan placement 5 s, global
placement 10 s, repair 6 s, detailed placement 2 s. ``make bank-ci`` from an
empty build folder took 2 min 22 s, of which the early sign-off run took about
110 s.

Not checked
-----------

The clock tree, routing, hold at FF and IR drop were not run, and the
timing here rests on typical-only SRAM views, so the figures are estimates.
