Mutant draws before and after the stronger testbench
=====================================================

Release 1.3 met sign-off's mutant bars (26 of 30 over all modules, 14 of 20
in control logic) on the default draw only. Seven draws were fixed in the
test plan (section Release 1.3.1) before any run: the default and seeds 7, 1,
2 and 3 to work on, seeds 11 and 12 held out. Each draw ran with
``signoff run CONFIG --only mutants [--seed N]`` on ``hpt_bank_eco2`` and
``hpt_top_eco2``, whose sources are those of release 1.3. Every other
configuration draws from the same modules.

The runs before ran on the bench of release 1.3 (commit ``f4c59be``), the
runs after on the final bench (commit ``7702eb7``), on this machine, at most
two top-level runs and one partition run side by side. A first round after
the change ran on commit ``0245b53`` and left the top's draw 3 at 25 of 30
(below); the step that answered it was added, and every working draw ran
again. In every run of this record every proof ran to its end:
no report holds a note of a proof that did not run or did not end.

Counts
------

Caught of 30 over all modules and of 20 in control logic.

=========  =======  ================  ================  ================  ================
Draw       Use      Bank before       Bank after        Top before        Top after
=========  =======  ================  ================  ================  ================
default    working  27, 19            27, 19            30, 19            30, 19
7          working  **22**, 15        27, 18            **24**, 15        29, 17
1          working  26, 18            28, 20            **23**, 18        27, 19
2          working  29, 20            29, 20            27, 15            29, 16
3          working  28, 17            30, 19            **25**, 18        26, 19
11         held     not run           28, 16            not run           29, 17
12         held     not run           **24**, 19        not run           **24**, 19
=========  =======  ================  ================  ================  ================

A first start of the held-out runs, on commit ``6ab332d``, was stopped after
a minute and a half, before any report was written, when the stored-tag
step below was found, and its folders were deleted unread. The held-out
draws then ran once on the final bench, alone on the machine.

Bold counts are under a bar. After the change every working draw meets
both bars at both levels. The held-out draw 12 misses the bar of 26 over all
modules at both levels (section Held-out draws). In the first round after the change (commit
``0245b53``) the top's draw 3 stood at 25 and 19, and the other counts were
those of the table.

The default draw ran twice after the change at each level (folders
``default`` and ``default2``). The 53 rows of the bank's ``mutants.csv`` and
the 51 of the top's are equal between the two runs, verdicts included. The
top's default draw had also run before with the bench of 1.3 and every proof
running (30 and 19); in release 1.3's release run its survivor proof had been
ended by the kernel for lack of memory (see Verdicts, below).

What the bench missed
---------------------

The survivors of the working draws fell into a few groups, and each new check
was written from the interface for its whole area rather than for one
mutant.

- Hot lists. The bench saw a bank's list only through the global top 32 at
  a few check points, so a list that lost, duplicated or misplaced an entry,
  kept a page that the wrap removed, or took an equal score in place of its
  last entry, went unseen. ``stream`` and ``hot_expire`` now follow the lists
  of two banks exactly through the pushes, which at depth 16 show every
  entry (*Hot-page tracker interface*, sections Hot score and hot list, and
  Hot-page reporting).
- Merge and push unit. No case had equal scores whose order by h decides
  the top 32, a score that rises during a stream above entries already sent,
  a round with every list empty, or a core reset at a waiting offer.
  ``push_stall`` now has each.
- Page tracking. The wrap case covered slots 0 to 255 only, no resample
  followed a full window, and no case ordered the ages of four ways in every
  way. ``wrap`` now wraps every slot of every bank onto an owner in another
  set and orders the victims of every set in all 24 ways, and ``scale`` adds
  resamples after a full window and on an access.
- Stored tags. Every case used tags of a few low bits, and a page that came
  back soon after its set was written read the row from the write in
  flight. With page-table write data held at 0 on tag bits 14 to 16 in every
  bank, all twelve runs still passed. ``wrap`` now gives the four pages of
  every set random tags over all 17 bits and brings each back inside the
  window after 31 other sets were written. A first version brought them
  back after exactly 1,024 accesses, where the window wrap makes every
  access a cold miss whatever its tag, and caught nothing.
- Scaling and bins. A SCALE value 1% off leaves most distances in their bin,
  and no case incremented two different bins back to back. ``scale`` now
  uses eleven SCALE values of one mantissa bit each, whose distances 1 to 3
  fall on bin edges, and increments of one bin and of alternating bins at the
  full rate under curve reads.
- Register side. The bench held the AXI4-Lite address and data steady
  outside valid cycles, read no unmapped address beside a core-side read,
  held no write response of a marker, and never reset the core while a
  written threshold was active. ``reset_axil`` now drives random values
  outside valid cycles, writes and reads every address one decoded bit away
  from each register, holds every kind of response, and crosses a core reset
  with written settings. ``reset_core`` checks the active settings after a
  core reset alone.

Each new check failed on the survivor that led to it, run with the draw's
mutated simulation and the new bench (``+signoff_mutant=N``):

==========  ======  =================================  ======================================================================
Draw        No.     Mutant                             First error of the new bench
==========  ======  =================================  ======================================================================
bank 7      8       hot-list slot 9 clock gate open    ``hot_expire``: page 0x02041be pushed with score 255, but it is not in the top 32
bank 7      18      ``take_below`` admit term          ``hot_expire``: page 0x03f8220 with score 15 in the top 32 was never pushed
bank 7      104     ``take_offer`` inverted            ``hot_expire``: page 0x02041be pushed with score 255, but it is not in the top 32
bank 7      106     ``behind`` of entry 11             as 104
bank 1      29      wrap removal lost                  ``hot_expire``: page 0x18113aa with score 15 in the top 32 was never pushed
bank 1      108     ``behind`` of entry 11             as bank 7 104
bank 3      26      ``take_below`` stuck               ``hot_expire``: page 0x03f8220 pushed with score 255, but it is not in the top 32
bank 3      98      ``take_offer`` stuck               as bank 7 104
top 1       102     bank 7 ``admit`` stuck             ``stream``: page 0xff4b3fe with score 15 in the top 32 was never pushed
top 1       24      bank 1 sent flag                   ``stream``: page 0xf2edab1 pushed 2 times, but it must have left the lists
bank 7      100     marker alone offered to the list   ``push_stall``: page 0x196803b last pushed with score 23, expected 31
top 1       0       merge insertion                    ``push_stall``: page 0xb2ab01a pushed with score 142 after score 142
top 7       5       push record entry 10 stuck valid   ``push_stall``: page 0xe86d1f0 with score 14 in the top 32 was never pushed
top 2       3       bank 6 sent flag of one entry      ``push_stall``: page 0xd4242e0 pushed 3 times, expected once
bank 7, 3   1, 19   leaves not cleared by a resample   ``scale``: read of 0x120 data 0x00000140, expected 0x00000160
bank 7      2       way 0 kept valid by a resample     ``scale``: COLD of bank 0 0x183, expected 0x184
bank 7      7       staged SCALE bit 4 stuck at 0      ``scale``: read of 0x100 data 0x00000058, expected 0x00000000
bank 3      93      bin bypass ignores the bin         ``scale``: read of 0x100 data 0x00000273, expected 0x0000026f
bank 1      13      leaf cleared on a miss             ``wrap``: COLD of bank 0 0xbfe, expected 0xbff
top 7       0       total kept by a resample           ``scale``: read of 0x13c data 0x0000056e, expected 0x00000572
top 3       23      page-table tag bit 15 of way 2     ``wrap``: COLD of bank 1 0x5ec, expected 0x500
top 7       4       victim age compare                 ``wrap``: COLD of bank 2 0x715, expected 0x72a
top 7, 1    26,28   valid bit stuck by the wrap        ``wrap``: COLD of bank 1 0xbfd, expected 0xbff
top 1       17      threshold kept by a core reset     ``reset_core``: ACCESSES of bank 0 0xa, expected 0x14
top 7       91      read address taken every cycle     ``reset_axil``: read of 0x120 response after edge 688, expected n + 32
top 7       97      write response recomputed          ``reset_axil``: write response changed before it was taken
top 7       14      0x3xx reads start a curve read     ``reset_axil``: read of 0x204 data 0x0000015d, expected 0x00000036
==========  ======  =================================  ======================================================================

Every run of the list passes with no mutant on, on the sources of releases
1.0, 1.1 (which 1.2 shares) and 1.3.

Survivors left
--------------

These survive the final bench in the working draws. None of them was
answered by changing the design, the draw, ``mutants.keep`` or the coverage
exclusions.

Long counters, killed only by runs by hand or by none:

- ``DROPS`` low-half carry flag (bank default 6, top 7 1) and the carry of
  an increment of two (top 3 6): act near 2^20 drops in one bank.
  ``drops_carry`` kills the bank's; the top's are in banks 5 and 4, which no
  run by hand overloads.
- ``WRITES`` low-half carry flag (bank 7 6): acts near 2^20 writes. The new
  run by hand ``writes_carry`` kills it (``read of 0x204 (WRITES of bank 0)
  data 0x00201000, expected 0x00101000``). It passes on the sources of
  releases 1.0, 1.1 and 1.3 (8 s in the simulator of ``tools/``).
- ``DROPS`` limit flag (bank 2 6): acts only at 2^40 - 1, which ECO 1's
  limit run reaches by preloading the counter, outside sign-off's list.
- Bin count bit 26 (bank 7 101): 2^26 counts in one bin, about 134 million
  cycles.
- ``READ_HI`` taken from the wrong branch (top 2 93, top 3 102): shows only
  once a curve sum or counter reaches 2^32.
- Curve accumulator carry (top default 96): ``curve_carry`` by hand.

Free or unseen by the interface:

- Bin register file write clock inverted (bank default 11, bank 1 10): only
  the order of a bin read and an increment changes, which the interface
  leaves free (Register transfers).
- Slot-map SRAM clock inverted (bank 7 11, bank 1 9, top 1 20), its enable
  stuck on (top 3 22), its read repeated (top 7 105), the page-table enable
  stuck on (top 1 23), the register file read enable stuck on (bank 3 99):
  every map operation uses registered inputs and is read several cycles
  later, and the extra reads' data is never used. By reading the RTL; no
  proof ended.
- Reset values of an empty list entry's score and way (bank 7 22, bank
  default 14) and of the banks' pending ``SCALE`` (top 3 1): an empty
  entry's fields are never read, and the pending copy is written before any
  marker can load it.
- A resample marker's first cycle at list slot 0 (bank 7 94): it can only
  lose the page that the marker carries, whose hot score is 0 after the
  resample emptied the page table.
- Bank ``rsp_valid`` stuck at 1 (bank default 110) and a reply to every
  command (top 2 101): the top reads a bank's reply only in the cycle at
  which it expects it.
- ``write_fail`` never loaded or never read (top 1 6, top 2 112): only a
  core reset shorter than the minimum of 4 cycles could show it.
- Merge start-up count after a core reset (top 1 95, top 3 4): only the wait
  before the first poll shortens, which the interface does not fix. A sweep
  of 160 resets at every cycle of a merge round caught neither and was left
  out of the list.
- The tree's resample clear on a stale marker field (top 2 95): the clear
  repeats while the tree already holds the cleared state. By reading the
  RTL.

Not explained in this release:

- Bank 7's queue entry bit 21 inverted in its shift (top 2 5): the place in
  the queue could not be traced from the report.
- The bins' done flag beside a clear (top 7 90): the open markers of the
  ``scale`` run ride on hits in a bin that increments ahead of them count
  in, as the model confirms, and the mutant still passes.

Verdicts
--------

In release 1.3's release run the survivor proof of ``hpt_top_eco2`` did not
run: the kernel ended the prover (a process of 8.8 GB) for lack of memory,
with two top-level sign-off runs side by side, each with two provers of
about 9 GB, two sign-off processes of about 5 GB and three layout
processes. The kernel log of that run reads::

    Out of memory: Killed process 6284 (yosys.bin) total-vm:10327648kB, anon-rss:8834800kB

A top-level mutant run alone peaks at 18 GB and two side by side at 27.6 GB
(memory log of these draws), within the 47 GB of the machine. ``make
signoff`` and CI now run at most one top-level and one partition run with
mutants at a time (review row V1).

The clock-gate enable mutant that flipped the top's control count between
18 and 19 in releases 1.0 to 1.2 is mutant 91 of the default draw. It was
proved equivalent in each run of this record.

Bench time
----------

On the RTL, the twelve runs of the list took 27.6 s together on the sources
of 1.0, 27.7 s on those of 1.1 and 28.6 s on those of 1.3, three lists side
by side on an otherwise idle machine, against 19 to 21 s before and
sign-off's 40 s. The longest runs are ``wrap`` (4.4 s), ``scale`` (3.7 s)
and ``hot_expire`` (3.6 s).

These figures came from the project's own list script, not from sign-off,
and they did not hold. In the release run of 1.3.1 (``runs/release_6.rst``)
sign-off's own figure for the twelve runs was 35.1 to 50.2 s, over its
40 s at ``hpt_bank_eco2`` (42.3 s) and ``hpt_top_eco1`` (50.2 s), and the
same script gave 35.0 and 35.8 s on the sources of 1.0 and 1.3 after that
run. Bench time is a listed miss of release 1.3.1.

Held-out draws
--------------

The draws 11 and 12 ran once on the final bench (commit ``7702eb7``), alone
on the machine, from 14:44 to 15:02, the two top-level runs side by side at
six cores each and the two partition runs one after the other at three.
Every proof ran to its end. Draw 11 meets both bars at both levels (28 and
16 in the bank, 29 and 17 at the top). Draw 12 catches 24 of 30 over all
modules at both levels, under the bar of 26, and 19 of 20 in control logic.
It is a listed miss, and no check was written for it.

The survivors of draw 12, as read after the run. The causes are from
reading the RTL and the bench; none was probed.

==========  ======  ===============================================  ==============================================
Level       No.     Mutant                                           Cause
==========  ======  ===============================================  ==============================================
bank        1       command address bit 6 stuck at 0                 the top sends configuration writes to
                                                                     address 0 only, so bit 6 never rises
bank        4       slot-map write pending after reset               a write of row 0 after a reset, whose entries
                                                                     no set leaf names
bank        5       ``COLD`` upper half, bit 18 of its sum           long counter, 2^38 cold misses
bank        10      slot-map enable stuck on                         extra reads, whose data is never used
bank        12      tree group count, one compare stuck              a distance one off when the query slot starts
                                                                     a group of 32 leaves; the bin-edge checks do
                                                                     not place slots there (a bench weakness)
bank        14      bin count upper half, bit 6 of its sum           long counter, 2^26 counts in one bin
bank        103     scaled clear term of the bin request             not traced
top         7       ready outputs during the stretched core reset    not traced; the bench checks handshakes
                                                                     against the earliest ready edge, not the
                                                                     ready outputs themselves there
top         8       lookup event of bank 5 not cleared by a reset    a pulse in flight at a core reset; the bench
                                                                     allows pulses up to the second reset edge
top         10      ``ACCESSES`` upper half in bank 3                long counter, 2^20 accesses; the run by hand
                                                                     ``writes_carry`` drives bank 3 across it
top         13      clock of a hot-list gate inverted, bank 4        not traced
top         19      bin register file write clock inverted, bank 0   order of a bin read and an increment, free
top         24      offered key bit inverted in bank 3's list        not traced (a bench weakness if it changes a
                                                                     pushed page)
top         92      marker alone offered to bank 3's list            the marker case carries bank 3's own page, so
                                                                     bank 3 never meets a marker alone there (a
                                                                     bench weakness)
==========  ======  ===============================================  ==============================================

Draw 11's survivors are a list entry's source bit, reset values of the
reply and product flags, a bin count bit at 2^27, the slot-map prefetch, the
banks' ``SCALE`` load, a marker bit in the valid update of bank 7, the
stream start of bank 5, the curve total's clock-gate enable at reset, and a
write-back flag of bank 2. They were not traced.
