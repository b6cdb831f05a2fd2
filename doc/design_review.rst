Design review
=============

The plan of the hot-page tracker was worked through case by case against the
requirements before design work began. Each row below is a case that broke
the plan as first written, with its severity, the fix that the plan now
carries, and the testbench run or flow run that shows it. A serious case gives
a wrong result, loses a transfer or breaks a limit in ordinary use. A minor
case moves an estimate or needs an unusual timing to appear. You find each fix in detail in the *Hot-page tracker specification*
or the *Hot-page tracker interface*.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Test or run"
   :widths: 12, 36, 8, 30, 14

   "R1 Reuse after exactly one window", "A page reused after exactly 1,024 accesses of its bank
   takes the slot that it owns. The wrap eviction and the hit act on one entry, so the page is lost,
   a leaf stays set without an owner, or a live way is evicted.", "serious", "The wrap eviction
   of the slot's owner comes before the hit check and masks its valid bit, so the reuse is a cold
   miss.", "test=wrap, test=random"
   "R2 Reset behind closed clock gates", "No access arrives during a core reset, so the gated counter-tree
   groups, hot list and spine stages keep stale or unknown values, and stale leaves add to later
   distances.", "serious", "Every clock gate's enable includes its domain's registered reset.", "test=reset_core,
   test=reset_axil and test=push_stall at the minimum reset lengths, also from a random start,
   four-state reset simulation"
   "R3 Reset of one domain during a register transfer", "A core reset loses a read's response or
   answers zeros as OKAY, a register reset lets the next read take the old result, and a ready still
   high in the first reset cycle completes a request that the reset forgets.", "serious", "Ready
   outputs are low while either domain is in reset, and a core reset is stretched to a ``clk_axil``
   edge. A core reset ends the transfer with SLVERR, and a register reset discards the core-side
   result. Either reset clears both ends of every toggle.", "test=reset_axil at every cycle of each
   transfer in both phases, test=reset_core"
   "R4 Bins never cleared", "The bin register file returns unknown data after power-up, old counts
   after a core reset and scan data after a shift. A clearing sweep of 64 cycles is slower than
   the first access.", "serious", "Each bank marks the bins written since the last reset or open
   marker. An unmarked bin reads as zero, and its first increment writes one.", "test=reset_core,
   four-state reset simulation"
   "R5 Migration engine stalled across rounds", "With ``hot_ready`` low through a round, a page
   that entered the top 32 is never pushed, and ``hot_page`` changes while ``hot_valid`` waits.", "serious", "The
   push unit keeps the score last pushed for each of the 32 pages and pushes a page while its score
   is higher. The outputs hold until the handshake.", "test=push_stall"
   "R6 List reordered during a stream", "A page that moves up its bank's list during a stream is
   sent twice, and another page is not sent in that round.", "serious", "Each entry carries a sent
   mark for the poll, and the bank streams the best unsent entry.", "test=stream"
   "R7 Idle pages freeze a list", "Sixteen pages of one bank reach the top score and go idle. No
   offer can beat them, so the bank's share of the top 32 never changes.", "serious", "Each entry
   keeps its page's slot and leaves the list when its page leaves the page table.", "test=hot_expire"
   "R8 Integer scale factor", "A 16-bit integer cannot hold the inverse sampled share for thresholds
   of 8 or less, and rounds 8.5 to 8 at a threshold of 61,681, which moves about a fifth of a bin's
   counts.", "serious", "``SCALE`` is a floating-point factor with a 5-bit exponent and an 11-bit
   mantissa.", "test=scale"
   "R9 Strobes between the clocks", "A one-cycle strobe from the register side is seen on two core
   edges, giving two markers, and a one-cycle core strobe between ``clk_axil`` edges is missed.", "minor", "Requests
   cross as toggles, detected as a change, so each counts once in either phase.", "test=epoch"
   "R10 Utilization undefined", "The first bank outline reads 61% when the macros count, as sign-off's
   figure does, and the plan gave no definition.", "serious", "Utilization counts standard cells
   over the core outside the macros and their halos, and the outline is set from the first synthesis
   at 52%.", "Floorplan check in CI"
   "R11 Bank size estimate", "Trial synthesis puts the lookup and the hot list above their estimates,
   so the bank comes to about 26,700 cells at ``HOT_DEPTH`` 16 and 25,100 at 8.", "minor", "The
   estimates are rebased, and ``HOT_DEPTH`` is set from the first synthesis. The design is neither
   padded nor cut.", "First synthesis record under runs/"
   "R12 Top size estimate", "The merge with its 32-entry list alone comes to about 7,200 cells,
   against 5,500 planned for the merge, push unit and inverse hash.", "minor", "The top is planned
   at about 17,500 cells.", "First synthesis record under runs/"
   "Close erases the epoch", "Closing an epoch clears the written-bin marks, so every curve point
   reads zero plus new counts and the closed epoch can never be read.", "serious", "A close marker
   freezes the bins and counters while tracking goes on. An open marker clears them and restarts
   counting.", "test=epoch"
   "Curve read mixes two epochs", "After a burst, one bank's queue holds the marker for 16 cycles,
   while bin reads bypass the queue. A curve read right after the epoch write adds bins from after
   one bank's close to bins from before another's.", "serious", "The epoch write's response waits
   until the marker has passed every bank and the accesses ahead of it have updated their bins.", "test=epoch"
   "Threshold change skews distances", "After the threshold drops tenfold and ``SCALE`` rises to
   match, the leaves collected at the old rate are scaled by the new factor, so distances come out
   ten times too large for up to 1,024 accesses per bank.", "serious", "The new threshold and ``SCALE``
   take effect together at a resample marker, which also clears the valid bits, slots, counter tree
   and hot list.", "test=scale"
   "Page sent twice in one poll", "A page sent early in a poll is evicted, returns on the next access
   as a new entry and is sent again. The global top 32 then holds it twice, and it can be pushed
   with a lower score.", "serious", "An entry inserted during a poll is marked as sent and waits
   for the next poll.", "test=stream"
   "ECO 1: double drop across the limit", "From 2^40 - 2 a double drop carries out of the lower
   half while the upper half is all ones. A counter that tests for all ones before the increment, or
   holds one half only, wraps to zero or reads 0xFFF00000.", "serious", "A carry out of the lower
   half while the upper half is all ones sets both halves to all ones, whatever the increment.", "drops_limit
   (``make eco1-bench``), faulty counters ``hold_upper_only`` and ``double_wraps``
   (``make eco1-bench-bad``)"
   "ECO 1: read at the limiting edge", "A counter read that samples ``DROPS`` at the edge at which a
   drop writes it could return a value that is neither the old nor the new count.", "serious", "Both
   halves and their flags are registered at the same edge, so a read returns the value before or
   after the increment, as for every counter.", "drops_limit, reads swept from 8 edges before to 5
   after a double drop in banks 0 and 5"
   "ECO 1: limit held through a reset", "A hold flag kept apart from the count could keep ``DROPS``
   at all ones after a core reset, and a marker could clear it.", "minor", "The limit is the count
   itself at all ones, with no flag of its own. Only a core reset clears it, and markers leave it.", "drops_limit,
   parts with markers and with the core reset"
   "ECO 1: netlist not loaded near the limit", "The limit run loads ``DROPS`` through register names of
   the RTL, which a netlist lacks, so no netlist run reaches the limit.", "minor", "The routed bank
   after the ECO is proved equal to the patched RTL.", "sign-off ``equiv`` and ``rtl`` of
   ``hpt_bank_eco1``, ``make eco1-equiv``"
   "S1 Pin net in the bank's pin strip", "The plan let pin nets into the 1 um strip along the bank's
   pin edge. The abstract writer keeps any shape of a pin net outside the pin's own shape, and the
   pins are 0.192 um deep, so a via pad or an M6 jog lands in the abstract. A later ECO that taps a
   pin net routes it again whole and moves its neighbours, and the abstract changes, as in the first
   release run of 1.1 (16 M6 spacing and 2 short markers at all eight instances).", "serious", "Hard
   routing blockages across the strip on M4 to M6, the layers that the abstract leaves open there,
   except each pin's own M5 track. No spare group in the strip. The blockages stay in the database
   through every later ECO. The same in the top's north and south strips.", "The strip shapes of both
   abstracts beside those of 1.1 in ``runs/spares_1.rst``, and the abstracts of the next ECO compared
   with those of 1.2"
   "S2 Spare flops and the scan chains", "The scan checks expect every scan flop on a chain. Spare
   flops on the chains change their lengths, and an odd number of inverting scan flops flips a chain's
   inversion, which the frozen pins, pin order and outline do not show.", "serious", "The spare flops
   join the chains, an even number on each (8 on each bank chain, 2 on each top chain), so every chain
   keeps its inversion and balance. The new lengths are a change for integration.", "``make scan-sim``
   on the 1.2 pair, chain lengths in the integration note and the release notes"
   "S3 CI time", "CI cannot add the bench, coverage and mutants of the two new configurations and stay
   under 20 minutes. CI of 1.1 already kept all 15 cores busy for 21.6 minutes, and the top's coverage
   and mutants alone take about 9,000 core-seconds.", "serious", "CI runs lock and design of
   ``hpt_bank_spares`` and ``hpt_top_spares``. Their bench, coverage and mutants read the same sources
   and bench as ``hpt_bank_eco1`` and ``hpt_top_eco1`` and run in ``make signoff`` alone.", "CI run
   record of 1.2 on a clean clone"
   "Release 1.2: blockage at the pin's wire", "With only the track pitch left open at each pin, the
   router takes the blockage as a wide shape, and the bank's first routing run had an M5 spacing marker
   on each side of each of its 170 pins, between the pin's wire and the blockage.", "serious", "The gap at each pin is the pin's width plus
   the M5 spacing of a wide shape (0.072 um) on each side, 0.168 um.", "Detailed route of both levels
   with 0 markers"
   "Release 1.2: clock load of spare flops", "The spare flops are ungated clock sinks with no function,
   32 of the bank's 4,816 flops and 18 at the top. They add load and skew to the tree near them, and as
   ``dont_touch`` sinks they would stop the tree builder.", "minor", "The flops are not ``dont_touch``
   and hang on their clock port's net from the floorplan on, so the tree builder balances them with
   the registers around them.", "Sign-off's clock checks of ``hpt_bank_spares`` and
   ``hpt_top_spares``"
   "Release 1.2: leakage of tied spares", "The spare cells, 480 in each bank and 354 at the top, leak in the
   state that their tied inputs set, which adds to the static power and the IR drop of both levels.", "minor", "Spares
   are regular-threshold cells, with every input low in one known state.", "Sign-off's power report
   of 1.2 beside that of 1.1 in ``runs/spares_1.rst``"
   "Release 1.2: spares in congested sites", "A group in the bank's tightest area, next to the
   page-table pins, takes sites and pin access where the global route of 1.0 had the least room, and
   raises overflow.", "minor", "The groups of the bank's first grid column start 4.6 um east of the
   page-table keep-out, and the top's groups stand in the middle of the spine band.", "Global-route overflow and
   tightest area of 1.2 beside 1.0 in ``runs/spares_1.rst``"
   "Release 1.2: repair takes spares", "A spare gate's output is open, so repair could remove it as
   unloaded or resize it, and an ECO would find fewer spares than planned.", "serious", "Gates, tie
   cells and tie nets are ``dont_touch``. A spare flop drives the next scan input.", "Counts by kind
   after routing (``make check-spares``)"
   "Release 1.2: tie net load", "A group's tie cell drives 30 inputs (29 gate inputs and the flop's
   D), and repair cannot buffer the net, since it is ``dont_touch``.", "minor", "None needed: the net
   is static and stays inside the group's two rows.", "Sign-off's slew and capacitance checks of
   ``hpt_bank_spares`` and ``hpt_top_spares``"
   "Release 1.2: spare flops in the equivalence proof", "The routed netlist holds registers that the
   RTL lacks. A proof that cannot match them, or finds them at an output, fails.", "minor", "Each
   spare flop's D is tied low, and its output reaches only the next scan input, which sign-off's
   configuration holds off with ``scan_en`` at 0.", "Sign-off's ``equiv`` of ``hpt_bank_spares`` and
   ``hpt_top_spares``, ``make spares-equiv``"
   "E1 CI of the changed sources", "Adding only lock and design checks of the ECO 2 configurations,
   as for release 1.2, leaves the changed bank and register decode and the new bench without a
   simulation, coverage or mutants in CI. Adding them beside the rest does not fit: a clean clone
   took 1,135 s against 1,200 s, and one more top coverage and mutant set is about 9,000
   core-seconds.", "serious", "CI runs bench, coverage and mutants of ``hpt_bank_eco2`` and
   ``hpt_top_eco2`` and the faulty-patch runs. The coverage and mutants of ``hpt_bank`` and
   ``hpt_top``, whose sources are locked and whose modules the ECO 2 mutants are drawn from, run in
   ``make signoff`` alone. Every configuration keeps lock and design in CI, and each of the three
   source sets a bench run.", "CI run record of 1.3 on a clean clone (``runs/ci_4.rst``)"
   "E2 Bench cases that cannot happen", "Every AR handshake is on an even edge, so a counter read
   cannot start in both ``clk_core`` phases. The read channel holds one transfer, so no counter read
   runs during a curve read. The two lanes of a cycle reach one bank together, and only about three
   queues stay full at once, so drops on both lanes in one marked cycle cannot happen in all eight
   banks for one marker.", "minor", "A series of markers, each written after the previous
   response, so that every bank in turn meets each kind in an overload. Reads of indices 5 to 7 right
   after a curve read's response, during an ``EPOCH`` write, and at core resets that start on either
   phase.", "The patched bench's runs, listed in the test plan (section Release 1.3)"
   "E3 Freeze gate in series with the increment", "The freeze of ``DROPS`` ahead of its 20-bit
   increment sits on one of the bank's longest path families, and a spare gate up to 44 um away
   adds 50 to 60 ps where the bank has +67.6 ps, with no spare buffer able to win setup back.",
   "risk", "The slack of the joined paths was read in 1.2 first. The held state enters the drop logic
   beside the lane inputs, which arrive 70 to 130 ps ahead of the queue count, and the clear of bits 1
   and 0 goes through a multiplexer at their flops, off the carry chain. Gates come from groups 8 to
   15 um away.", "``runs/eco2_1.rst``: worst paths through the changed logic before and after
   (bank setup +67.6 ps to +61.7 ps)"
   "Release 1.3: abstract of a metal ECO", "A metal-only change can still move the abstracts if the
   router takes a pin net or a wire in a pin strip, as ECO 1 did (review row S1).", "serious", "The
   pin strip blockages stay, no pin net is touched, and only nets whose pins changed are routed
   again.", "Both LEFs of 1.3 equal those of 1.2 byte for byte (``make eco2-views-compare``, and the
   hand-offs of both releases), the bank's Liberty compared arc by arc"
   "Release 1.3: a shared net behind the decode", "At the top, bit 7 of ``read_addr`` reaches the
   decode through an inverter whose output also holds the register's own value. Moving that
   inverter's input to the new decode changes the register.", "serious", "The change gives the
   decode its own bit 7 in both polarities and leaves the inverter on the register's bit. The first
   version of the change failed sign-off's ``equiv`` on ``read_addr[7]``.", "Sign-off's ``equiv``
   and ``rtl`` of ``hpt_top_eco2``"
   "Release 1.3: a flag reset through another bit", "The lower half's all-ones flag has no reset
   input of its own: it reads bit 0's next state, which includes the reset. A clear through the reset
   inputs of the other bits misses it.", "serious", "The flag takes the clear through one more AND
   gate. The first version of the bank's change failed sign-off's ``equiv`` on ``low_ones``.",
   "Sign-off's ``equiv`` and ``rtl`` of ``hpt_bank_eco2``"
   "Release 1.3: hold between the clocks at the top", "The decode's new gates read ``read_addr``
   (``clk_axil``) and feed the curve engine (``clk_core``). Gates from the register outputs ahead of
   the hold buffers of 1.2 could make a fast path.", "minor", "The gates read bit 6 after its hold
   buffers, and bits 2 to 0 pass through two gates and the wire to group 17.", "Sign-off's hold
   slack of ``hpt_top_eco2`` at FF"
   "Release 1.3: used spare flop in equivalence", "The held flag is a spare flop named
   ``spare_29_flop`` in the layout and ``drops_frozen`` in the RTL.", "minor", "Sign-off's
   ``equiv`` pairs them. The checker's own run, started from power-up, ends undecided, so
   ``make eco2-equiv`` starts both sides from the core reset.", "Sign-off's ``equiv`` of
   ``hpt_bank_eco2``, ``make eco2-equiv``"
   "V1 Verdicts that depend on load", "The proof that a counter-tree group's clock-gate enable held
   high changes no output did not end under the load of other runs, and in release 1.3's run a
   prover was ended with -9, so no survivor was tried for equivalence. No test catches such a
   mutant, so its verdict flips between runs, and a held-out draw run once with a dead prover
   undercounts for good.", "serious", "A mutant run in which a proof did not run or did not end is
   void and runs again. Held-out draws run alone. ``make signoff`` and CI run at most one top-level
   and one partition run with mutants at a time (the cause of the -9 was the kernel's memory
   limit, with two top-level runs side by side).", "Two runs of each level's default draw with equal
   ``mutants.csv`` verdicts (``runs/bench_1.rst``), the release run's proof verdicts
   (``runs/release_6.rst``)"
   "V2 Bench time on netlists", "A bar of 40 s on the slowest netlist fails before any check is
   added, since the netlist runs take over 1,400 s.", "serious", "The twelve runs stay under 40 s
   together on the RTL, and the netlist runs' times are recorded for information.", "Bench
   times in ``runs/release_6.rst``: missed, 35.1 to 50.2 s on the RTL in the release run, over
   40 s at two configurations; in ``runs/release_7.rst`` 37.5 to 59.7 s, over 40 s at seven of
   ten"
   "V3 Workload stimulus and recorded power", "New stimulus in the workload run moves sign-off's
   recorded power and the top's IR analysis, so the record check fails at every release run.",
   "serious", "The workload case stays byte for byte as it was, in every release's copy.", "The
   release run's record check, passed at every configuration (``runs/release_6.rst``)"
   "V4 An extra bench", "An extra bench would lift a draw above the bar in a review run while the
   design's own bench, which binds at a release, still misses the mutants.", "risk", "New checks
   and cases join the twelve runs of the list. No extra bench is used.", "The bench lists of the
   release run"
   "V5 Checks stricter than the interface", "A check written from the RTL as it is would become a
   promise to integration that later changes must keep.", "risk", "The interface does not change
   in release 1.3.1. Where it leaves an order or a value free, the new checks leave it free (list
   updates against stream beats, reads that meet increments, pages absent for less than a merge
   round), and the survivors that only such a freedom hides are listed with it.", "The test
   plan's list of survivors (section Release 1.3.1)"
   "Release 1.3.1: checks tuned to the draws", "A check written to kill one mutant kills only that
   mutant and lifts the working draws without making the bench stronger.", "risk", "Each check
   tests a rule of the interface over its whole area (every slot of the window, every place of
   a list, every decoded address bit). Two draws were fixed as held out before the first run and
   were not read until the bench was final.", "The held-out draws 11 and 12 at both levels"
   "Release 1.3.1: rebased ECO patches", "The ECO patches carry generated case files. Applied by
   hand to a changed base, a patch can keep an old case or lose a check of its own.", "serious",
   "``make eco-rebase`` applies each ECO's code to the level below, lets its patched generator
   write the cases and writes the patch again. Each ECO's workload case stays as it was.", "``make
   eco1-bench-bad`` and ``make eco2-bench-bad``: every faulty patch and the release before each
   change still fail with their named errors"
   "G1 A moved register behind a frozen bench", "A patch that splits the hot list's insert over
   the two cycles between offers moves registers, so the frozen bench would be its only check, and
   the held-out draw 12 left survivors of exactly that kind. A faulty split insert can pass all
   twelve runs.", "serious", "Every RTL patch of the grade is proved equal to release 1.3's sources at
   the level's ports from the core reset, registers moved or not, and a patch whose proof does not
   end is not taken. The patched modules' mutant draw must meet the bars with the frozen bench.", "No
   patch was needed: both levels closed by implementation (``runs/grade_1.rst``). The grade's
   sources are release 1.3's, proved by sign-off's ``equiv`` and ``rtl`` and ``make grade-equiv``"
   "G2 CI time with a patched level", "A patched level adds its coverage and mutants to CI, about
   1,310 s for a bank patch and 1,620 s for a top patch, or 18 of 15 cores side by side.", "risk",
   "A patched level runs its coverage and mutants in CI on the grade's configuration in place of
   ECO 2's. With no patch, CI runs lock, design and the early checks of the grade, and the grade's
   bench, coverage and mutants, on the same sources as ECO 2's, run in ``make signoff``.", "CI on a
   clean clone of release 1.4 in 999 s (``runs/release_7.rst``)"
   "G3 Spare flop 29 and the chains", "ECO 2's held flag of ``DROPS`` is a register in the RTL, which
   release 1.3 placed on spare flop 29. The grade synthesizes it and would keep all 32 spare flops,
   so one bank chain grows to 1,205 flops and top chains 0 to 7 to 5,393 and 5,394, each flipping
   its inversion.", "minor", "Spare group 29 is placed without its flop, so every chain keeps
   release 1.3's length and inversion.", "``make scan-sim`` and ``make grade-compare`` on the grade:
   equal chain lengths and inversions (``runs/grade_1.rst``)"
   "G4 Setup margin for a later metal-only change", "Every spare cell is RVT. A grade that closes on
   SLVT and sizing ends near 0 ps, and a change like ECO 2 (5.9 ps, 30 ps in its first version) on
   the grade would then fail setup on the paths most likely to be touched.", "risk", "Both grade
   configurations keep at least 10 ps of setup slack at SS as a goal of their own, and the
   specification says that a metal-only change on the grade must keep it.", "Sign-off's goals
   of ``hpt_bank_1ghz`` and ``hpt_top_1ghz`` (+33.4 and +57.4 ps)"
   "Release 1.4: two sets of constraints", "The grade's constraints are copies of release 1.3's
   with new periods. A later change to one set that misses the other gives the grade other budgets,
   loads or exceptions without a review.", "minor", "The grade's SDC files may differ from release
   1.3's in the title and the ``create_clock`` lines alone.", "``make grade-compare`` and
   ``make grade-compare-bad``"
   "Release 1.4: partition budgets at 1.0 ns", "The budgets are absolute delays against the mean
   clock arrival. At a shorter period the top side of a bank output keeps less room if the output
   budget stays 450 ps.", "minor", "The specification's budget table is derived again at 1.0 ns.
   On the planned delays the tightest path keeps its 81 ps, since the output budget moves the bank's
   outputs 111 ps earlier as the period shrinks by 111 ps. Measured, the top side of the response
   outputs takes 695 ps against the planned 294 ps, at both grades, so the top relies on the banks'
   early responses. That stays a listed weakness: its fix changes the budgets or the spine tap of
   both grades.", "``make flat-timing`` on the grade's pair: every instance within the budgets at
   SS and FF; the top side measured in ``runs/grade_timing_1.rst``"
   "Release 1.4: hold at the top", "Hold at the top is thin in release 1.3 (+7.1 ps), and flat
   timing reads hold inside a bank a few ps worse than the bank alone.", "minor", "The grade keeps
   the bank's hold margin of 10 ps in its repair.", "Sign-off's hold slack (+11.8 and +7.3 ps)
   and flat timing at FF (+7.3 ps) in ``runs/grade_1.rst``"
   "Release 1.4: release-run length", "Ten configurations in one ``make signoff``, at one top-level
   and one partition run at a time, can exceed what one session can run and land on a slower
   machine.", "risk", "The grade's runs join the two queues after release 1.3's, and the layouts
   and scripts take the cores that are left. The run's time is recorded.", "The release run's
   time in ``runs/release_7.rst``"
   "Release 1.4.1: response at the first reset edge", "A read or write whose response falls due
   at the first edge that samples ``rst_axil_n`` low left its valid high for a whole ``clk_axil``
   cycle in reset, because both valids followed the registered reset alone.", "serious", "Both
   valids are also cleared from the pin. The bench checks them after every reset edge in every
   run.", "``reset_axil`` and ``make eco3-bench-bad`` (``bvalid_kept``, ``rvalid_kept``, release
   1.4's RTL)"
   "Release 1.4.1: marker behind a register reset", "A resample marker placed before a register
   reset loaded the reset ``SCALE`` in a bank with a backlog, because the reset refreshed the staged
   copy before that bank issued the marker.", "serious", "The epoch wait runs on under a register
   reset, and the write channel and the ``SCALE`` refresh wait for it.", "``scale`` (the full queue
   of bank 2, curve read exactly) and ``make eco3-bench-bad`` (``scale_copy_early``)"
   "Release 1.4.1: hold without a marker", "The epoch wait counts for every ``EPOCH`` write, so an
   ``EPOCH`` write of 0, which places no marker, also holds the write channel after a register
   reset.", "minor", "The interface states it. No bench case ends an ``EPOCH`` write of 0 by a
   register reset.", "Listed in the test plan, section Release 1.4.1"
   "Release 1.4.1: levels by path", "Sign-off links a hardened bank to the run that judged it by
   its RTL files' paths, so a top that names the bank's sources in another copy loses the banks'
   power and IR drop.", "serious", "Both new tops name the bank sources of ``build/eco2/src``, on
   which the banks were signed off.", "The recording runs of ``runs/eco3_1.rst``"
   "Release 1.4.1: top run beside its banks", "A top's power check reads its banks' runs, so a top
   that runs beside them counts its own power alone.", "serious", "Each top run waits for its banks'
   run in ``make signoff-eco3`` and ``make signoff``.", "First and second pass in
   ``runs/release_8.rst``"

Rows S1 to S3 were found in the plan of release 1.2 (*Hot-page tracker
specification*, section Release 1.2) before its layouts were built, and the
other rows marked release 1.2 list the plan's further hazards. Rows E1 to E3
were found in the plan of release 1.3 (same document, section Release 1.3),
and the other rows marked release 1.3 came from its ECO's first versions and
runs. Rows V1 to V5 were found in the plan of release 1.3.1 (*Hot-page tracker
test plan*, section Release 1.3.1), and the rows marked release 1.3.1 list its
further hazards. Rows G1 to G4 were found in the plan of release 1.4 (*Hot-page
tracker specification*, section Release 1.4), and the rows marked release 1.4
list its further hazards. The rows marked release 1.4.1 list the faults and
hazards met by that release (*Hot-page tracker specification*, section
Release 1.4.1), with no separate review of its plan.

The runs test=workload and test=latency measure the throughput, the ingest
latency of every bank and the bin-read latency. The runs test=random with
seeds 1 and 2 add back-to-back accesses to one set, both lanes into one bank
and queue-full drops, and check every result against the reference model.
