Bank size against the hot-list depth
====================================

The bank was synthesized at the slow corner with the project's synthesis
script (registers kept, hierarchy kept) at four hot-list depths, with
``make bank-depth-counts BANK_DEPTHS="8 16 17 24"`` on the RTL of this commit.
The counts include the clock gates and exclude the three SRAMs.

=========  ======  ===================
HOT_DEPTH  Cells   Against 24,000
=========  ======  ===================
8          22,194  -1,806
16         23,899  -101
17         24,127  +127
24         25,447  +1,447
=========  ======  ===================

Each hot-list entry costs about 200 cells (213 from 8 to 16, 194 from 16 to
24). The planned depth of 16 is the one nearest 24,000 cells, so
``HOT_DEPTH`` stays at 16 and the bank is planned at 24,000 cells without
correction. The depth of 17 was synthesized only to confirm that it lies
further off.

The units at depth 16 are in the synthesis record of the bank
(``hpt_bank_synth_1.rst``).
