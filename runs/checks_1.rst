Project checks and flat timing
==============================

``make checks`` holds both levels to the targets of the specification that
sign-off does not measure, and ``make flat-timing`` times the top with its
eight banks flat at SS and FF in both modes, and holds every bank instance to
the partition budgets. Each check was also run on its faulty case under
``tests/cases`` (``make checks-bad``), and each failed there with the message
that names the fault.

What was read
-------------

The checks ran twice. The first run read the bank as routed
(``build/hpt_bank/6_final.def``, with ``3_1_scan.def`` for the cell area after
scan) and the top as placed, not routed (``build/hpt_top/3_3_detail.def``).
An earlier pass on the placed bank (``3_4_detail.def``) gave the same
utilization and the SLVT shares noted below. The second run read both levels
routed (``6_final.def``), the bank from the layout that carries the M5 straps
over its macros.

======================  ===========================  ===================  ===================
Check                   Reads                        Routed bank,         Both routed
                                                     placed top
======================  ===========================  ===================  ===================
SLVT share, bank / top  each level's DEF             1.9% / 1.3%          1.9% / 2.1%
Utilization             bank scan and layout DEFs,   51.9% (64.1% with    51.9% (63.9% with
                        bank settings                macros), pass        macros), pass
Channels                bank outline, top rows       6.024 um, pass       6.024 um, pass
Pin edges               both DEFs                    18 pins off, fail    pass
Layers                  both DEFs and settings       4 rules, fail        4 rules, fail
Macros                  both DEFs                    pass                 pass
IR-drop share           both sign-off reports        missing, fail        stale, fail
======================  ===========================  ===================  ===================

The placed bank had 2.8% SLVT and the first placed top 4.1%. Utilization
counts the cells after scan over the core outside the macros and their
2.16 um halos (7,074 um²). The figure in parentheses counts cells, taps and
macros over the whole core without fill, as sign-off does.

Misses
------

In the first run the top's south pins ran 4.7 um past the center column, and
the last 18 (``axil_rdata[31:16]`` and ``axil_rresp``) stood over the channel
beside ``u_bank4``. The routed top keeps all 163 under the column.

Both levels have supply pins on more layers than the specification gives.
The bank's VDD and VSS pins have shapes on M1, M2 and M5 beside its M6
straps, and the top's are on M1, M2 and M8 instead of its M9 straps.
Sign-off feeds a net over its pins on their highest layer. The bank is
therefore fed at M6 as planned, but the top at the M8 pin shapes on its east
and west edges, not at the M9 feed points that its 2% share is measured
from, unless its configuration names those feed points.

.. code-block:: text

   FAIL: bank supply pin VSS has shapes on M1 M2 M5, beside M6
   FAIL: top supply pin VDD has shapes on M1 M2 M8, beside M9

The IR-drop share could not be judged. The bank's report gives 1.409%, over
its 1% share, but it is of the bank layout before the M5 straps went over the
macros, so the check refuses it. The top's sign-off run had measured 1.00%
(``ir/VDD.log``) but had not finished its report. Together the two would be
2.41%, within 3%, with the bank over its share.

Flat timing
-----------

In the first run the bank's parasitics were extracted from its routing, the
top's were estimated from its placement, and clocks were ideal. The four
outer banks then missed the reset budget, because ``rst_core_n`` left a single
register in the center column (``u_reset/bank_rst_n``) and crossed up to
350 um through repair buffers.

.. code-block:: text

   FAIL: u_bank7 rst_core_n arrives 601.5 ps after the edge, past 450
     u_reset/bank_rst_n$_DFF_P_/QN   112.5
     rebuffer4421/Y                  583.9
     u_bank7/input2009/Y             672.2

The top now drives each bank's reset from a register beside the bank. The
second run took the top's netlist and parasitics from its sign-off run, the
bank's extracted here from its routed database (its own sign-off run was of
the older layout), with clocks propagated through both trees. The mean clock
arrival at the banks' registers is 361 to 378 ps at SS. Figures are in ps.

======  =====  ======  =====  ==============================  ==============================  ========
Corner  Mode   Setup   Hold   Worst setup across a bank       Worst hold across a bank        Budgets
======  =====  ======  =====  ==============================  ==============================  ========
SS      func   52.8    34.4   74.5, ``u_bank5`` rsp_valid     90.3, ``u_bank4``               pass
                              to ``u_spine5/sum[38]``         list_score[5] to ``u_spine4``
SS      shift  7183    34.4   7183, ``u_bank7`` reset         90.3, as above                  pass
                              register to ``scan_out[7]``
FF      func   368.5   7.7    573.2, as in shift              26.9, as above                  pass
FF      shift  7562    7.7    7562, as in shift               26.9, as above                  pass
======  =====  ======  =====  ==============================  ==============================  ========

==========  ===  ===========================  ===========================
Group       Dir  Latest at SS, before / now   Earliest at FF, before / now
==========  ===  ===========================  ===========================
access      in   274.6 / 289.6                49.8 / 31.0
command     in   295.5 / 374.9                56.2 / 35.4
reset       in   601.5 / 228.7                97.6 / 33.8
scan        in   358.7 / 347.0                57.4 / 39.6
response    out  238.7 / 291.1                61.3 / 52.4
list        out  224.8 / 264.0                56.0 / 47.1
event       out  307.3 / 311.3                111.1 / 96.5
scan        out  400.3 / 469.4                69.1 / 65.7
==========  ===  ===========================  ===========================

The latest arrival is taken at the cells beyond the port and the earliest at
its driver, so the wire across the boundary counts against both limits. The
limits are 30 to 450 ps for inputs, and 0 to 661 ps for outputs in ``func``
(9,550 ps in ``shift``). With propagated clocks the access inputs of
``u_bank1`` arrive at FF only 31.0 ps after the mean clock arrival, 1 ps over
the 30 ps minimum, so the spine's hold margin into the banks is nearly spent.

``make flat-timing FLAT_CORNERS=FF FLAT_MODES=func FLAT_BUDGETS="100 30 450 0"``
tightens the latest input arrival to 100 ps and fails, with 26 misses on the
first run and 21 on the routed levels, where the same corner and mode pass at
the specification's budgets.

Not checked
-----------

- The IR-drop share, until both levels have a sign-off report of their
  current layout.
- Routed signal layers, which sign-off's routing check holds to M6 and M7.
- The flat run reads the top's SDC, whose port budgets count from the mean
  clock arrival over all registers, the banks' included. Sign-off's top run
  counts only the top's own registers, so port paths at the top differ by the
  few ps between the two means.
