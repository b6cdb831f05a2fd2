Closure run of both levels
==========================

``make signoff`` from a clean checkout of commit ``36d88db``, with an empty
build folder, rebuilt both levels from the RTL to GDS, ran the sign-off
command on the bank (beside the top's layout) and then on the top, and ran
the project's scripts on the same layouts. It took 51 minutes. Two earlier
attempts of the day led to it, and their findings are below.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hpt_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail wire_length_um: 3.2011e+05, recorded as 3.287e+05 (within 6.57e+03)
   checks: all 7 passed
   PASS: the levels drop 2.006% together, within 3.0% and each within its share
   flat: PASS at SS func, SS shift, FF func, FF shift
   SCAN PASS
   FOURSTATE PASS (both clk_core phases)

The top's only miss is its record: its wire length moved 2.6% from the
figure that ``runs/signoff.csv`` held from the previous layout, against the
2% that the record check allows. The top was laid out again on purpose (the
findings below), so the record was renewed from this run with
``signoff run --record --only size,placement,routing,slack,power,exceptions``
on each level, and the release run is judged against it.

Figures
-------

=====================================  ================  ================
Figure                                 ``hpt_bank``      ``hpt_top``
=====================================  ================  ================
Setup slack, SS, func                  +76.2 ps          +81.7 ps
Hold slack, FF, func                   +11.5 ps          +7.5 ps
Static IR drop, VDD / VSS              0.414 / 0.341%    1.591 / 1.549%
Clock skew, port register skew         12.6, 4.9 ps      41.5, 16.3 ps
Clock slew at TT                       33.5 ps           42.9 ps
Cells, synthesized / placed            23,896 / 26,362   18,095 / 22,705
Utilization, sign-off's figure         63.9%             79.3%
Power (activity of the workload run)   23.38 mW          192.0 mW
DRC markers judged, LVS                0, pass           0, pass
Coverage, lines / branches             100 / 99.05%      99.92 / 99.34%
Mutants caught, all / control          27 of 30,         30 of 30,
                                       19 of 20          18 of 20
=====================================  ================  ================

Flat timing of both levels, on the parasitics that sign-off extracted, held
every bank instance to the partition budgets (30 to 450 ps in, outputs by
661 ps and at 0 ps or later, after the mean clock arrival at the bank's
registers). In ps:

======  =====  ======  =====  =============================  =========================
Corner  Mode   Setup   Hold   Latest input (group)           Earliest input (group)
======  =====  ======  =====  =============================  =========================
SS      func   +75.5   +29.5  335.7 (scan)                   76.5 (scan)
SS      shift  +7472   +29.5  335.7 (scan)                   76.5 (scan)
FF      func   +360.1  +7.5   251.0 (scan)                   35.7 (access)
FF      shift  +7723   +7.5   251.0 (scan)                   35.7 (access)
======  =====  ======  =====  =============================  =========================

Findings on the way
-------------------

**The top's ECO stopped** (first attempt, commit ``a078377``). The clock
trim took three buffers out of one bank's clock feed, and the net named after
the first removal was merged away by the second, so the script asked for a
net that no longer existed. The ECO now notes each buffer's load before it
goes and routes the nets that those loads are on afterwards (``8b85cbf``).
One buffer of the chain stays, because the resizer will not remove a buffer
that drives straight from the trunk, and the log says so.

**Bank inputs outside the partition budgets** (second attempt, commit
``8b85cbf``). With the bank's views now written from extracted parasitics,
the top's flow no longer padded some spine paths, and flat timing failed in
every corner and mode:

.. code-block:: text

   FAIL: u_bank4 acc_write[0] arrives 23.9 ps after the edge, before 30
   FAIL: u_bank3 cmd_addr[5] arrives 26.4 ps after the edge, before 30
   FAIL: u_bank0 scan_in[0] arrives 534.9 ps after the edge, past 450
   FAIL: u_bank0 scan_in[0] arrives 2434.9 ps after the edge, past 450   (shift)

The bank's views give the bank's own hold needs, about 50 ps looser than the
30 ps budget, so nothing in the top's flow held the spine registers to the
budget. The top's layout now times each bank through a copy of its view in
which every input's setup and hold requirement is the budget, counted from
the view's mean insertion delay (``scripts/budget_view.py``, ``46991d1``).
Repair then padded the short paths and sped up the scan input wires. Chains
0 to 7 enter their bank straight from the ``scan_in`` pin, and a 2 ns input
budget in shift mode could never fit the bank's 450 ps, so the scan inputs
now have 100 ps in shift mode as in functional mode (``1acfbe8``).

**Top IR drop over its share** (second attempt). With the supply pins of the
bank on its M6 straps alone, sign-off's analysis read 2.198% on VDD at the
top against its 2%, where the same grid had read 1.47% with the bank's old
pins on M1, M2 and M5 as well. A static analysis of the floorplan database
with each grid change gave:

=============================================  =========  =========
Top grid                                       VDD        VSS
=============================================  =========  =========
As before, bank pins on M1, M2, M5 and M6      1.47%
As before, bank pins on M6                     2.20%      1.83%
M7 straps at 5.4 um (pins no longer fit)       1.73%
M8 straps 2.0 um at 5.4 um                     1.51%      1.46%
M8 straps 1.6 um at 5.4 um                     1.59%      1.55%
=============================================  =========  =========

M8 carries no signal, so its straps now stand at 5.4 um. At 2.0 um they
would leave 0.7 um between wide parallel wires, where the layout rules ask
for 1.0 um, so they are 1.6 um wide (``36d88db``). Sign-off then read 1.591%
on VDD.

Not checked
-----------

- Sign-off's DRC ran the deck on 36 of the bank's 108 windows and 224 of the
  top's 1,120, and left out 14,361 and 258,504 markers in rules that stock
  blocks of the kit also break.
- The SRAMs have typical-only views, so every figure through them is an
  estimate.
- The flow's own final report of the top reads FF hold +1.6 ps. It times
  the banks through the budget views, in which that figure is the margin over
  the 30 ps budget plus the 8 ps hold uncertainty, not a hold check.
