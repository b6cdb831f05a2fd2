Hot-page tracker test plan
==========================

The hot-page tracker is verified at the top level by one self-checking
testbench, ``tb/hpt_tb.sv``, with ``hpt_top`` as the design under test. The
bank partition is verified where it stands, as the eight ``hpt_bank``
instances inside the top, so the bank's sign-off runs the same testbench.

The testbench reads a command stream from ``tests/cases/NAME.hex`` and drives
it one ``clk_core`` cycle at a time: accesses on both lanes, reset pins,
register transfers, ``hot_ready`` and scan enable. The reference model
(``model/hpt_model.py``) writes these streams together with every result that
the testbench compares, so you regenerate them with ``make cases`` whenever
the model or ``model/gen_cases.py`` changes, and commit them with the
generator.

What every run checks
---------------------

In every cycle, once both domains have been through a reset, the testbench
checks the ports against the *Hot-page tracker interface*:

- Each register read returns the model's data and response at the stated
  edge after its handshake. Reads that meet a reset are held to the
  outcome that the interface gives for that reset and cycle.
- No ready output is high after an even edge at which either reset pin was
  low, no transfer is taken while a reset is in force or before the banks
  have left a core reset, and responses hold until they are taken.
- ``hot_valid`` is low after every edge at which ``rst_core_n`` was low, the
  hot-page outputs hold until ``hot_ready``, and the pushes match the model's
  global top 32 at the points where the case checks them.
- Every ``evt_lookup`` pulse of each bank is counted and its edges are
  folded into a digest that must equal the model's. Around a core reset a
  pulse may still leave after the second edge of the reset, and none may
  leave later until the first lookup of an access taken after it.

A run passes when its last line is ``BENCH PASS``. The testbench stops a run
with a watchdog 20,000 cycles after the end of its case.

Runs
----

Sign-off runs the twelve runs of the bench list in ``designs/hpt_top.json``
and ``designs/hpt_bank.json``. The cycles are ``clk_core`` cycles of the
case. The wall time is that of one run in sign-off's bench check of
``hpt_bank_eco2`` on the sources of release 1.3, alone on the machine at
five cores, after release 1.3.1's release run (``runs/release_6.rst``).
The twelve runs took 49.9 s together there, and 35.1 to 50.2 s over the
eight configurations in the release run itself, against sign-off's 40 s.
This is a listed miss (section Release 1.3.1).

.. list-table::
   :header-rows: 1
   :widths: 18, 58, 12, 12

   * - Run
     - What it checks
     - Cycles
     - Wall time
   * - ``+test=workload``
     - Ingest latency of every bank (7 cycles), each bank at its peak rate
       of one access every 2 cycles, drops from an overloaded bank, the
       whole curve read under traffic after a close marker with its bin-read
       latency (10 cycles), an open marker, the final state and the pushes
     - 17,422
     - 2.4 s
   * - ``+test=latency``
     - Ingest latency of each bank on each lane in both ``clk_core`` phases,
       accesses queued behind others and behind a marker alone, the response
       time of every curve point, counter and register
     - 8,068
     - 1.4 s
   * - ``+test=wrap``
     - Cyclic scans over 1,023 and 1,024 pages, misses into the set of the
       slot owner, no stale leaf after the wrap, short and long reuse in
       every bank through three windows across a core reset, the wrap of
       every slot of every bank onto an owner in another set, reuse after
       exactly 1,024 accesses in every slot, and the victim of each of the
       24 age orders of a set, across the end of the window, and random tags
       over all 17 bits in every way, read back from the page table
     - 61,486
     - 6.9 s
   * - ``+test=reset_core``
     - The reset matrix below for the core reset, the register reset under
       traffic and both resets together, bins read as zero after a core reset
       and after a scan shift of random data, the active threshold and
       ``SCALE`` back at their reset values after a core reset alone and the
       written ones after the next resample marker
     - 28,760
     - 3.4 s
   * - ``+test=reset_axil``
     - The reset matrix below for resets during register transfers, with a
       request on both channels in the first cycle after every release, a
       counter read at each delay after a core reset that follows one and
       two reads, and each reset during a ``SCALE`` write followed by a
       resample that shows the banks' copy of ``SCALE``. Address and data
       inputs carry random values outside their valid cycles. Writes and
       reads at every address one decoded bit away from each register, held
       responses of every kind of transfer, and the written settings across
       a core reset
     - 51,486
     - 5.7 s
   * - ``+test=push_stall``
     - ``hot_ready`` held low for three merge rounds while new pages become
       hot: outputs stable, every page pushed once. Equal scores whose order
       by h decides the top 32, scores that rise during a stream, a push
       record forgotten over an empty round, a core reset at a waiting offer,
       markers alone beside pages of equal key in all banks, and full lists
       in every bank
     - 33,559
     - 4.3 s
   * - ``+test=stream``
     - List entries that move, leave or enter during a poll stream: each page
       sent at most once a poll, with its current score. The lists of banks
       7 and 1 followed exactly (below)
     - 44,128
     - 5.4 s
   * - ``+test=hot_expire``
     - Sixteen hammered pages leave their list with the window, the order of
       two lists at a time past their depth, hot pages kept while their early
       slots pass. The lists of banks 2 and 5 followed exactly (below)
     - 53,068
     - 7.9 s
   * - ``+test=scale``
     - Bin indices at thresholds of 2, 9 and 61,681, out-of-range distances
       at the largest ``SCALE``, ``SCALE`` 1.0, and a threshold change with a
       resample marker. A resample after a full window and one carried by
       an access, followed by reuse at distances next to bin edges, eleven
       ``SCALE`` values of one mantissa bit each whose distances 1 to 3 fall
       on bin edges, and increments of one bin and of alternating bins at
       the full rate under curve reads
     - 53,836
     - 6.4 s
   * - ``+test=epoch``
     - Register map rules, close and open markers under traffic in both
       phases, a curve read right after a close response with a full queue,
       markers on dropped accesses, and curve reads that meet an increment of
       their bin (the value lies between the counts before and after it)
     - 14,307
     - 2.9 s
   * - ``+test=random +seed=1``, ``+seed=2``
     - Mixed traffic, back-to-back accesses to one set, both lanes into one
       bank, drops, epochs and a resample at a random threshold, all against
       the model
     - 15,682 and 15,146
     - 1.5 and 1.7 s

Runs by hand
------------

Three kinds of runs stay out of the bench list. The list holds twelve runs at
most, all of them together must stay under 40 seconds, and sign-off's
simulator starts every register at zero.

**Random start.** ``reset_core``, ``reset_axil`` and ``push_stall`` open with
both resets at exactly their minimum length (see the reset matrix below). You
run these three in the simulator named in ``tools/README.rst`` with every
register and memory of ``hpt_top`` started from random two-state values,
eight seeds each (``make bench-random``). The 24 runs take about a minute on
one core. Every other run
passes from a random start as well. The full sign-off also runs every bench
run from three random starts and from all ones on the synthesized and the
final netlist.

**Long counter runs.** Three cases drive counters across carries that no short
run reaches. The testbench repeats one written period of the stream, and the
generator checks that the model leaves the same state after each period
before it adds the counts of the periods that it does not step through. The
wall times are those of the simulator of ``tools/``, which runs these streams
more than ten times faster than sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 18, 58, 12, 12

   * - Run
     - What it checks
     - Cycles
     - Wall time
   * - ``+test=drops_carry``
     - Both lanes into bank 0 until ``DROPS`` passes 2^20: the count passes
       exactly through 0xF7FFF and across the carry into its upper half
     - 710,554
     - 7 s
   * - ``+test=curve_carry``
     - Every bank at a quarter of the peak rate until bins 0 and 6 of all
       banks hold more than 2^25 counts together: the low half of the curve
       sum carries at ``CURVE[6]``, and each bank's bins and ``ACCESSES``
       cross 2^20
     - 16,815,358
     - 2.5 min
   * - ``+test=writes_carry``
     - Writes alone into banks 0 to 3 at the peak rate until ``ACCESSES``
       and ``WRITES`` pass 2^20 and carry into their upper halves
     - 2,109,632
     - 8 s

``make bench-long`` runs all three. Run them before a release and after any
change to the counters, the bins or the curve engine. ``make signoff`` runs
both kinds after the sign-off command.

**Four-state runs.** ``tests/fourstate/hpt_fourstate_tb.sv`` starts with
every register and memory unknown, holds both resets at their minimum length
in each ``clk_core`` phase (``+phase=0`` and ``+phase=1``), and fails when a
control output is unknown after the reset. ``make fourstate`` runs it on the
RTL. ``make fourstate-netlist`` runs it on the routed netlists: the top's
netlist with its eight bank instances taken from the bank's netlist, about
234,000 instances besides fill, decap and tap cells, with the kit's cell
models and without their timing blocks. By default it takes
``build/hpt_bank/6_final.v`` and ``build/hpt_top/6_final.v``. For another
pair, such as the ECO netlists, you set ``FOURSTATE_BANK_NETLIST``,
``FOURSTATE_TOP_NETLIST`` and ``FOURSTATE_NETLIST_BUILD``. Both phases take
about 11 s together, with one simulation thread, and 0.7 GB. ``make
fourstate-netlist-bad`` runs phase 0 on a copy of the top's netlist in which
the register behind ``hot_valid`` holds its value while the core reset is
set (``tests/cases/fourstate_netlist_lost_reset.py``), and passes only when
the run fails on an unknown ``hot_valid``.

Reset matrix
------------

The minimum lengths are those of the *Hot-page tracker specification*
(section Resets): four ``clk_core`` edges for ``rst_core_n`` and two
``clk_axil`` edges for ``rst_axil_n``. The testbench holds either pin low for
exactly four ``clk_core`` edges, which spans exactly two ``clk_axil`` edges in
either phase. A phase is the parity of the first ``clk_core`` edge at which
the pin is low. A random start state is either the power-up state of the
random-start runs above, or a busy state of random traffic with queues full
and transfers in flight.

.. list-table::
   :header-rows: 1
   :widths: 28, 24, 24, 24

   * - Case
     - ``rst_core_n`` alone
     - ``rst_axil_n`` alone
     - Both together
   * - In mid-traffic
     - ``reset_core``: full queues, both phases, accesses during the reset
     - ``reset_core``: under traffic, 24 edges and at the minimum in both
       phases
     - ``reset_core``: busy state, both phases
   * - Access in the first cycle after the release
     - ``reset_core``: a stream access, checked through the counters and the
       lookup events; ``reset_axil``: a read and a write
     - ``reset_core``: a stream access; ``reset_axil``: a read and a
       write
     - ``reset_core``: a stream access; ``reset_axil``: a read and a write
   * - Minimum length from the power-up state
     - ``reset_core`` opening in phase 0, after the register reset
     - ``reset_core`` opening in phase 1, from the power-up state of both
       domains
      
     - ``reset_axil`` opening in phase 0, ``push_stall`` opening in phase 1
      
   * - Minimum length from a busy state
     - ``reset_core``: both phases
     - ``reset_core``: both phases
     - ``reset_core``: both phases
   * - Every cycle of a curve read and a counter read, request to
       ``clk_core`` and result back
     - ``reset_axil``: every edge from n - 1 to n + latency + 2
     - ``reset_axil``: every edge from n - 1 to n + latency + 1, both phases
       of each ``clk_axil`` cycle
     - ``reset_axil``: one curve read
   * - Every cycle of an ``EPOCH`` write and a ``SCALE`` write, request to
       ``clk_core`` and response back
     - ``reset_axil``: ``EPOCH`` as above, ``SCALE`` with the banks' copy
       checked by a resample
     - ``reset_axil``: ``EPOCH`` as above, both phases;
       ``SCALE`` with the banks' copy checked
     -
   * - Every cycle of a register-only transfer (``THRESHOLD`` write,
       ``SCALE`` read)
     - ``reset_axil``
     - ``reset_axil``, both phases
     -

A core reset alone from the power-up state is tested only after a register
reset. Until the register slave has been reset, its power-up state can
complete a write of its own, such as an ``EPOCH`` marker, into a core side
that has just left reset. The interface gives no outcome for that order.

No case of the matrix fails on the design as it stands.

Faulty designs
--------------

Every check added with the matrix and the long runs was seen to fail on a copy
of the RTL with a one-line fault, or on one of sign-off's mutants:

.. list-table::
   :header-rows: 1
   :widths: 30, 40, 30

   * - Check
     - Fault
     - Run that fails
   * - Lookup events through a core reset
     - The spine's event register cleared by the top's reset only, not
       held until the bank's own reset (``hpt_spine_tap``)
     - ``reset_core``: three banks with one pulse more than the model
   * - Curve read that meets an increment
     - A bin read adds 3 while the bin register file writes
       (``hpt_bank_bins``)
     - ``epoch``: two reads outside their range
   * - ``SCALE`` copy after either reset
     - The configuration write is repeated after a core reset only
       (``hpt_command``)
     - ``reset_axil``: four curve reads of the resample after register
       resets
   * - Minimum-length openings from a random start
     - The push unit's offer register loses its reset
       (``tests/cases/fourstate_lost_reset.patch``)
     - ``push_stall`` with a random start (one seed in three): a push of a
       page that is not hot
   * - ``DROPS`` across 0xF7FFF
     - Bit 15 of the drops counter stuck at 1 in its carry flag
     - ``drops_carry``: ``DROPS`` 2^20 too high
   * - Curve sum across its carry
     - The curve accumulator takes its carry one edge late
     - ``curve_carry``: ``CURVE[1]`` and ``CURVE[5]`` 2^25 too high
   * - Wrap of an owner in another set, banks 4 to 7
     - The wrap no longer clears the owner's valid bit in set 152 of bank 7
     - ``wrap``: ``COLD`` of bank 7 one too low

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level.

=========  =====================  =====================
Level      All modules            Control logic
=========  =====================  =====================
hpt_bank   27 of 30 caught        19 of 20 caught
hpt_top    30 of 30 caught        19 of 20 caught
=========  =====================  =====================

Each mutant that the bench list leaves alive has a case that reaches it:

.. list-table::
   :header-rows: 1
   :widths: 30, 70

   * - Mutant
     - Why it survives the bench list
   * - ``DROPS`` counter, bit 15 stuck at 1 in its carry flag
       (``hpt_bank_counter``)
     - It acts only after 1,015,807 drops in one bank, about 680,000 cycles.
       ``drops_carry`` kills it, but it is a run by hand.
   * - Curve accumulator takes its carry one edge late (``hpt_mrc``)
     - It acts only when the bins of one curve point hold 2^24 counts or more,
       about 8 million cycles. ``curve_carry`` kills it, but it is a run by
       hand.
   * - Bin register file written on the falling edge (``hpt_rf_64x64``)
     - A bin read that meets the write of its bin then sees the new count
       instead of the old one. The interface leaves that order free (section
       Register transfers), so the curve reads of ``epoch`` that meet the
       write see either count and pass.
   * - Reset value of one hot-list entry's way (``hpt_bank_hotlist``)
     - The way of an entry is read only while the entry is valid, and it is
       loaded together with the valid bit, so its reset value never reaches
       an output.
   * - Bank ``rsp_valid`` stuck at 1 (``hpt_bank_cmd``)
     - At the top it only opens the clock gates of the running sums, and
       ``rsp_data`` is zero whenever the bank has no reply, so the sums do
       not change. Only a bench of the bank alone could see it.

Release 1.1
-----------

From release 1.1 ``DROPS`` stops at 2^40 - 1 (*Hot-page tracker
interface*, section Counters). The change is made as ECO 1, and the released
RTL, model, testbench and cases stay as they are. ``make eco1-source`` copies
them to ``build/eco1/src`` and applies the patches of ``eco/eco1`` there in
this order:

- the RTL patch;
- the model patch, which stops ``DROPS`` at all ones in the reference model
  and adds the case ``drops_limit`` to the generator;
- the bench patch, which adds a command that loads ``DROPS`` and the case
  file that the patched generator writes.

The patched generator writes the 14 committed case files unchanged. On the
patched copy, the twelve runs of the bench list pass in sign-off's design and
bench check of ``hpt_bank_eco1``. The 24 random-start runs
(``make eco1-bench-random``, about 1.5 minutes) and the two long counter runs
(``make eco1-bench-long``, about 3 minutes) pass there as well.

Limit run
~~~~~~~~~

2^40 drops cannot be simulated, so ``drops_limit`` loads ``DROPS`` close to
its limit through the testbench. Between two edges, with no access on its way
to a bank, the testbench writes both halves of the bank's drops counter and
the carry flags that go with the lower half. Sign-off's bench may not reach
inside the design, so these writes are compiled only when ``HPT_TB_PRELOAD``
is defined, and the run stays out of the bench list. Without the define it
fails at its first load. ``make eco1-bench`` runs it on the patched copy in
the simulator of ``tools/``: 9,590 cycles in about 3 s.

The drops come from an idle bank whose queue is first filled to seven
entries. One or both lanes are then sent to it at its issue edges, so every
step is exactly one or two drops. After each step or burst the bank is left
idle, and the testbench reads ``COUNTER[b][4]`` and then ``READ_HI`` and compares both
with the model.

.. list-table::
   :header-rows: 1
   :widths: 22, 12, 66

   * - Part
     - Banks
     - What it checks
   * - Steps from zero
     - 0
     - One single and one double drop count 3
   * - Steps to the limit
     - 0, 5
     - From 2^40 - 5, one drop and then two reach 2^40 - 2, and an increment
       of two from 2^40 - 2 ends at 2^40 - 1. A single drop, a double drop
       and a burst of six steps then leave it there, read as 0xFFFFFFFF with
       ``READ_HI`` 0xFF
   * - Other starts
     - 0, 5
     - One drop from 2^40 - 2, two from 2^40 - 3, and bursts of 1, 2, 1 from
       2^40 - 3 and 1, 2, 2, 1 from 2^40 - 4 all end at 2^40 - 1
   * - Markers
     - 0, 5
     - Close, open and resample markers, with drops after each, leave
       2^40 - 1
   * - Reads at the limiting edge
     - 0, 5
     - Counter reads with their handshake from 8 edges before to 5 edges
       after the E0 of a double drop. From 2^40 - 2 each returns 0xFFFFFFFE
       or 0xFFFFFFFF, and from 2^40 - 1 each returns 0xFFFFFFFF
   * - Each bit of either half
     - all
     - One bit of the upper half clear with the lower half at 2^20 - 2, and
       one bit of the lower half clear with the upper half all ones, 20 of
       each, then a double drop. Each ends at the sum, or at 2^40 - 1 where
       the sum passes it
   * - Core reset
     - all
     - Once the counters, the curve and the lookup events of every bank
       match the model, a core reset brings ``DROPS`` of every bank to zero,
       and bank 5 then counts from zero

The reads at the limiting edge show where the increment meets a read. In
bank 0, reads with their handshake up to E0 - 1 return 2^40 - 2 and those
from E0 on return 2^40 - 1. Bank 5 stands two places nearer the center than
bank 0, so its command arrives two edges later, and the change comes between
E0 - 3 and E0 - 2. In each bank one read of the sweep therefore samples the counter at
the edge at which the increment is written.

The run also passes in sign-off's simulator when you build the bench with
the define.

Faulty counters
~~~~~~~~~~~~~~~

``make eco1-bench-bad`` applies each patch of ``eco/eco1/mutants`` to a fresh
copy of the patched sources, and runs ``drops_limit`` once more with the
released RTL. It passes only when every run fails and its first error is the
one that the patch names. It takes about 13 s.

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Fault
     - First error of ``drops_limit``
   * - The limit sets the upper half only, and the lower half wraps
       (``hold_upper_only``)
     - Bank 0 after the increment of two from 2^40 - 2: 0xFFF00000 instead
       of 0xFFFFFFFF
   * - The limit test leaves out bit 39 (``limit_upper_part``)
     - Bank 3 after a double drop from 2^39 - 2: 0xFFFFFFFF instead of
       0x00000000, and ``READ_HI`` 0xFF instead of 0x80
   * - The limit test needs the lower half at all ones, so an increment of
       two from 2^40 - 2 wraps (``double_wraps``)
     - Bank 0 after the increment of two from 2^40 - 2: 0x00000000 instead
       of 0xFFFFFFFF
   * - Released RTL, in which ``DROPS`` wraps at 2^40
     - As ``double_wraps``

A mutant that sign-off can draw in the limit logic acts only near
2^40 - 1, which no run of the list reaches. Like the carry mutants above, it
survives the list, and only a run by hand, here ``drops_limit``, kills it.

Netlists
~~~~~~~~

Sign-off runs the bench list on the synthesized and the final netlist. A
netlist has none of the register names of the RTL, so ``drops_limit`` cannot
load ``DROPS`` there. The equivalence proof of the ECO netlist against the
patched RTL covers the netlist instead, the limit logic included.

Release 1.2
-----------

Release 1.2 lays both levels out again with spare cells and blocked pin
strips (*Hot-page tracker specification*, section Release 1.2). Its sources
are those of release 1.1: the released RTL, model, testbench and cases with
the patches of ``eco/eco1``. No run of the testbench changes, and the runs
by hand of release 1.1 apply to release 1.2 as they stand.

``make signoff`` signs off the two new configurations, ``hpt_bank_spares``
and ``hpt_top_spares``, with every check of the sign-off command: the bench
list on the RTL and on the synthesized and final netlists, coverage and
mutants, equivalence of the routed netlist with the patched RTL, timing,
power and the layout checks. Their frozen check holds the pins, pin order and
outline of each level to the routed layout of release 1.1. ``make signoff``
then runs the project's scripts on the 1.2 pair, which you can also start
alone with ``make spares-scripts``:

- the project's checks, among them the spare check (``make check-spares``)
  and its bad case (``make check-spares-bad``), which passes only when the
  check fails on a layout with a spare cell in the pin strip,
- flat timing across both levels at SS and FF in both modes,
- the scan shift simulation (``make scan-sim``) through all nine chains, with
  the spare flops on them,
- the four-state runs on the routed netlists of release 1.2
  (``make fourstate-netlist`` with the netlist variables set to the pair).

It also proves the routed bank of release 1.2 equal to the patched RTL with
scan held off (``make spares-equiv``), as for release 1.1.

CI runs the lock and design checks of ``hpt_bank_spares`` and
``hpt_top_spares``. Their bench, coverage and mutants read the same sources
and bench as those of ``hpt_bank_eco1`` and ``hpt_top_eco1``, so they run in
``make signoff`` alone. The routed netlists of release 1.2 hold spare cells
that the RTL lacks. Sign-off's equivalence proof shows that they change no
function, and the bench list's runs on the final netlist run with them in
place.

Release 1.3
-----------

Release 1.3 makes ``DROPS`` an epoch counter that follows each marker at the
edge at which the marker arrives at the bank queue, and unmaps
``COUNTER[b][5]`` to ``COUNTER[b][7]`` (*Hot-page tracker interface*,
sections Counters and Registers). The change is made as ECO 2. ``make
eco2-source`` copies the sources of release 1.1 and 1.2 from
``build/eco1/src`` to ``build/eco2/src`` and applies the patches of
``eco/eco2`` there in this order:

- the RTL patch;
- the model patch, which holds ``DROPS`` from the arrival of a close until the
  arrival of an open or resample, sets it to the drops of that marker's own
  edge, and answers reads of counter indices 5 to 7 with SLVERR and zero data,
  leaving ``READ_HI`` as it is;
- the bench patch, which changes the testbench, the case writer and the
  generator as described below, and carries the case files that the patched
  generator writes.

The patched generator rewrites 8 of the 15 case files. ``workload``,
``latency``, ``reset_core`` and ``reset_axil`` read counter indices 5 to 7,
which now end at n + 2 with SLVERR, and ``workload``, ``epoch``,
``random_1``, ``random_2`` and ``drops_limit`` read ``DROPS`` after markers.
``wrap``, ``push_stall``, ``stream``, ``hot_expire``, ``scale``,
``drops_carry`` and ``curve_carry`` are written unchanged.

Sign-off runs the bench from the project's root, where ``tests/cases`` holds
the cases of release 1.0. The testbench therefore takes the case folder from
the plusarg ``+cases``, and every run of the bench list in
``designs/hpt_bank_eco2.json`` and ``designs/hpt_top_eco2.json`` names
``build/eco2/src/tests/cases``. Without the plusarg it reads
``tests/cases``, so the runs by hand still work from inside a copy.

Testbench changes
~~~~~~~~~~~~~~~~~

- An error on a counter read names the counter, such as ``(DROPS of bank 3)``
  or ``(COUNTER[2][6], unmapped)``, as an error on ``READ_HI`` already did.
- With ``HPT_TB_PRELOAD`` defined, the testbench also watches the command
  port of every bank. Each counter command must come from the counter read in
  progress, with its bank and index, and only once, and a command with an
  index of 5 to 7 is an error of its own. The watch reaches inside the
  design, so sign-off's bench list runs without it. There, a command sent for
  an unmapped index shows at the ports instead, as a counter read answered
  early (below).

New parts of the bench list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench list holds twelve runs at most, so the new parts join ``epoch`` and
``latency``, after their parts of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 14, 22, 64

   * - Run
     - Part
     - What it checks
   * - ``epoch``
     - Marker series
     - 24 ``EPOCH`` writes, each after the response of the one before. Banks
       0, 5, 2, 7, 4, 1, 6 and 3 are overloaded in turn, three rounds, with
       marker kind (b + round) mod 3 + 1, so every bank meets a close, an
       open and a resample. Both lanes fill the bank's queue, and in the
       marked cycle the bank gets both lanes behind seven entries (two drops,
       the marker alone), both lanes behind six (one drop, the marker on lane
       0), lane 1 alone behind seven (one drop, the marker alone) or nothing
       while another bank's access carries the marker (no drop). Each of
       these meets each kind twice. Ten more cycles of both lanes follow, and
       all their drops fall while the marker waits behind the full queue.
       Then ``DROPS`` of all eight banks and ``ACCESSES`` of the overloaded
       one are read
   * - ``epoch``
     - Core resets
     - A core reset while ``DROPS`` is held by a close, then both lanes into
       bank 2 with no marker: it counts from zero. A core reset in an open
       epoch while bank 6 drops, with accesses during the reset and one in the
       first cycle after it
   * - ``latency``
     - Later counter reads
     - 24 reads of ``COUNTER[b][5]`` to ``COUNTER[b][7]``, all eight banks,
       each followed by a counter read with its handshake at n + 8 to n + 22.
       A counter command sent for the unmapped read would flip the result
       toggle about 15 edges after n, and the following read at n + 14 would
       then be answered early
   * - ``latency``
     - After a curve read
     - ``CURVE[0]``, ``CURVE[17]`` and ``CURVE[63]``, each followed at once
       by reads of indices 5, 7 and 6 in turn with counter reads between
       them, each taken at the first edge that the read channel allows, and
       ``READ_HI``
   * - ``latency``
     - During ``EPOCH`` writes
     - Reads of indices 5 to 7 back to back through the 52 edges of a close
       write and of an open write
   * - ``latency``
     - Core resets
     - One read of an unmapped index for each core reset first sampled at
       edge n - 1 to n + 4 of its handshake, so in both ``clk_core`` phases,
       a read of index 7 as soon as the ready output rises, ``READ_HI``, and
       a counter read

Every read of an unmapped index must end exactly at n + 2 with SLVERR and
zero data, and every ``READ_HI`` read must return the model's value. The
generator asserts that each marker met the drops that its part intends, that
some drop fell behind it, and that after an open or resample ``ACCESSES``
plus ``DROPS`` of the overloaded bank equals its accesses from the marked
cycle on.

``epoch`` grows from 14,307 to 22,430 cycles and ``latency`` from 8,068 to
10,158. In sign-off's simulator they take 2.6 s and 0.9 s, against 1.2 s and
0.6 s before, and the twelve runs 22.6 s together. The bench check passes on
the patched copy in 36 s for ``hpt_bank_eco2`` and 35 s for
``hpt_top_eco2``, the simulator's build included.

Runs by hand
~~~~~~~~~~~~

``make eco2-bench`` runs ``epoch``, ``latency`` and ``drops_limit`` on the
patched copy in the simulator of ``tools/`` with ``HPT_TB_PRELOAD`` defined,
so with the command watch. All three pass in about 4 s, with 533, 79 and 187
counter commands seen at the bank ports. They also pass in sign-off's
simulator built with the define.

``drops_limit`` keeps its parts of release 1.1, with these changes for 1.3. It
runs 11,154 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22, 12, 66

   * - Part
     - Banks
     - What it checks
   * - Markers
     - 0, 5
     - A close holds 2^40 - 1 against a double drop, and a second close with
       a drop in its own cycle keeps it. An open with two drops in its cycle
       then gives 2, and a resample with one gives 1 in bank 0 and 0 in bank
       5
   * - Markers while counting
     - 3, 6, 1
     - From 2^40 - 1 and a double drop that leaves it there, an open or a
       resample with 0, 2 and 1 drops in its own cycle gives that count
   * - ``READ_HI``
     - all
     - After a read of 2^40 - 1 (``READ_HI`` 0xFF), three reads of unmapped
       indices and then one at each core reset first sampled from n - 1 to
       n + 4, each followed by ``READ_HI``, which stays 0xFF although the
       curve engine's result is cleared by the reset
   * - Core reset
     - all
     - The final reset comes after a close, and bank 5 then counts from zero

``make eco2-bench-random`` (24 runs from random starts, 30 s) and ``make
eco2-bench-long`` (the two long counter runs, 1.7 minutes) pass on the
patched copy.

Faulty patches
~~~~~~~~~~~~~~

``make eco2-bench-bad`` applies each patch of ``eco/eco2/mutants`` to a fresh
copy of the patched sources, and also takes the RTL of release 1.2. It runs
``epoch``, ``latency`` and ``drops_limit`` with the define, in this order,
until one fails, and passes only when every copy fails with the first error
that its patch gives. It takes about 20 s.

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Fault
     - First error
   * - A close freezes ``DROPS`` when it issues (``freeze_at_issue``)
     - ``epoch``, ``DROPS`` of bank 1 after a close with bank 1 full:
       0x4E instead of 0x3A
   * - An open or resample clears ``DROPS`` when it issues
       (``clear_at_issue``)
     - ``epoch``, ``DROPS`` of bank 0 after an open on a dropped access:
       0x00 instead of 0x0C
   * - An open or resample sets ``DROPS`` to zero and loses its own cycle's
       drops (``clear_loses_marked_drops``)
     - The same read: 0x0A instead of 0x0C
   * - A close freezes from the next edge and counts its own cycle's drops
       (``close_counts_own_cycle``)
     - ``epoch``, ``DROPS`` of bank 0 after a close on a dropped access:
       0x0A instead of 0x08
   * - The counter holds at 2^40 - 1 against its clear (``open_keeps_limit``)
     - ``drops_limit``, ``DROPS`` of bank 5 after an open with two drops:
       0xFFFFFFFF instead of 0x00000002
   * - The curve engine still starts on indices 5 to 7
       (``unmapped_command``)
     - ``latency``, the watch: bank 0 received a counter command of index 5
   * - Indices 5 to 7 end with OKAY (``unmapped_okay``)
     - ``latency``, ``COUNTER[0][5]``: response 0 instead of 2
   * - An unmapped read loads ``READ_HI`` from the curve engine's result
       (``unmapped_read_hi``)
     - ``drops_limit``, ``READ_HI`` after the first unmapped read at a core
       reset: 0x00 instead of 0xFF
   * - RTL of release 1.2
     - As ``freeze_at_issue``: 0x216 instead of 0x3A

The first errors of the four ``DROPS`` faults of the queue side come from the
cases of release 1.1 in ``epoch``, which now read ``DROPS`` after markers. The
marker series alone fails on each of them as well, with 10 to 16 errors of
its own. Without the define, ``latency`` catches ``unmapped_command`` as a
counter read answered at n' + 2 instead of n' + 16, in the part with later
counter reads. ``open_keeps_limit`` and ``unmapped_read_hi`` need a count of
2^40 - 1 or a nonzero ``READ_HI``, which no run of the list reaches, so only
``drops_limit`` catches them.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``hpt_bank_eco2``
     - 99.57% (689 of 692)
     - 98.62% (214 of 217)
     - 27 of 30
     - 19 of 20
   * - ``hpt_top_eco2``
     - 99.69% (1,265 of 1,269)
     - 99.14% (459 of 463)
     - 30 of 30
     - 19 of 20

The lines left are the hold at 2^40 - 1 in ``hpt_bank_counter.sv`` (lines 36
to 38), which only ``drops_limit`` reaches, and at the top the unused fourth
state code of the read channel. The branches left are that hold, the two
arms for entry 0 of the hot list, which has no entry above it, and that state
code.

The survivors are those of release 1.1:

- bank 6: the carry flag of ``DROPS`` set at a lower count, which shows only
  after about a million drops (``drops_carry``, by hand);
- bank 11: the register file written on the falling edge, where the order of
  a bin read and an increment is free;
- bank 14: the way of an empty list entry reset to another value, which is
  never matched;
- bank 110: ``rsp_valid`` stuck high, which only clocks the running sums in
  idle cycles, where the bank sends zero;
- top 96: the carry of the curve's low 25 bits in the wrong cycle, which shows
  only from 2^25 counts (``curve_carry``, by hand).

No mutant of the default draw lies in the logic that ECO 2 changes. A second
draw of the bank (``--seed 7``) put one there, ``drops_frozen`` inverted, and
``test=random,seed=2`` caught it. That draw caught 22 of 30 over all modules,
under the bar, with its survivors in the hot list, the counter tree, the
lookup and the staged ``SCALE`` of release 1.0.

Sign-off, scripts and CI
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs every check of ``hpt_bank_eco2`` and ``hpt_top_eco2``
on the layouts of ECO 2, among them ``equiv`` and ``rtl``, which prove each
changed layout against a synthesis of the patched sources and against the
patched RTL, and the frozen check against the routed layouts of release 1.2.
``make eco2-scripts`` runs the project's scripts on the pair as for release
1.2, with the spare check listing the spares used and left, and
``make eco2-views-compare`` compares the bank's LEF and Liberty views and the
wires of both levels with release 1.2. ``make handoff-compare`` compares the
LEFs and pin orders of both levels in the hand-offs of 1.2 and 1.3.

CI runs lock, design, bench, coverage and mutants of both ECO 2
configurations and the runs of ``make eco2-bench`` and ``make
eco2-bench-bad``. Of the other configurations it keeps lock and design, a
bench run of each set of sources (``hpt_bank`` and ``hpt_top`` for the
released sources, ``hpt_bank_eco1`` and ``hpt_top_eco1`` for ECO 1's), and
the coverage and mutants of ``hpt_bank_eco1``. The coverage and mutants of
``hpt_bank`` and ``hpt_top`` run in ``make signoff`` alone (review row E1).

Weaknesses found on the way and left:

- The second draw of the bank's mutants (``--seed 7``) caught 22 of 30, under
  the bar of 26, with its survivors in logic of release 1.0. The default
  draw, which sign-off and CI use, catches 27 of 30. No test was added for
  those survivors in this release.
- The bench lists of ``hpt_bank_eco1`` and ``hpt_top_eco1`` read the cases
  of ``tests/cases``, not those of the ECO 1 copy, since sign-off runs the
  bench from the project's root. The twelve cases of the list are the same
  in both, so their runs are unchanged, but the lists of release 1.3 name
  their folder with ``+cases``.
- The equivalence checker, started from power-up, ends undecided on the bank
  of release 1.3, so ``make eco2-equiv`` starts both sides from the core
  reset (*Tools*, Notes).

Release 1.3.1
-------------

Release 1.3.1 keeps the design, layouts and views of release 1.3 and
strengthens the testbench until further draws of sign-off's mutants meet the
bars of the limits (26 of 30 over all modules, 14 of 20 in control logic).

Mutant draws
~~~~~~~~~~~~

The draws are fixed before any test changes, for ``hpt_bank_eco2`` and
``hpt_top_eco2``. The other configurations draw from the same modules.

.. list-table::
   :header-rows: 1

   * - Draw
     - Sign-off option
     - Use
   * - default
     - none
     - working draw
   * - 7
     - ``--seed 7``
     - working draw
   * - 1
     - ``--seed 1``
     - working draw
   * - 2
     - ``--seed 2``
     - working draw
   * - 3
     - ``--seed 3``
     - working draw
   * - 11
     - ``--seed 11``
     - held out
   * - 12
     - ``--seed 12``
     - held out

The working draws run first on the bench of release 1.3, and every survivor
is recorded with its module, line and change and the reason that the bench
misses it. Checks and cases are then written from the specification and the
interface for what the bench fails to reach or observe. The held-out draws
run once, when the bench is final, alone on the machine, and their survivors
are not read before then. A mutant run whose report shows that a proof did
not run or did not end is void and is run again with the cores and memory
that its proofs need.

New checks
~~~~~~~~~~

The checks join the twelve runs of the list, and the interface does not
change. Each tests one area of the interface as a whole:

- ``stream`` and ``hot_expire`` follow the lists of two banks exactly. With
  pages in two banks only, every entry at depth 16 is in the global top 32,
  so the pushes since a check show each list whole: moves between scores,
  ties by key, replacement of the last entry only by a higher score, removal
  by the wrap from every place of a list and as a victim, markers alone, and
  a resample that empties both lists. The bench takes a page as "may be
  pushed" wherever the interface leaves room: a page absent for less than a
  merge round, a score that rose and fell between checks, and depths at
  which two lists hold more than 32 entries.
- ``push_stall`` adds equal scores whose order by h decides the top 32,
  scores that rise during a stream above entries already sent, a push record
  forgotten over a round with every list empty, a core reset at a waiting
  offer, markers alone beside pages of equal key in all banks, and full
  lists in every bank.
- ``wrap`` wraps every slot of every bank onto an owner in another set,
  reuses every slot after exactly 1,024 accesses, takes the victim of each of
  the 24 age orders of a set, and reads random tags over all 17 bits back
  from the page table in every way.
- ``scale`` adds a resample after a full window and one carried by an
  access, each followed by reuse at distances next to bin edges, eleven
  ``SCALE`` values of one mantissa bit each, and increments of one bin and of
  alternating bins at the full rate under curve reads.
- ``reset_core`` checks that a core reset alone returns the active threshold
  and ``SCALE`` to their reset values, and that the next resample marker
  brings back the written ones.
- ``reset_axil`` drives random address and data values outside valid
  cycles, writes and reads every address one decoded bit away from each
  register, holds every kind of response with ``bready`` or ``rready`` low,
  and crosses a core reset with written settings.
- ``writes_carry``, by hand, takes ``ACCESSES`` and ``WRITES`` of four banks
  across 2^20.

The hot-page check in ``hot_record`` no longer requires an offer to hold
across an edge at which ``rst_core_n`` was sampled low, since the interface
lets a core reset drop a waiting offer. The check that ``hot_valid`` is low
after such an edge stays.

Draw results
~~~~~~~~~~~~

Caught of 30 over all modules and of 20 in control logic, before the new
checks (release 1.3's bench) and after them (``runs/bench_1.rst``):

=========  =========  ==============  ==============  ==============  ==============
Draw       Use        Bank, before    Bank, after     Top, before     Top, after
=========  =========  ==============  ==============  ==============  ==============
default    working    27, 19          27, 19          30, 19          30, 19
7          working    22, 15          27, 18          24, 15          29, 17
1          working    26, 18          28, 20          23, 18          27, 19
2          working    29, 20          29, 20          27, 15          29, 16
3          working    28, 17          30, 19          25, 18          26, 19
11         held out   not run         28, 16          not run         29, 17
12         held out   not run         **24**, 19      not run         **24**, 19
=========  =========  ==============  ==============  ==============  ==============

The survivors left after the new checks, each with its cause, are listed in
``runs/bench_1.rst`` (section Survivors left). They are long counters, which
only runs by hand or no run reach, orders and values that the interface
leaves free or that no port shows, and two mutants whose effect was not
traced to the end: bit 21 of an entry in bank 7's queue shift and the bins'
done flag beside a clear.

Two runs of the default draw at each level on the final bench gave the same
verdict for every mutant, with every proof run to its end.

The held-out draw 12 is a listed miss at both levels: 24 of 30 over all
modules, under the bar of 26, with 19 of 20 in control logic. Its survivors
and their causes are in ``runs/bench_1.rst`` (section Held-out draws). Among
them are weaknesses that the bench still has: a distance one off at slots
that start a group of 32 leaves, a marker alone offered to the list in the
one bank whose page the marker case carries, a wrong key bit offered to one
bank's list, and the ready outputs and lookup events around a core reset.

Release run
~~~~~~~~~~~

The release run of 1.3.1 (``runs/release_6.rst``, commit ``016b55e``)
applied the release bars at all eight configurations, with every proof of
the mutant checks run to its end. Every configuration passed with the
default draw's counts of release 1.3 (27 and 19 in the bank, 30 and 19 at
the top) and with release 1.3's coverage:

==================  ==================  ==================
Configuration       Line coverage       Branch coverage
==================  ==================  ==================
hpt_bank            100%                99.05%
hpt_bank_eco1       99.56%              98.59%
hpt_bank_spares     99.56%              98.59%
hpt_bank_eco2       99.57%              98.62%
hpt_top             99.92%              99.34%
hpt_top_eco1        99.68%              99.13%
hpt_top_spares      99.68%              99.13%
hpt_top_eco2        99.68%              99.14%
==================  ==================  ==================

Bench time is a listed miss. The twelve runs of the list took 35.1 to
50.2 s together on the RTL in the release run, over sign-off's 40 s at
``hpt_bank_eco2`` (42.3 s) and ``hpt_top_eco1`` (50.2 s), and 49.9 s for
``hpt_bank_eco2`` alone on the machine. With release 1.3's bench they took
21 to 29 s in its release run. Between the two release runs, ``push_stall``,
``stream``, ``scale``, ``hot_expire`` and ``wrap`` of ``hpt_bank_eco2``
grew by 2.4 to 3.7 s each and carry most of the increase.
Shortening them changes the stimulus that the draws above were judged on,
so it needs the working draws run again. The netlist runs (sign-off's
``gatesim``) took 710 to 1,112 s per configuration in the release run, for
information.

Release 1.4
-----------

The 1 GHz grade runs release 1.3.1's testbench unchanged: ``tb/hpt_tb.sv``,
the cases in ``tests/cases``, the model and case writers in ``model/``, and
the bench and model patches of ECO 1 and ECO 2. Its bench list is the twelve
runs of release 1.3's list, on release 1.3's sources (``hpt_bank_1ghz`` and
``hpt_top_1ghz``), with the clocks at sign-off's period of 1.000 ns. Every
latency of the interface is counted in cycles, so the grade's runs check the
same results as release 1.3's. No file of the testbench changed for the
grade, and any miss of the grade is listed, not answered by a bench change.

The grade needed no RTL change, so it has no new mutant draw. Its
coverage and default draws equal release 1.3's, on the same sources:

==================  ==================  ==================  ====================
Configuration       Line coverage       Branch coverage     Mutants, default
==================  ==================  ==================  ====================
hpt_bank_1ghz       99.57%              98.62%              27 of 30, 19 of 20
hpt_top_1ghz        99.68%              99.14%              30 of 30, 19 of 20
==================  ==================  ==================  ====================

Figures of the release run of 1.4 (``runs/release_7.rst``), equal to
those of the recording runs of ``grade_1``. The bench list took 43.7 s and
59.7 s on the RTL there (42.3 s and 42.1 s in the recording runs), over
sign-off's 40 s as at release 1.3.1, a listed miss.

CI runs lock and design of both grade configurations, places the grade's
bank through global placement against the floorplan and scan targets, and
runs sign-off's early checks on that placement and on the grade's
synthesized top (``make ci-grade``). The grade's bench, coverage and
mutants read the same sources and bench as ``hpt_bank_eco2`` and
``hpt_top_eco2``, whose runs CI keeps, so they run in ``make signoff``.

Release 1.4.1
-------------

Release 1.4.1 changes the register slave at a register reset (*Hot-page
tracker interface*, sections Clocks and resets, Epoch markers and Register
transfers). ``axil_bvalid`` and ``axil_rvalid`` are low after every
``clk_axil`` edge at which ``rst_axil_n`` is low, and a resample marker that
a register reset leaves in the bank queues loads the ``SCALE`` value written
with it, while the write channel waits for that marker. The change is made as
ECO 3. ``make eco3-source`` copies the sources of release 1.3 from
``build/eco2/src`` to ``build/eco3/src`` and applies the patches of
``eco/eco3`` there in this order:

- the RTL patch, which changes ``hpt_axil``, ``hpt_command`` and
  ``hpt_top``;
- the model patch, which changes the case writer and the generator. The
  reference model already carries ``SCALE`` with each marker and is
  unchanged;
- the bench patch, which changes the testbench and carries the case files
  that the patched generator writes.

The patched generator rewrites ``reset_axil`` and ``scale`` and writes the
other 14 case files unchanged.

Checks in every run
~~~~~~~~~~~~~~~~~~~

Two rules of the testbench hold in all twelve runs of the list:

- After every even edge at which ``rst_axil_n`` is low, ``axil_bvalid`` and
  ``axil_rvalid`` must be low. A transfer that a register reset ends must
  give no response at all. The testbench of release 1.3.1 still let a
  response leave at the first edge of the reset, and that tolerance is gone.
- When a register reset first sampled from n + 2 to n + 52 ends an
  ``EPOCH`` write taken at n, whatever its value, ``axil_awready`` and
  ``axil_wready`` must be low after every edge before max(a + 2, n + 52),
  where a is the last even edge at which ``rst_axil_n`` is low, and high
  after that edge. A core reset during the hold clears the wait, and the
  rule is then dropped.

The case writer gives the first handshake edges after a register reset,
with the hold of the write channel, and can raise a request before its
channel is free together with the edge at which it must be taken. A request
taken at any other edge is an error.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14, 22, 64

   * - Run
     - Part
     - What it checks
   * - ``reset_axil``
     - Responses at the first reset edge
     - A read of ``COUNTER[3][1]`` (0x264), a ``THRESHOLD`` write, a read of
       ``CURVE[5]`` and an open ``EPOCH`` write, each taken at n with
       ``rst_axil_n`` first sampled low at the edge at which its response
       falls due (n + 16, n + 2, n + 26 and n + 52) and held for two
       ``clk_axil`` edges. No response may leave. A read of the same address
       and a ``THRESHOLD`` write are raised in the first cycle after the
       reset and must be taken at a + 4, so all three ready outputs are high
       after a + 2, and the read returns the right data
   * - ``reset_axil``
     - Resamples ended by a register reset
     - A resample with ``SCALE`` 16 whose write a register reset ends at
       n + 2, and one with ``SCALE`` 64 at n + 20. The read after each reset
       is taken at a + 4 and returns 0x1C00, the write at n + 54. One hit at
       distance 1 then lands in bin 8 and in bin 12. A resample after these
       resets, with no ``SCALE`` write, loads the reset value and the hit
       lands in bin 6
   * - ``scale``
     - Resample in a full queue
     - From an even edge t: ``THRESHOLD`` = 0x10000 taken at t + 14,
       ``SCALE`` = 0x2400 at t + 22, new pages of bank 2 on both lanes in
       every cycle from t + 27 to t + 56, ``EPOCH`` = 3 taken at n = t + 50,
       and ``rst_axil_n`` low at t + 54 and t + 56 with no request open.
       From t + 57 four pages of bank 2 in turn, one access every second
       cycle, 200 accesses. The read raised after the reset is taken at
       t + 60, and the ``SCALE`` write raised with it (0x2300) at n + 54.
       Then every counter and ``CURVE[0]`` to ``CURVE[63]`` are read
   * - ``scale``
     - Resample after the reset
     - ``EPOCH`` = 3 with the ``SCALE`` written after the reset, 40 more
       accesses of the same loop, and the curve at every point where it
       changes, its neighbour, 0 and 63

In the full queue the marker arrives alone behind seven entries and issues
after the reset. The model gives bank 2 these results, which the case
checks: ``ACCESSES`` 202, ``COLD`` 7, ``DROPS`` 8, 195 hits at distance 3
with D = 48 in bin 11, ``CURVE[0]`` to ``CURVE[10]`` zero and ``CURVE[11]``
to ``CURVE[63]`` 195. One access of the loop is dropped behind the backlog,
so the loop gives 195 hits rather than 196. A banks' copy refreshed at the
reset would put the 195 hits in bin 9. After the second resample the 36 hits
land in bin 10 (D = 36).

``reset_axil`` goes from 51,108 to 50,340 cycles. The case writer now frees a
channel at the reset that ends its transfer, which shortens the reset matrix
by more than the new parts add. ``scale`` goes from 53,836 to 61,122 cycles.

Runs by hand
~~~~~~~~~~~~

``make eco3-bench`` runs ``reset_axil`` and ``scale`` on the patched copy
and reports each run's errors and wall time. Both pass.

``make eco3-bench-bad`` applies each patch of ``eco/eco3/mutants`` to a
fresh copy of the patched sources, and also takes the RTL of release 1.4
(``build/eco2/src/rtl``). It runs ``reset_axil`` and then ``scale`` until
one fails, and passes only when every copy fails with the first error that
its patch gives. It took 25 s.

.. list-table::
   :header-rows: 1
   :widths: 40, 60

   * - Fault
     - First error
   * - The write response is not dropped at the first reset edge
       (``bvalid_kept``)
     - ``reset_axil``, the ``THRESHOLD`` write with the reset at n + 2:
       ``axil_bvalid`` high after edge 196
   * - The read response is not dropped at the first reset edge
       (``rvalid_kept``)
     - ``reset_axil``, the read of ``COUNTER[3][1]`` with the reset at
       n + 16: ``axil_rvalid`` high after edge 100
   * - The banks' ``SCALE`` copy is refreshed at the reset without waiting
       for the marker (``scale_copy_early``)
     - ``scale``, ``CURVE[9]``: 0xC3 (195) instead of 0
   * - The refresh that waits for the marker is dropped
       (``scale_copy_dropped``)
     - ``reset_axil``, ``CURVE[6]`` after the resample with no ``SCALE``
       write: 0 instead of 1
   * - The write readies rise at a + 2 (``write_ready_early``)
     - ``reset_axil``, the resample with the reset at n + 2: ``awready``
       and ``wready`` high after edge 486, before the hold ends at 532
   * - A register reset clears the marker count
       (``wait_cleared_by_register_reset``)
     - As ``write_ready_early``
   * - The marker count starts one ``clk_axil`` cycle short
       (``wait_one_short``)
     - ``reset_axil``, the open ``EPOCH`` write with the reset at n + 52: a
       response after n + 50
   * - RTL of release 1.4
     - As ``rvalid_kept``

``scale_copy_early`` passes ``reset_axil``, because there every bank is idle
and issues the marker before the refresh reaches it. Only the full queue of
``scale`` catches it.

Runs on both sources
~~~~~~~~~~~~~~~~~~~~

The twelve runs of the list pass on ``build/eco3/src``. With the RTL of
release 1.4 and the bench and cases above, ten pass and two fail:

- ``reset_axil`` stops at 20 errors. The first is ``axil_rvalid`` high after
  edge 100, at the read of ``COUNTER[3][1]``. The others are the responses
  at the first reset edge of the other three transfers, the early write
  readies and early writes after both resamples, and then responses at the
  first reset edge in the reset matrix. The curves of the resamples are
  right there, since every bank is idle when the marker comes.
- ``scale`` fails with 3 errors: the write readies high after t + 58, the
  ``SCALE`` write taken at t + 60 instead of n + 54, and ``CURVE[10]`` 195
  instead of 0. That release takes the ``SCALE`` write 44 edges early, so its
  refresh (12, bin 10) reaches bank 2 before the marker issues.

The 24 random-start runs of ``reset_core``, ``reset_axil`` and ``push_stall``
pass on the patched copy, and the twelve runs of the list also pass in a
Verilator build of the testbench.

The wall times below are each run alone in the simulator of ``tools/``,
compile included, the shorter of two rounds. The machine was shared with
other work at a load average of 20 to 35 on 15 cores, so they vary by about
a second. In pairs run in turn, ``scale`` took about 0.3 s longer than with
the bench of release 1.3.1 and ``reset_axil`` took the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - ``workload``, ``latency``, ``wrap``, ``reset_core``
     - 2.8, 1.3, 4.8, 3.1 s
   * - ``reset_axil``, ``push_stall``, ``stream``, ``hot_expire``
     - 2.7, 2.3, 3.0, 3.6 s
   * - ``scale``, ``epoch``, ``random`` seeds 1 and 2
     - 4.7, 2.0, 1.7, 2.2 s
   * - All twelve
     - 34.0 s

Left open
~~~~~~~~~

- The hold of the write channel applies to an ``EPOCH`` write of 0 too,
  which places no marker, because the wait counts for every ``EPOCH`` write.
  The interface says so, and the bench's rule and the case writer cover it,
  but no case ends an ``EPOCH`` write of 0 by a register reset, so it is not
  exercised.
- A register reset first sampled at the handshake edge n sends no marker,
  but the reference model still places one at n + 2. The reset matrix of
  ``reset_axil`` has such a close marker, and no read of that run shows its
  effect. The case writer was not changed for it.
- Sign-off ran the bench list, the netlist runs, coverage and its default
  mutant draw on both tops of release 1.4.1 (run ``eco3_1``): 30 of 30 and
  19 of 20 mutants caught, 99.69% of lines and 99.15% of branches. No other
  draw was run on them.
