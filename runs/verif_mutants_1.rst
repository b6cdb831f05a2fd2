Mutants of both levels
======================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the twelve bench runs must catch 26 and 14 of them. The top's bench run with
all eight banks in place, and the bank's run is the same bench with each bank
instance taken as the design, so a bank mutant sits in all eight banks at
once. A top mutant in the bank sits in one bank only.

.. code-block:: text

   signoff run signoff/hpt_top.toml --only bench,mutants -j 3 --out build/signoff/top_mutants
   signoff run signoff/hpt_bank.toml --only bench,mutants -j 3 --out build/signoff/bank_mutants

Before
------

The top passed at the bar of the full draw, and the bank failed it:

.. code-block:: text

   hpt_top   PASS  mutants  2 of 2 items passed, 1734 s
   hpt_bank  FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught

Each survivor showed a rule of the *Hot-page tracker interface* that the
cases did not reach, mostly because a case worked in one bank while the
mutant sat in another:

============================================  ===============================================
Survivor                                      Behaviour left untested
============================================  ===============================================
top 0, 29, 103: a tree leaf not cleared, a    Distances of hits whose last slot lies in the
tree counter that keeps its value over a      upper part of the window, in banks 0 and 6
reset
top 27, bank 19, 25: a wrap that leaves a     A page that comes back after leaving the window,
way valid, or clears a second way             in banks 4 to 7 and in full sets
top 3, 102: the list order ignores the        List order and replacement at the end of a full
score, or a removed entry is closed up        list, outside bank 0
wrongly
top 109: an entry is removed when any slot    A listed page whose earlier slots wrap while its
of its page wraps                             last slot is still in the window
bank 27: an entry moved during a stream is    A page updated with an unchanged score during its
always marked as sent                         bank's stream
top 108: the read toggle survives a reset     A register read that starts at each cycle after
                                              a core reset
============================================  ===============================================

Cases added
-----------

* ``test=wrap``: short reuse in every bank through three windows with a core
  reset in the first. Each bank keeps three long-lived pages and one short
  page in each of 128 sets. Short pages are hit at distances of 2 and 5, so a
  distance one off moves a hit to another bin, and they come back 1,075 slots
  after they left.
* ``test=hot_expire``: hot-list order in two banks at a time, 24 pages a bank
  with more hits on lower keys and five pages to a set, so that both lists
  fill the top 32 and every place shows in the pushes; then 16 pages in each
  end bank at the saturated score while fresh pages wrap their early slots,
  with pushes required to rise.
* ``test=reset_axil``: a core reset after one or two counter reads, then a
  counter read at each of 24 later cycles.
* ``test=epoch``: markers of each kind whose access is dropped behind seven
  entries, described with the other new checks in the record of the interface
  checks.

After
-----

.. code-block:: text

   hpt_top   PASS  mutants  2 of 2 items passed, 1587 s
   hpt_bank  PASS  mutants  2 of 2 items passed, 626 s

========  ==============  ==============  ================  ================
Level     All, before     All, after      Control, before   Control, after
========  ==============  ==============  ================  ================
hpt_top   26 of 30        29 of 30        15 of 20          19 of 20
hpt_bank  24 of 30        27 of 30        19 of 20          19 of 20
========  ==============  ==============  ================  ================

Survivors
---------

* top 27: the wrap leaves the ways of set 152 of bank 7 valid. The new
  short-reuse case keeps each bank in 128 sets, and bank 7's half does not
  hold set 152.
* top 96: the carry of the curve's low 25 bits is taken in the wrong cycle.
  It shows only for a curve point of 2^25 or more, which no run reaches.
* bank 6: the carry flag of ``DROPS`` is set at 1,015,807 drops.
* bank 11: the register file is written on the falling edge. A bin read and an
  increment of one bin in the same cycle may return either value, as the
  interface leaves their order free, and the increments bypass the file.
* bank 14: the way of an empty list entry resets to 2 instead of 0; an empty
  entry is never matched.
* bank 111: ``rsp_valid`` stuck high only clocks the running-sum registers in
  idle cycles, where the bank sends zero.

The runs took 30.5 s together in the bank's bench check and 40.6 s in the
top's, on a machine under a load of about nine, against 28.7 s before the new
cases under the same kind of load. After these runs, the R1 streams of
``test=wrap`` compare the curve only at the points where it changes, which
takes 4,900 of its 26,900 cycles away and still catches the mutants that the
case caught before. The top's bench check then took 31.2 s for the twelve
runs (``build/signoff/top_bench_final``), with all of them passing.
