Bank timing views from extracted parasitics
============================================

The top times each bank through the bank's Liberty views, one for SS, TT
and FF, each written in a session of its own. Up to this run the views were
written from the routed bank database with wires estimated from placement,
and their SS clock path read about 18 ps above the mean clock arrival of the
bank's own sign-off. From commit ``bbc2157`` on, ``make bank-views`` reads
the final database's extracted parasitics (``6_final.spef``) into each
session before the view is written. The kit's extraction rules have one
corner, so the three views read the same parasitics, as the bank's sign-off
run does.

Both sets of views were written from the bank layout that passed sign-off
(run ``hpt_bank_route_2``), and compared with a static timing session on
that layout with its extracted parasitics at each corner. The session reads
the views' own constraints, with the clock pin at a 0 ps slew and the
outputs unloaded, which are the first entries of the views' tables.

Results
-------

The views carry no on-chip variation derate, which the top applies itself,
so the extracted figures below are divided by the bank's derates (0.95
early, 1.05 late) to compare like with like.

======  ==============================  ==========  =========  =========
Corner  Arc                             Placement   Extracted  Extracted
                                        estimates   wires      timing
======  ==============================  ==========  =========  =========
SS      Earliest register clock (ps)    154.7       143.5      143.5
SS      Latest register clock (ps)      199.6       190.4      190.5
SS      ``clk_core`` to ``rsp_valid``   367.8       347.4      364.4
SS      Hold at ``acc_valid[0]``        122.5       112.3
SS      Setup at ``cmd_valid``          -67.7       -54.5
FF      Earliest register clock (ps)    95.7        89.5       89.5
FF      Latest register clock (ps)      121.1       115.0      115.0
FF      ``clk_core`` to ``rsp_valid``   197.1       185.9      193.7
FF      Hold at ``acc_valid[0]``        83.4        76.5
TT      Earliest register clock (ps)    117.6       109.4
TT      Latest register clock (ps)      149.6       142.1
======  ==============================  ==========  =========  =========

The clock paths of the new views equal the extracted timing to within
0.1 ps at SS and FF. The placement estimates had put the clock 6 to 11 ps
late and the input hold requirement 7 to 10 ps high. The output arc of
``rsp_valid`` has two timing groups in the view, and the extracted figure
(364.4 ps at SS, 193.7 ps at FF) matches the later one (364.9 ps and
194.0 ps), while the table above gives the first.

Not checked
-----------

TT was compared on its clock path only. Setup and hold requirements at the
inputs have no single static timing figure to compare with, since each is
a difference between a data path and the clock path inside the bank, and
they are listed for the before and after views only.
