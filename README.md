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

**The design is not signed off.** Every open item stands in
`signoff/pending` with its figure and cause.

## Targets and results

RESULTS_TABLE

## Running it

The test command is:

    make ci

It runs sign-off's lock, design, bench and mutant checks on both levels, the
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
| `scripts/` | The project's own checks and helpers |
| `signoff/`, `designs/` | Sign-off configurations, the locked limits and the open items |
| `tools/` | Everything that names a particular tool |
