# Hot-page tracker

The hot-page tracker watches the two access streams of a CXL memory-expander
controller and measures, for a sampled set of 4 KB pages, how many distinct
pages were touched between two accesses to the same page. Eight bank
partitions (`hpt_bank`) each track 1,024 sampled pages, keep a histogram of
reuse distances in 64 log-spaced bins and a sorted list of their hottest
pages. The top level (`hpt_top`) hashes and samples the streams, sends each
sampled access over a 2x8 crossbar to its bank, merges the bank lists into a
global top 32 that it pushes to the migration engine, and returns the
miss-ratio curve over AXI4-Lite. The block is built in ASAP7 for 900 MHz at
the slow corner (SS, 0.63 V, 100 C), with 24 SRAMs.

![Routed top level: eight banks, the spine band along the north edge and the center column](runs/hpt_top_routed.png)

**Release 1.2** is a new base of both levels for changes late in a chip's
schedule, with the function, ports, pins, pin order and outline of release
1.1 (*Hot-page tracker specification*, section Release 1.2). Both levels are
laid out again from 1.1's floorplan with groups of spare cells (32 in each
bank, 24 at the top, about 2% of each level's cells), so that the next
functional change can be made in metal alone, and with routing blockages
that keep each level's own wires out of the 1 um strips along its pin edges,
so that such a change leaves both abstracts as they are. The release run of 1.2 (`make signoff` from a
clean checkout of commit `e45140b`, then `make handoff` for each release,
recorded in `runs/release_4.rst`) gave SIGNOFF PASS at all six
configurations, `hpt_bank`, `hpt_top`, `hpt_bank_eco1`, `hpt_top_eco1`,
`hpt_bank_spares` and `hpt_top_spares`, and the project's scripts passed on
all three pairs. `signoff/pending` is empty.

**Release 1.1** changes one behaviour of the bank: `DROPS` stops at 2^40 - 1
instead of wrapping (*Hot-page tracker specification*, section Release 1.1).
It is built as a functional ECO on the routed layouts of release 1.0: the
patches in `eco/eco1` apply to a copy of the sources, and a scripted stage
brings the changed logic of the `DROPS` counter into the bank's routed
database, with every cell of release 1.0 in its place. The top keeps its
netlist, placement and clock tree, and its own ECO stage routes again the
few nets that come near shapes of the bank's pin edge that the bank's ECO
changed.

| Release | Change | Release run | Record |
| --- | --- | --- | --- |
| 1.0 | first hand-off | commit `cf30f89`, release commit `f241700` | `runs/release_1.rst` |
| 1.1 | `DROPS` stops at 2^40 - 1, ECO 1 | commit `5d9a9f4`, release commit `8bcc61d` | `runs/release_3.rst`, `runs/eco1_1.rst` |
| 1.2 | spare cells and blocked pin strips, function of 1.1 | commit `e45140b` | `runs/release_4.rst`, `runs/spares_1.rst` |

## Targets and results

Figures of release 1.2 come from its release run (`release_4`, commit
`e45140b`), in the configurations `hpt_bank_spares` and `hpt_top_spares`.
SRAM timing rests on typical-only views, so every figure through an SRAM is
an estimate. The figures of releases 1.0 and 1.1 are in `runs/release_1.rst`,
`runs/release_3.rst` and `doc/release_notes.rst`, and both releases are
side by side with 1.2 in `runs/spares_1.rst`.

| Target | Specification | Bank | Top | Source |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 900 MHz, 30 ps uncertainty, 5% OCV | >= 0 | +67.6 ps | +70.3 ps | sign-off |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +9.9 ps | +7.1 ps | sign-off |
| Flat timing across both levels, extracted, SS setup and FF hold | >= 0 | +61.6 ps, +6.5 ps | | `make spares-scripts` |
| Every bank instance within the partition budgets (30 to 450 ps in, 450 ps out) | all | all eight, earliest input 39.3 ps | | `make spares-scripts` |
| Ingest latency, empty queue | <= 8 cycles | 7, all eight banks | | bench |
| Bin read latency | <= 11 cycles | 10 | | bench |
| Bank throughput | 1 access in 2 cycles | 2.0 cycles an access | | bench, `test=workload` |
| `DROPS` at its limit | min(DROPS + n, 2^40 - 1) | held, banks 0 and 5, every bit | | `make eco1-bench` |
| SLVT share of cells | <= 25% | 1.2% | 5.3% | `make spares-scripts` |
| Static IR drop, VDD | <= 3% per rail, 1% bank + 2% top | 0.695% | 1.604% | sign-off, sum 2.30% by `make spares-scripts` |
| Bank utilization, the specification's definition | 52% | 52.2% (53.0% with spares, 65.2% with macros) | | `make spares-scripts` |
| Channels between partitions | <= 10 um | | 6.02 um | `make spares-scripts` |
| Outline, pins, pin order | those of release 1.1 | 87.912 x 112.320 um, unchanged | 790.344 x 131.760 um (5.998:1), unchanged | sign-off goals and frozen |
| Signal layers, supply pins | bank M1-M6, top to M7, power M8-M9 | M2-M6, pins on M6 | M2-M7, pins on M9 | sign-off routing, `make spares-scripts` |
| Cells | bank about 24,000, top about 16,000, spares apart | 24,202, and 480 spares | 18,095, and 354 spares | sign-off size, `make check-spares` |
| Spare groups, every logic cell within | bank 22 um, top 35 um | 32 groups, 21.7 um | 24 groups, 34.6 um | `make check-spares` |
| Pin strips | no wire of the level's own | blocked on M4-M6, M5 open at the 170 pins | blocked on M4-M6, M5 open at the 251 pins | `runs/spares_1.rst` |
| DRC, LVS | clean | 0 judged markers, pass | 0 judged markers, pass | sign-off |
| Line and branch coverage | >= 90% | 99.56%, 98.59% | 99.68%, 99.13% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27, 19 | 30, 19 | sign-off mutants |
| Scan shift through every chain | all 9 chains | 4 chains of 1,204 | pass, 5,392 or 5,393 and 145 flops | `make spares-scripts` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

The cell counts are held to the specification's estimates and leave the
spare cells out. The limits' `cells` setting is a synthesis ceiling of
twice each estimate (see the specification, Sizes).

## Running it

The test command is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both
levels of release 1.0, the bank's flow through global placement with its
floorplan and scan check (and that check failing on a faulty case), the
equivalence proof of that netlist against the RTL, and sign-off's early
checks on the placed bank and the synthesized top. For ECO 1 it applies the
patches to a copy of the sources and runs sign-off's lock, design, bench,
coverage and mutant checks on `hpt_bank_eco1`, lock, design and bench on
`hpt_top_eco1`, and the patched bench's limit run with its faulty counters
(`make eco1-bench`, `make eco1-bench-bad`). For release 1.2 it runs
sign-off's lock and design checks on `hpt_bank_spares` and `hpt_top_spares`.
`.ci/run` calls it from a clean checkout.

Some checks run only in `make signoff`:

- every layout, timing and equivalence check of the ECO 1 and release 1.2
  configurations, since they need the routed layouts;
- the coverage and mutants of `hpt_top_eco1`, since the patch leaves the
  top's RTL as it is and the twelve runs of the patched bench list behave as
  the released ones, whose coverage and mutants CI runs on `hpt_top`;
- the bench, coverage and mutants of `hpt_bank_spares` and `hpt_top_spares`,
  which read the same sources and bench as `hpt_bank_eco1` and
  `hpt_top_eco1`, whose checks CI runs, and would add about 9,000
  core-seconds to a CI run that keeps every core busy already;
- the patched bench's random-start and long runs (`make eco1-bench-random`,
  `make eco1-bench-long`), which take 1.5 and 3 minutes.

`make signoff` rebuilds both levels of release 1.0 from the RTL to GDS and
runs the sign-off command on each, then runs the ECO stage on the bank's
routed database (`make eco1-bank-final`), writes the changed bank's views
and the top's GDS with it, and runs the sign-off command on `hpt_bank_eco1`
and `hpt_top_eco1`. It lays out both levels of release 1.2 (`make
spares-bank-views`, `make spares-top-gds`) and runs the sign-off command on
`hpt_bank_spares` and `hpt_top_spares`. It runs the project's own scripts on
each pair: `make checks` (targets that sign-off does not measure), `make
flat-timing` (both levels flat at SS and FF, every bank instance against the
partition budgets), `make scan-sim` (a shift through every scan chain of the
layout netlists), `make fourstate` and `make fourstate-netlist` (no control
output unknown after reset, on the RTL and on the routed netlists), the
testbench runs that stay out of sign-off's list, the equivalence proofs of
the changed banks against the patched RTL (`make eco1-equiv`, `make
spares-equiv`), and for release 1.2 the spare cell check (`make
check-spares`). `make eco1-scripts` and `make spares-scripts` run the
scripts on the pairs of releases 1.1 and 1.2, and `make signoff-spares`
signs off release 1.2 alone. It all takes about 140 minutes. After it, `make handoff`
writes the views of release 1.2 into `build/handoff`, and `make handoff
HANDOFF_RELEASE=1.1` or `1.0` those of the earlier releases into
`build/handoff-1.1` or `build/handoff-1.0`; each reads its LEF and Liberty
views back against the routed DEF. `make help` lists the stages of each
level.

The flow needs:

- the sign-off command `signoff`, which judges every level;
- the synthesis, layout, equivalence and four-state simulation tools that
  `tools/README.rst` lists with their versions and steps;
- OpenROAD, KLayout, Verilator and Python 3, with the ASAP7 platform of
  OpenROAD-flow-scripts under `/opt/orfs/flow/platforms/asap7`.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | The plan: clocks, resets, pipelines, memories, floorplan, budgets, power and scan |
| `doc/interface.rst` | Ports, registers, timing and behaviour, in full |
| `doc/bank_pipeline.rst`, `doc/top_pipeline.rst` | Each level's pipeline edge by edge |
| `doc/design_review.rst` | Failing cases found in review, their fixes and the runs that cover them |
| `doc/test_plan.rst` | The testbench's runs, what each checks, and the reset test matrix |
| `doc/integration.rst` | Hand-off views, floorplan note, power, clocks and budgets for chip integration |
| `doc/release_notes.rst` | What releases 1.0, 1.1 and 1.2 contain and their known limits |
| `runs/` | The runs table, a record of each deciding run, report excerpts and pictures |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `mem/` wrappers, `bank/` the partition, `top/` the top level |
| `sim/models/` | Simulation models of the SRAMs and the clock gate |
| `model/` | Reference model and the generator of the bench cases |
| `tb/`, `tests/` | The self-checking testbench, its cases, and the project's own scripts' cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts of each level, and the settings of release 1.2 |
| `scripts/` | The project's own checks and utilities |
| `signoff/`, `designs/` | Sign-off configurations, the locked limits and the open items |
| `eco/eco1/` | ECO 1: the RTL, model and testbench patches, faulty counters, and the make includes of its runs and picture |
| `tools/` | Everything that names a particular tool |
