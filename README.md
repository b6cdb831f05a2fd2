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

**Both levels passed their full sign-off runs (SIGNOFF PASS).** Two project
items stay open in `signoff/pending`: the supply pins' extra layers and the
locked cell limits. The figures below are from earlier runs; the passing runs'
figures are in `runs/signoff.csv` and the top's records under `runs/`.

## Targets and results

Figures come from the sign-off command unless the source says otherwise.
The bank's run is on its second routed layout (commit `ec980e6`, run
`hpt_bank_route_2`); the top's is on its routed layout of commit `24af032`
(runs `hpt_top_route_1` and `hpt_top_route_2`), which is one RTL change
behind the frozen RTL. SRAM timing rests on typical-only views, so every
figure through an SRAM is an estimate.

| Target | Specification | Bank | Top | Source |
| --- | --- | --- | --- | --- |
| Setup slack at SS, 900 MHz, 30 ps uncertainty, 5% OCV | >= 0 | +56.5 ps | +47.8 ps | sign-off |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +11.7 ps | +7.7 ps | sign-off |
| Flat timing across both levels, SS setup and FF hold | >= 0 | +52.8 ps, +7.7 ps | | `make flat-timing`, run `checks_1` |
| Every bank instance within the partition budgets (30 to 450 ps in, 450 ps out) | all | all eight | | `make flat-timing`, run `checks_1` |
| Ingest latency, empty queue | <= 8 cycles | 7, all eight banks | | bench, `test=workload` |
| Bin read latency | <= 11 cycles | 10 | | bench |
| Bank throughput | 1 access in 2 cycles | 2.0 cycles an access | | bench |
| SLVT share of cells | <= 25% | 1.9% | 2.1% | `make checks` |
| Static IR drop | <= 3% per rail, 1% bank + 2% top | 0.41% | 1.00% | sign-off |
| Bank utilization, the specification's definition | 52% | 51.9% (63.9% with macros) | | `make checks` |
| Channels between partitions | <= 10 um | | 6.02 um | `make checks` |
| Outline | 6:1 strip | 87.912 x 112.320 um | 790.344 x 131.760 um (5.998:1) | sign-off placement |
| Signal layers | bank M1-M6, top to M7 | M1-M6 | M2-M7 | sign-off routing |
| Cells | bank about 24,000, top about 16,000 | 23,896 (`HOT_DEPTH` 16) | 18,129 | sign-off size |
| DRC, LVS | clean | 0 markers, pass | 30,894 V5/V6 markers, LVS pass | sign-off |
| Line and branch coverage | >= 90% | 100%, 99.05% | 99.92%, 99.34% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27, 19 | 29, 19 | sign-off mutants |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (commit `0c41c99`) | sign-off |

## Running it

The test command is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the
bank's flow through global placement with its floorplan and scan check (and
that check failing on a faulty case), the equivalence proof of that netlist
against the RTL, and sign-off's early checks on the placed bank and the
synthesized top. `.ci/run` calls it from a clean checkout.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on the bank and then on the top, and runs the project's own
scripts: `make checks` (targets that sign-off does not measure),
`make flat-timing` (both levels flat at SS and FF), `make scan-sim` (a shift
through every scan chain of the layout netlists) and `make fourstate` (no
control output unknown after reset). `make handoff` collects the hand-off
views. `make help` lists the stages of each level.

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
