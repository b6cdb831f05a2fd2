# Hot-page tracker

The hot-page tracker watches the two access streams of a CXL memory-expander
controller and measures, for a sampled set of 4 KB pages, how many of the
pages still tracked in the same bank were touched between two accesses to
the same page. Eight bank partitions (`hpt_bank`) each track 1,024 sampled
pages, keep a histogram of
reuse distances in 64 log-spaced bins and a sorted list of their hottest
pages. The top level (`hpt_top`) hashes and samples the streams, sends each
sampled access over a 2x8 crossbar to its bank, merges the bank lists into a
global top 32 that it pushes to the migration engine, and returns the
miss-ratio curve over AXI4-Lite. The block is built in ASAP7 for 900 MHz at
the slow corner (SS, 0.63 V, 100 C), with 24 SRAMs.

![Routed top level: eight banks, the spine band along the north edge and the center column](runs/hpt_top_routed.png)

**Release 1.4.1** mends the top's register slave at a register reset, at
both grades (*Hot-page tracker specification*, section Release 1.4.1):
`axil_bvalid` and `axil_rvalid` are low after every edge at which
`rst_axil_n` is sampled low, and a resample marker that a register reset
leaves in the bank queues applies the `SCALE` written with it in every bank,
while the write channel waits for it. The change is in the top alone, as
`eco/eco3` on release 1.3's sources, with new cases in the bench. The top of
each grade is laid out again on release 1.2's floorplan (`hpt_top_eco3` at
900 MHz and `hpt_top_1ghz_eco3` at 1 GHz), beside the released banks of
`hpt_bank_eco2` and `hpt_bank_1ghz`; both LEFs, both pin orders, the scan
chains and every bank view equal those of releases 1.3 and 1.4
(`runs/eco3_1.rst`). The release run of 1.4.1
(`make signoff-eco3 SIGNOFF_OPTIONS=--release` from a clean checkout of
commit `9dcd611`, with both tops signed off again after their banks' runs,
recorded in `runs/release_8.rst`) gave SIGNOFF PASS at the four
configurations that the release ships, the project's scripts passed on both
pairs, and `make handoff` wrote the views of 1.4.1 at both grades. Release
1.4.1 was not signed off by a whole `make signoff` of all twelve
configurations.

**Release 1.4** adds a 1 GHz grade of both levels (*Hot-page tracker
specification*, section Release 1.4): the function, pins, pin order,
outline, layers and scan chains of release 1.3 at `clk_core` 1.000 ns and
`clk_axil` 2.000 ns, on release 1.3's sources and release 1.3.1's testbench,
both unchanged. Both levels were laid out again from a synthesis at the
grade's period on release 1.2's floorplan and met every target at the first
attempt, with no RTL change (`runs/grade_1.rst`): setup +33.4 ps in the bank
and +57.4 ps at the top, above the grade's own goal of 10 ps, which leaves
room for a later metal-only change on RVT spare cells. The configurations
are `hpt_bank_1ghz` and `hpt_top_1ghz`. Integration changes only the timing
views, clock periods and power; both LEFs and pin orders equal release 1.3's
byte for byte. The 900 MHz grade stays as released in 1.3.1. The release
run of 1.4 (`make signoff SIGNOFF_OPTIONS=--release` from a clean checkout of
commit `d782218`, recorded in `runs/release_7.rst`) gave SIGNOFF PASS at all
ten configurations with the release bars in 192 minutes, the project's
scripts passed on all five pairs, and `make handoff` wrote the views of 1.4
and of 1.3, which equal release 1.3.1's. The bench list still takes longer
than sign-off's 40 s on the RTL (up to 59.7 s at `hpt_top_1ghz`), a listed
miss. A weakness of the partition budgets that the grade's first timing
found, at both grades, is listed in the specification (section Release 1.4,
Partition budgets at 1.0 ns).

**Release 1.3.1** holds the design, layouts and views of release 1.3 with a
stronger testbench (*Hot-page tracker test plan*, section Release 1.3.1).
Seven draws of sign-off's mutants were fixed before any test changed, five
to work on and two held out. The new checks follow the hot lists, the merge
and the page table exactly, cover every decoded register address, and read
every tag bit back. Every working draw now meets the bars at both levels,
and so does the held-out draw 11. The held-out draw 12 catches 24 of 30
over all modules at both levels, under the bar of 26: a listed miss, with
its survivors and their causes in `runs/bench_1.rst`. The release run of
1.3.1 (`make signoff SIGNOFF_OPTIONS=--release` from a clean checkout of
commit `016b55e`, recorded in `runs/release_6.rst`) gave SIGNOFF PASS at all
eight configurations with the release bars, the project's scripts passed on
all four pairs, every survivor's proof ran, and the hand-offs of 1.3 and 1.2
equal those of release 1.3's run. The stronger bench list takes longer than
sign-off's 40 s on the RTL at two configurations (42.3 s at
`hpt_bank_eco2`, 50.2 s at `hpt_top_eco1`), a listed miss.

**Release 1.3** makes two changes that software can see, in metal alone on
the routed layouts of release 1.2 (*Hot-page tracker specification*, section
Release 1.3). In each bank `DROPS` becomes an epoch counter: a close marker
freezes it and an open or resample marker clears it, by port order at the
queue input, so the epoch's `DROPS` counts exactly the accesses dropped
between its two markers. At the top, reads of `COUNTER[b][5]` to
`COUNTER[b][7]` end with SLVERR at n + 2 as unmapped addresses. The change,
ECO 2, uses 21 spare cells in each bank and 4 at the top, routes 46 and 11
nets again, and adds, removes, moves or resizes no cell. The LEFs, pins,
pin order, outline and scan chains of both levels are those of release 1.2.
The release run of 1.3 (`make signoff` from a clean checkout of commit
`e2fea4c`, then `make handoff` for each release and `make handoff-compare`,
recorded in `runs/release_5.rst`) gave SIGNOFF PASS at all eight
configurations, those of releases 1.0 to 1.2 and `hpt_bank_eco2` and
`hpt_top_eco2`, and the project's scripts passed on all four pairs.
`signoff/pending` is empty.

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
all three pairs.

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
| 1.3 | `DROPS` follows the epoch, counter indices 5 to 7 unmapped, ECO 2 in metal | commit `e2fea4c` | `runs/release_5.rst`, `runs/eco2_1.rst` |
| 1.3.1 | stronger testbench, design, layouts and views of 1.3 | commit `016b55e` | `runs/release_6.rst`, `runs/bench_1.rst` |
| 1.4 | 1 GHz grade of both levels, function, pins and outline of 1.3 | commit `d782218` | `runs/release_7.rst`, `runs/grade_1.rst`, `runs/grade_timing_1.rst` |
| 1.4.1 | register slave at a register reset, tops of both grades laid out again | commit `9dcd611`, tops again after their banks | `runs/release_8.rst`, `runs/eco3_1.rst` |

## Targets and results

Figures of release 1.3 come from its release run (`release_5`, commit
`e2fea4c`), in the configurations `hpt_bank_eco2` and
`hpt_top_eco2`. The release run of 1.3.1 (`release_6`, commit `016b55e`)
gave the same figures, apart from the bench time and the mutant draws of
1.3.1's bench, which have rows of their own. The figures of the 1 GHz grade (release
1.4) come from its release run (`release_7`, commit `d782218`), on the
configurations `hpt_bank_1ghz` and `hpt_top_1ghz`, and equal those of the
recording runs of `grade_1`; its scripts' figures come from `make
grade-scripts`. SRAM timing rests on typical-only views, so every figure
through an SRAM is an estimate. The figures of releases 1.0 to 1.2 are in
`runs/release_1.rst`, `runs/release_3.rst`, `runs/release_4.rst` and
`doc/release_notes.rst`, and `runs/eco2_1.rst` sets 1.3 beside 1.2. The
top columns are release 1.4.1's, from its release run (`release_8`) on
`hpt_top_eco3` and `hpt_top_1ghz_eco3`, with the pair's flat timing and
budgets in the bank columns; the tops of 1.3.1 and 1.4 stand beside them in
`runs/eco3_1.rst`.

| Target | Specification | Bank 1.3.1 | Top 1.4.1 (900 MHz) | Bank 1.4 (1 GHz) | Top 1.4.1 (1 GHz) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup slack at SS, 900 MHz or 1 GHz, 30 ps uncertainty, 5% OCV | >= 0 (1.4: goal >= 10 ps) | +61.7 ps | +111.4 ps | +33.4 ps | +84.9 ps | sign-off |
| Hold slack at FF, 8 ps uncertainty | >= 0 | +9.9 ps | +8.7 ps | +11.8 ps | +7.3 ps | sign-off |
| Flat timing across both levels, extracted, SS setup and FF hold | >= 0 | +55.8 ps, +8.7 ps |  | +33.2 ps, +7.3 ps |  | `make eco3-scripts`, `make eco3-grade-scripts` |
| Every bank instance within the partition budgets (30 to 450 ps in, 450 ps out) | all | all eight, earliest input 37.5 ps |  | all eight, earliest input 46.8 ps |  | `make eco3-scripts`, `make eco3-grade-scripts` |
| Ingest latency, empty queue | <= 8 cycles | 7, all eight banks |  | 7, all eight banks |  | bench |
| Bin read latency | <= 11 cycles | 10 |  | 10 |  | bench |
| Bank throughput | 1 access in 2 cycles | 2.0 cycles an access |  | 2.0 cycles an access |  | bench, `test=workload` |
| `DROPS` by port order, held at 2^40 - 1 until cleared | interface, section Counters | every bank with each marker kind in an overload, held value cleared |  | as 1.3, same sources, bench passes |  | bench `test=epoch`, `make eco2-bench` |
| `COUNTER[b][5..7]` | SLVERR at n + 2, no command, `READ_HI` kept | all eight banks |  | as 1.3, same sources, bench passes |  | bench `test=latency`, `make eco2-bench` |
| Metal-only change | no cell added, removed, moved or resized | 0, 46 nets routed again | not applicable, laid out again | not applicable, laid out again | not applicable, laid out again | sign-off frozen and goals |
| LEF, pins, pin order, outline | those of release 1.2 | equal byte for byte | equal to 1.3's byte for byte | equal to 1.3's byte for byte | equal to 1.4's byte for byte | `make handoff-eco3-compare`, `make eco3-compare`, sign-off frozen |
| SLVT share of cells | <= 25% | 1.2% | 5.0% | 2.1% | 6.4% | `make eco3-scripts`, `make eco3-grade-scripts` |
| Static IR drop, VDD | <= 3% per rail, 1% bank + 2% top | 0.695% | 1.604% | 0.849% | 1.720% | sign-off, sums 2.299% and 2.568% by `make eco3-scripts` and `make eco3-grade-scripts` |
| Bank utilization, the specification's definition | 52% | 52.2% (53.0% with spares, 65.2% with macros) |  | 52.2% (52.9% with spares, 64.9% with macros) |  | `make eco2-scripts` |
| Channels between partitions | <= 10 um |  | 6.02 um |  | 6.02 um | `make eco2-scripts` |
| Signal layers, supply pins | bank M1-M6, top to M7, power M8-M9 | M2-M6, pins on M6 | M2-M7, pins on M9 | M2-M6, pins on M6 | M2-M7, pins on M9 | sign-off routing, `make eco2-scripts` |
| Cells | bank about 24,000, top about 16,000, spares apart | 24,202 (the synthesis laid out in 1.2; 24,056 for the patched sources), 480 spares, 21 used | 18,112, 354 spares, none used | 24,288, 479 spares (group 29 without its flop), none used | 18,216, 354 spares, none used | sign-off size, `make check-spares` |
| Spare groups, every logic cell within | bank 22 um, top 35 um | 32 groups, 21.7 um | 24 groups, 34.7 um | 32 groups, 21.7 um | 24 groups, 34.7 um | `make check-spares` |
| DRC, LVS | clean | 0 judged markers, pass | 0 judged markers, pass | 0 judged markers, pass | 0 judged markers, pass | sign-off |
| Line and branch coverage | >= 90% | 99.57%, 98.62% | 99.69%, 99.15% | 99.57%, 98.62% | 99.69%, 99.15% | sign-off coverage |
| Mutants caught, default draw (bench of 1.3.1 in the banks, of 1.4.1 in the tops) | 26 of 30, 14 of 20 | 27, 19 | 30, 19 | 27, 19 | 30, 19 | sign-off mutants |
| Mutants, draw 7 (1.3.1 bench, working) | 26 of 30, 14 of 20 | 27, 18 | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 7`, `runs/bench_1.rst` |
| Mutants, draw 1 (1.3.1 bench, working) | 26 of 30, 14 of 20 | 28, 20 | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 1` |
| Mutants, draw 2 (1.3.1 bench, working) | 26 of 30, 14 of 20 | 29, 20 | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 2` |
| Mutants, draw 3 (1.3.1 bench, working) | 26 of 30, 14 of 20 | 30, 19 | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 3` |
| Mutants, draw 11 (1.3.1 bench, held out) | 26 of 30, 14 of 20 | 28, 16 | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 11`, run once |
| Mutants, draw 12 (1.3.1 bench, held out) | 26 of 30, 14 of 20 | 24, 19, under the bar | not run on 1.4.1 | not run on the grade (sources of 1.3) | not run on 1.4.1 | `--seed 12`, run once |
| Bench list on the RTL, twelve runs together (bench of 1.3.1 in the banks, of 1.4.1 in the tops) | 40 s | 42.3 s, over the bar (35.9 to 42.3 s over the four configurations) | 50.1 s, over the bar | 43.7 s, over the bar | 35.4 s | sign-off bench, `release_6`, `release_7`, `release_8` |
| Scan shift through every chain | all 9 chains | 4 chains of 1,204 | pass, 5,392 or 5,393 and 145 flops | 4 chains of 1,204, as 1.3 | pass, as 1.4 | `make eco3-scripts`, `make eco3-grade-scripts` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |

The cell counts are held to the specification's estimates and leave the
spare cells out. The limits' `cells` setting is a synthesis ceiling of
twice each estimate (see the specification, Sizes).

## Running it

The test command is:

    make ci

It applies the patches of ECO 1, ECO 2 and ECO 3 to copies of the sources
and runs sign-off's lock, design, bench, coverage and mutant checks on
`hpt_bank_eco2` (release 1.3) and `hpt_top_eco3` (release 1.4.1, 900 MHz),
with the patched benches' runs by hand and their faulty patches (`make
eco2-bench`, `make eco2-bench-bad`, `make eco3-bench`, `make
eco3-bench-bad`). It runs the bank's flow of release 1.0 through global
placement with its floorplan and scan check (and that check failing on a
faulty case), the equivalence proof of that netlist against the RTL, and
sign-off's early checks on the placed bank and the synthesized top. It runs
lock, design and bench on `hpt_bank` and `hpt_top`, lock, design, bench,
coverage and mutants on `hpt_bank_eco1`, lock, design and bench on
`hpt_top_eco1` with ECO 1's limit run and faulty counters (`make
eco1-bench`, `make eco1-bench-bad`), and lock and design on
`hpt_bank_spares` and `hpt_top_spares`. For the 1 GHz grade it runs lock
and design on `hpt_bank_1ghz` and `hpt_top_1ghz`, places the grade's bank
through global placement with its floorplan and scan check, and runs
sign-off's early checks on that placement and on the grade's synthesized
top (`make ci-grade`). For release 1.4.1 it runs lock and design on
`hpt_top_1ghz_eco3` and sign-off's early checks on both synthesized tops
(`make ci-eco3`). `.ci/run` calls it from a clean checkout.

Some checks run only in `make signoff`:

- every layout, timing and equivalence check of every configuration, since
  they need the routed layouts;
- the coverage and mutants of `hpt_bank` and `hpt_top`, whose sources are
  locked: the mutants of `hpt_bank_eco2` and `hpt_top_eco3`, which CI runs,
  are drawn from the same modules, which the ECOs change in a few lines
  only, and both sets together do not fit CI's 20 minutes (review row E1 of
  the design review);
- the coverage and mutants of `hpt_top_eco2`, whose sources those of
  `hpt_top_eco3` contain with ECO 3's few lines in the register slave, for
  the same reason;
- the bench, coverage and mutants of `hpt_top_1ghz_eco3`, which reads the
  same sources and bench as `hpt_top_eco3`;
- the coverage and mutants of `hpt_top_eco1`, since ECO 1 leaves the top's
  RTL as it is;
- the bench, coverage and mutants of `hpt_bank_spares` and `hpt_top_spares`,
  which read the same sources and bench as `hpt_bank_eco1` and
  `hpt_top_eco1`;
- the bench, coverage and mutants of `hpt_bank_1ghz` and `hpt_top_1ghz`,
  which read the same sources and bench as `hpt_bank_eco2` and
  `hpt_top_eco2`, whose runs CI keeps, since the grade needed no RTL change
  (review row G2);
- the patched benches' random-start and long runs (`make
  eco1-bench-random`, `make eco1-bench-long`, `make eco2-bench-random`,
  `make eco2-bench-long`), which take 0.5 to 3 minutes each.

`make signoff` rebuilds both levels of release 1.0 from the RTL to GDS, runs
ECO 1's stage on them (release 1.1), lays out both levels of release 1.2
(`make spares-bank-views`, `make spares-top-gds`), runs ECO 2's metal-only
stage on those (`make eco2-layouts`, release 1.3), lays out both levels of
the 1 GHz grade (`make grade-bank-views`, `make grade-top-gds`, release
1.4), lays out the tops of release 1.4.1 at both grades (`make
eco3-layouts`), and runs the sign-off command on all twelve configurations,
the grade's after release 1.3's at each level and release 1.4.1's tops
last. One top-level and one partition run go
side by side, each level under its own lock, because the mutant check of a
top-level run proves its survivors in two processes of about 9 GB each, and
two such runs together exceed the machine's 47 GB. `make signoff
SIGNOFF_OPTIONS=--release` applies the release bars to every run. It runs the project's
own scripts on each pair: `make checks` (targets that sign-off does not
measure), `make flat-timing` (both levels flat at SS and FF, every bank
instance against the partition budgets), `make scan-sim` (a shift through
every scan chain of the layout netlists), `make fourstate` and `make
fourstate-netlist` (no control output unknown after reset, on the RTL and on
the routed netlists), the testbench runs that stay out of sign-off's list,
the equivalence proofs of the changed banks against the patched RTL (`make
eco1-equiv`, `make spares-equiv`, `make eco2-equiv`), the spare cell check
with the spares that ECO 2 used (`make check-spares`), and the comparison
of release 1.3's views and wires with release 1.2's (`make
eco2-views-compare`). On the grade's pair it runs `make grade-scripts` (the
same scripts, the spare check with 31 spare flops in the bank, and `make
grade-compare`: the bank's LEF, both pin orders, the scan chains and the
constraints against release 1.3's) and `make grade-equiv`. `make eco1-scripts`, `make spares-scripts` and `make
eco2-scripts` run the scripts on the pairs of releases 1.1, 1.2 and 1.3, and
`make signoff-eco2` signs off release 1.3 alone. On release 1.4.1's pairs it
runs `make eco3-scripts` and `make eco3-grade-scripts` (the same scripts on
the 900 MHz and 1 GHz pairs), `make eco3-compare` (pin order and scan chains
of each new top against the released one) and the patched bench's runs by
hand. `make signoff-eco3` signs off release 1.4.1 alone, from a clean
checkout: the four configurations that it ships (`hpt_bank_eco2`,
`hpt_top_eco3`, `hpt_bank_1ghz`, `hpt_top_1ghz_eco3`), with the layouts
that their frozen checks start from, and the scripts on both pairs.
`make grade-bank-STAGE` and `make grade-top-STAGE` run one stage of the
grade's layouts, and `make signoff-bank-1ghz-run` and `make
signoff-top-1ghz-run` sign off the grade alone. With ten configurations it
took 192 minutes in `release_7` (147 with eight in `release_6`), set by the
top-level runs in turn; the two tops of release 1.4.1 add about 80 minutes,
and the twelve have not been run together (release 1.4.1 was signed off with `make signoff-eco3`, `runs/release_8.rst`). After it, `make handoff`
writes the views of release 1.3 into `build/handoff`, and `make handoff
HANDOFF_RELEASE=1.2`, `1.1` or `1.0` those of the earlier releases into
`build/handoff-1.2`, `build/handoff-1.1` or `build/handoff-1.0`, and
`make handoff HANDOFF_RELEASE=1.4` those of the 1 GHz grade into
`build/handoff-1.4`, and `HANDOFF_RELEASE=1.4.1` and `1.4.1-1ghz` those of
release 1.4.1 at each grade into `build/handoff-1.4.1` and
`build/handoff-1.4.1-1ghz`; each reads
its LEF and Liberty views back against the routed DEF. `make
handoff-compare` then compares the LEFs and pin orders of 1.3 with 1.2's,
`make handoff-grade-compare` compares the grade's LEFs and pin orders with
release 1.3's and its Liberty views arc by arc, `make handoff-eco3-compare`
holds release 1.4.1's hand-offs to those of 1.3 and 1.4,
and `make handoff-equal HANDOFF_BASE=folder` compares every view of
`build/handoff` with an earlier run's hand-off, each GDS apart from its
stream dates.
`make help` lists the stages of each level.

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
| `doc/release_notes.rst` | What releases 1.0 to 1.4 contain and their known limits |
| `runs/` | The runs table, a record of each deciding run, report excerpts and pictures |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `mem/` wrappers, `bank/` the partition, `top/` the top level |
| `sim/models/` | Simulation models of the SRAMs and the clock gate |
| `model/` | Reference model and the generator of the bench cases |
| `tb/`, `tests/` | The self-checking testbench, its cases, and the project's own scripts' cases |
| `constraints/` | SDC of each level and mode, and the functional SDC of each level of the 1 GHz grade |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts of each level, the settings of release 1.2 and the metal-only ECO stage, and the settings of the 1 GHz grade |
| `scripts/` | The project's own checks and utilities |
| `signoff/`, `designs/` | Sign-off configurations, the locked limits and the open items |
| `eco/eco1/` | ECO 1: the RTL, model and testbench patches, faulty counters, and the make includes of its runs and picture |
| `eco/eco2/` | ECO 2: the RTL, model and testbench patches, faulty patches, the make include of its runs, and the gates of the change at each level |
| `tools/` | Everything that names a particular tool |
