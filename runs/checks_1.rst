Project checks and flat timing, first run
=========================================

``make checks`` holds both levels to the targets of the specification that
sign-off does not measure, and ``make flat-timing`` times the top with its
eight banks flat at SS and FF in both modes. Each check was also run on its
faulty case under ``tests/cases`` (``make checks-bad``), and each failed there
with the message that names the fault.

What was read
-------------

The bank had just been routed (``build/hpt_bank/6_final.def``, with
``3_1_scan.def`` for the cell area after scan). The top is placed, not routed
(``build/hpt_top/3_3_detail.def``, placed again on the new bank
abstract). An earlier pass on the placed bank (``3_4_detail.def``) and the
earlier top placement gave the figures in the second column. No sign-off run
of either level had finished, so the IR-drop share could not be read.

==============  ============================  ===============  ==============  ======
Check           Reads                         Placed bank      Routed bank,    Result
                                                               placed top
==============  ============================  ===============  ==============  ======
SLVT share      each level's DEF              2.8% and 4.1%    1.9% and 1.3%   pass
Utilization     bank scan DEF, layout DEF,    51.9% (62.4%     51.9% (64.1%    pass
                bank settings                 with macros)     with macros)
Channels        bank outline, top DEF rows    6.024 um         6.024 um        pass
Pin edges       both DEFs                     18 pins off      18 pins off     fail
Layers          both DEFs and settings        4 rules broken   4 rules broken  fail
Macros          both DEFs                     as planned       as planned      pass
IR-drop share   both sign-off reports         missing          missing         fail
==============  ============================  ===============  ==============  ======

The SLVT figures are bank, then top. The utilization counts the cells after
scan over the core outside the macros and their 2.16 um halos (7,074 um²),
and the figure in parentheses counts cells, taps and macros over the whole
core, as sign-off does.

Misses
------

The top's south pins run 4.7 um past the center column. The row of 163 pins
at 0.24 um is 39.1 um long, and the column is 38.99 um wide, so the last 18
(``axil_rdata[31:16]`` and ``axil_rresp``) stand over the channel beside
``u_bank4``.

.. code-block:: text

   FAIL: top pin axil_rresp[1] lies at 419.376 to 419.400 um, outside the south edge below the column (375.678 to 414.666 um)

Both levels have supply pins on more layers than the specification gives.
The bank's VDD and VSS pins have shapes on M1 and M2 at the die edges (VSS
also on M5) beside the M6 straps, and the top's are on M1, M2 and M8 instead
of its M9 straps. Sign-off feeds a net over its pins on their highest layer,
so the top would be fed at the M8 pin shapes on its east and west edges, not
at the M9 feed points that the specification measures its 2% from, unless
its configuration names those feed points.

.. code-block:: text

   FAIL: bank supply pin VSS has shapes on M1 M2 M5, beside M6
   FAIL: top supply pin VDD has shapes on M1 M2 M8, beside M9

Flat timing
-----------

The bank's parasitics were extracted from its routing, and the top's were
estimated from its placement. Clocks are ideal, because the top has no tree
yet, so every mean clock arrival is the ideal edge. Figures are in ps.

======  =====  =====  =====  ==============================  ==============================  ========
Corner  Mode   Setup  Hold   Worst setup across a bank       Worst hold across a bank        Budgets
======  =====  =====  =====  ==============================  ==============================  ========
SS      func   58.1   24.5   58.1, ``u_bank4`` rsp_valid     150.7, ``u_bank1``              4 misses
                             to ``u_spine4/sum[41]``         list_score[5] to ``u_spine1``
SS      shift  7062   24.5   7062, ``u_bank7`` reset         152.2, as above                 4 misses
                             register to ``scan_out[7]``
FF      func   314.0  5.1    493.4, as in shift              69.0, as above                  pass
FF      shift  7482   5.1    7482, as in shift               69.0, as above                  pass
======  =====  =====  =====  ==============================  ==============================  ========

The worst setup path of the whole design at SS is the one across the
boundary: a bank's response into the running-sum adder of its spine
register, which the specification's budget table names as the tightest.

Every port group of every bank meets its budget but the reset of the four
outer banks. ``rst_core_n`` reaches banks 0, 1, 6 and 7 at SS 499 to 602 ps
after the edge, against 450. It leaves a single register in the center
column (``u_reset/bank_rst_n``) and crosses up to 350 um through repair
buffers, so the last of the reset's four top registers does not stand in the
band beside each bank as the partition ports assume.

.. code-block:: text

   FAIL: u_bank7 rst_core_n arrives 601.5 ps after the edge, past 450
     u_reset/bank_rst_n$_DFF_P_/QN   112.5
     rebuffer4421/Y                  583.9
     u_bank7/input2009/Y             672.2

==========  ===  ==========  ============
Group       Dir  Latest, SS  Earliest, FF
==========  ===  ==========  ============
access      in   274.6       49.8
command     in   295.5       56.2
reset       in   601.5       97.6
scan        in   358.7       57.4
response    out  238.7       61.3
list        out  224.8       56.0
event       out  307.3       111.1
scan        out  400.3       69.1
==========  ===  ==========  ============

The latest arrival is taken at the cells beyond the port and the earliest at
its driver, so the wire across the boundary counts against both limits. The
limits are 30 to 450 ps for inputs, and 0 to 661 ps for outputs in ``func``
(9,550 ps in ``shift``).

``make flat-timing FLAT_CORNERS=FF FLAT_MODES=func FLAT_BUDGETS="100 30 450 0"``
tightens the latest input arrival to 100 ps and fails with 26 misses, where
the same corner and mode pass at the specification's budgets.

Not checked
-----------

- The IR-drop share, since neither level has a finished sign-off report.
- Flat timing with propagated clocks and extracted top parasitics, since the
  top is not routed. Hold across the boundary depends on the skew between the
  spine registers and the banks' registers, which ideal clocks leave out.
- Routed signal layers, which sign-off's routing check holds to M6 and M7.
