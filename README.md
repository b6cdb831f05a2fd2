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

**Both levels are signed off.** The release run of 1.0 (`make signoff` from a
clean checkout of commit `cf30f89`, then `make handoff`, recorded in
`runs/release_1.rst`) gave SIGNOFF PASS at `hpt_bank` and at `hpt_top`, and
the project's own scripts (`make checks`, flat timing, scan shift, the
four-state runs and the testbench runs by hand) passed on the same layouts.
`signoff/pending` is empty. The layouts are those of run `closure_1`
(`runs/closure_1.rst`), whose figures the release run repeated.

## Targets and results

Figures come from the release run (`release_1`, commit `cf30f89`), which
repeated those of run `closure_1`, unless the source says otherwise. SRAM
timing rests on typical-only views, so every figure through an SRAM is an
estimate.

| Target | Specification | Bank | Top | Source |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 900 MHz, 30 ps uncertainty, 5% OCV | >= 0 | +76.2 ps | +81.7 ps | sign-off |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +11.5 ps | +7.5 ps | sign-off |
| Flat timing across both levels, extracted, SS setup and FF hold | >= 0 | +75.5 ps, +7.5 ps | | `make flat-timing` |
| Every bank instance within the partition budgets (30 to 450 ps in, 450 ps out) | all | all eight, earliest input 35.7 ps | | `make flat-timing` |
| Ingest latency, empty queue | <= 8 cycles | 7, all eight banks | | bench |
| Bin read latency | <= 11 cycles | 10 | | bench |
| Bank throughput | 1 access in 2 cycles | 2.0 cycles an access | | bench, `test=workload` |
| SLVT share of cells | <= 25% | 2.1% | 4.6% | `make checks` |
| Static IR drop, VDD | <= 3% per rail, 1% bank + 2% top | 0.41% | 1.59% | sign-off, sum 2.01% by `make checks` |
| Bank utilization, the specification's definition | 52% | 51.9% (63.9% with macros) | | `make checks` |
| Channels between partitions | <= 10 um | | 6.02 um | `make checks` |
| Outline | frozen at RTL freeze | 87.912 x 112.320 um | 790.344 x 131.760 um (5.998:1) | sign-off goals |
| Signal layers, supply pins | bank M1-M6, top to M7, power M8-M9 | M2-M6, pins on M6 | M2-M7, pins on M9 | sign-off routing, `make checks` |
| Cells | bank about 24,000, top about 16,000 | 23,896 (`HOT_DEPTH` 16) | 18,095 | sign-off size |
| DRC, LVS | clean | 0 judged markers, pass | 0 judged markers, pass | sign-off |
| Line and branch coverage | >= 90% | 100%, 99.05% | 99.92%, 99.34% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27, 19 | 30, 19 | sign-off mutants |
| Scan shift through every chain | all 9 chains | | pass | `make scan-sim` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

The cell counts are held to the specification's estimates. The limits'
`cells` setting is a synthesis ceiling of twice each estimate (see the
specification, Sizes).

## Running it

The test command is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the
bank's flow through global placement with its floorplan and scan check (and
that check failing on a faulty case), the equivalence proof of that netlist
against the RTL, and sign-off's early checks on the placed bank and the
synthesized top. `.ci/run` calls it from a clean checkout.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on the bank beside the top's layout and then on the top, and runs
the project's own scripts: `make checks` (targets that sign-off does not
measure), `make flat-timing` (both levels flat at SS and FF, every bank
instance against the partition budgets), `make scan-sim` (a shift through
every scan chain of the layout netlists) and `make fourstate` (no control
output unknown after reset), then the testbench runs that stay out of
sign-off's list (`make bench-random`, `make bench-long`). It takes about an
hour. After it,
`make handoff` writes the hand-off views into `build/handoff` and reads each
LEF and Liberty view back against its routed DEF. `make help` lists the
stages of each level.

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
| `doc/release_notes.rst` | What release 1.0 contains and its known limits |
| `runs/` | The runs table, a record of each deciding run, report excerpts and pictures |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `mem/` wrappers, `bank/` the partition, `top/` the top level |
| `sim/models/` | Simulation models of the SRAMs and the clock gate |
| `model/` | Reference model and the generator of the bench cases |
| `tb/`, `tests/` | The self-checking testbench, its cases, and the project's own scripts' cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts of each level |
| `scripts/` | The project's own checks and utilities |
| `signoff/`, `designs/` | Sign-off configurations, the locked limits and the open items |
| `tools/` | Everything that names a particular tool |
