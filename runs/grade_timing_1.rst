Release 1.3's layouts at the 1 GHz grade's periods
==================================================

Run ``grade_timing_1`` timed the signed-off routed layouts of release 1.3
(``hpt_bank_eco2`` and ``hpt_top_eco2`` from the release run of 1.3.1) at the
grade's periods, ``clk_core`` 1.000 ns and ``clk_axil`` 2.000 ns, in
functional mode, with setup at SS and hold at FF. Each level used its routed
netlist and the parasitics that sign-off had extracted from it. ASAP7 has a
single extraction corner, so the SS and FF SPEF files of each level are the
same file. The cells were timed with the SS or FF libraries of all three
threshold voltages and the SRAMs' views, the list that the Makefile builds as
``TOP_CORNER_LIBS``. The constraints were the grade's
(``constraints/hpt_bank_1ghz.func.sdc``, ``constraints/hpt_top_1ghz.func.sdc``)
and, for the comparison, release 1.3's own at 900 MHz, with the clocks
propagated through the built trees. It ran on commit ``ebfbfae`` with
``scripts/grade_timing.tcl``.

The script times one level at one corner. It was run three ways:

- the bank alone, its netlist and SPEF, against the bank's constraints;
- the top flat, with the bank's netlist in all eight instances and the bank's
  SPEF read into each of them, as the project's flat timing does;
- the top with the bank's timing view of release 1.3 in place of the eight
  instances, which is how sign-off times the top.

The top flat ran in the timer alone (``sta``) and the other two in OpenROAD,
for the reason given under Timing the top flat. The command for each case
was as below, with ``GRADE_LEVEL``, ``GRADE_SDC``, ``GRADE_CORNER``, the
SPEF files and ``GRADE_BANK_VIEW`` set per case:

.. code-block:: text

   SIGNED=/var/cache/hpt/release_6_build/signoff
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
   MACRO_NAMES="fakeram_256x128 fakeram_256x64 fakeregfile_64x64" \
   GRADE_LEVEL=top GRADE_CORNER=SS GRADE_MARGIN=10 \
   GRADE_LIBS="$(make -s --no-print-directory \
     --eval 'grade-libs: ; @echo $(call TOP_CORNER_LIBS,$(CORNER))' grade-libs CORNER=SS)" \
   GRADE_BANK_NETLIST=$SIGNED/hpt_bank_eco2/layout/final.v \
   GRADE_BANK_SPEF=$SIGNED/hpt_bank_eco2/parasitics/SS.spef \
   GRADE_TOP_NETLIST=$SIGNED/hpt_top_eco2/layout/final.v \
   GRADE_TOP_SPEF=$SIGNED/hpt_top_eco2/parasitics/SS.spef \
   GRADE_SDC=constraints/hpt_top_1ghz.func.sdc \
   GRADE_REPORT=/var/cache/hpt/build/grade_timing/1ghz/top_SS \
   sta -no_splash -exit -threads 4 scripts/grade_timing.tcl

   # the bank alone and the top with the view
   ... openroad -exit -no_init -no_splash -threads 4 scripts/grade_timing.tcl
   # the view case adds
   GRADE_BANK_VIEW=/var/cache/hpt/release_6_build/hpt_bank_eco2/abstract/hpt_bank_SS.lib
   GRADE_BANK_LEF=/var/cache/hpt/release_6_build/hpt_bank_eco2/abstract/hpt_bank.lef

``make grade-timing`` runs the same cases at SS and FF from the sign-off
runs of ``hpt_bank_eco2`` and ``hpt_top_eco2`` that ``make signoff`` leaves
in ``build/signoff`` (``GRADE_TIMING_SIGNOFF`` names another folder), and
``GRADE_TIMING_SUFFIX=`` times them at release 1.3's periods. Run on the
same inputs, it gave every figure of the table below again.

The reports are in ``/var/cache/hpt/build/grade_timing/1ghz`` and
``.../900mhz``: for each case the log with the ``grade:`` lines, the 40
worst setup paths and 10 worst hold paths, the worst path of each named
family, and every endpoint under 10 ps of setup slack with its start and
end unit.

Figures
-------

Setup at SS, hold at FF, in ps. Sign-off's figures of release 1.3 at
900 MHz are +61.7 and +9.9 for the bank, and +70.3 and +7.1 for the top.

==================  ==============  ============  ==========  ========  ==========  ===========
Level               Setup, 900 MHz  Setup, 1 GHz  TNS, 1 GHz  Failing   Under       Hold at FF,
                                                              at 1 GHz  +10 ps      both periods
==================  ==============  ============  ==========  ========  ==========  ===========
Bank alone          +61.7           -49.3         -1,309.5    93        166         +9.9
Top, flat           +61.7           -49.3         -10,524.0   746       1,331       +5.8
Top, bank view      +70.3           -40.7         -52.9       2         3           +7.1
==================  ==============  ============  ==========  ========  ==========  ===========

At 900 MHz the script gives sign-off's figures for the bank alone and for the
top with the bank's view, so the comparison is like for like. Every
register-to-register path loses exactly 111 ps, and the AXI4-Lite port
paths lose 222 ps. Hold does not change with the period, and no endpoint
fails hold at either corner. At FF the worst setup slack is +372.4 ps in the
bank and +248.8 ps at the top.

The flat top's worst path is the bank's own, repeated in each of the eight
instances, which give the same 166 endpoints under +10 ps each. The top's own
logic has 3 endpoints under the margin, all in ``u_mrc``.

Failing endpoints
-----------------

Endpoints under +10 ps at SS, grouped by the unit of the endpoint and by
family (unit of the start to unit of the end). Counts are per bank. The flat
top holds eight times each bank row, plus the ``u_mrc`` row.

=======================================  =========  =======  ==========
Family (start unit to end unit)          Under +10  Failing  Worst (ps)
=======================================  =========  =======  ==========
``u_queue`` to ``u_drops``               4          2        -49.3
``u_spine*`` to ``u_mrc`` (top)          3          2        -40.7
``u_bins`` to ``u_range``                4          4        -39.5
``u_hotlist`` to ``u_hotlist``           149        81       -30.2
``u_tree`` to ``u_bins``                 2          2        -25.4
``u_lookup`` to ``u_lookup``             4          4        -12.2
``u_queue`` to ``u_accesses``            1          0        +0.6
``u_tree`` to ``u_tree``                 1          0        +2.5
``u_bins`` to ``u_bins``                 1          0        +8.4
=======================================  =========  =======  ==========

By end unit the bank's 166 are 149 in ``u_hotlist``, 4 each in ``u_drops``,
``u_range`` and ``u_lookup``, 3 in ``u_bins`` and one each in
``u_accesses`` and ``u_tree``. No endpoint of the spine, the merge, the push
unit, the AXI4-Lite slave or the ports is under the margin.

The worst path of each named family at SS, 1 GHz:

=====================================  ==========  ===================================================================
Family                                 Slack (ps)  Worst path
=====================================  ==========  ===================================================================
``DROPS`` increment                    -49.3       ``u_queue/count[1]`` to ``u_drops/low_ones_less``
Other counters (``OUT_OF_RANGE``)      -39.5       ``u_bins/scaled[5]`` to ``u_range/low_ones``
Hot list's sorted insert               -30.2       ``u_hotlist/op[7]`` to ``u_hotlist/slot[12].held_key[10]``
Hit check (write-back forwarding)      -12.2       ``u_lookup/back_set[4]`` to ``u_lookup/second_oldest[0]``
Page-table SRAM read to hit check      +145.8      ``u_lookup/u_table/u_macro`` to ``u_lookup/second_oldest[0]``
Hit result to counter-tree update      +77.1       ``u_lookup/result_valid`` to ``u_tree/level[8].count[0][8]``
Tree to lookup (wrap probe)            +249.1      ``u_tree/leaves[7].leaf_held[23]`` to ``u_lookup/second_live[0]``
Running sum into ``u_mrc`` (top)       -40.7       ``u_spine4/sum[0]`` to ``u_mrc/total[41]``
Bank response into the spine (top)     +34.2       ``u_bank4/u_cmd/rsp_valid`` to ``u_spine4/sum[41]``
Spine stage to stage (top)             +50.1       ``u_spine5/sum[3]`` to ``u_spine4/sum[41]``
Spine into the bank (top)              +560.8      ``u_spine2/cmd_data[9]`` to ``u_bank2/in_cmd_data[9]``
List bus into the merge (top)          +461.0      ``u_spine3/list_valid`` to ``u_merge/in_key[13]``
AXI4-Lite inputs (top)                 +422.9      ``axil_awvalid`` to ``u_axil/axil_bresp[1]``
AXI4-Lite outputs (top)                +665.3      ``u_axil/axil_rdata[31]`` to ``axil_rdata[31]``
=====================================  ==========  ===================================================================

Worst paths
-----------

The ``DROPS`` increment, bank alone (start and end of the data path):

.. code-block:: text

                       205.0  205.0   clock network delay (propagated)
    6    4.3   80.9  116.1  321.1 ^ u_queue/count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    3    2.1   37.4   27.4  348.8 v _2010_/Y (INVx1_ASAP7_75t_L)
    ...  three gates of the drop decision ...
    4   10.0   51.5   47.6  506.4 v u_drops/_172_/Y (AND2x2_ASAP7_75t_L)
    2    1.0   14.2   34.4  545.8 v u_drops/_177_/Y (OR2x2_ASAP7_75t_L)
    ...  sixteen gates, twelve of them OR2 and OR3 in series ...
    2    1.1   21.8   30.6 1071.8 ^ u_drops/_257_/Y (AO221x1_ASAP7_75t_L)
    2    1.4   27.4   47.9 1119.9 ^ u_drops/_325_/Y (AND5x1_ASAP7_75t_L)
    1    0.6   22.6   43.7 1163.7 ^ u_drops/_329_/Y (AND5x1_ASAP7_75t_L)
                            1163.8   data arrival time
                       169.9 1169.9   clock network delay (propagated)
                       -30.0 1139.9   clock uncertainty
                         8.5 1148.4   clock reconvergence pessimism
                       -33.9 1114.5   library setup time
                             -49.3   slack (VIOLATED)

The hot list's sorted insert:

.. code-block:: text

                       201.9  201.9   clock network delay (propagated)
    2    2.9   59.8  104.6  306.5 ^ u_hotlist/op[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   39   24.2   60.9   35.4  342.0 v u_hotlist/_4060_/Y (INVx4_ASAP7_75t_SL)
    1    0.6   17.5   61.4  406.4 v u_hotlist/_4778_/Y (AO32x1_ASAP7_75t_R)
    ...  eleven AO332, OA332, OA331, OA222, AO221 and OA21 gates in series ...
    1    1.4   19.7   32.4  836.9 v u_hotlist/_4800_/Y (AO221x1_ASAP7_75t_SL)
    ...  five gates of the move, offer and keep selects ...
   12    8.2   49.7   38.4  987.3 ^ u_hotlist/remap1859/Y (AND2x2_ASAP7_75t_SL)
   15   11.5   52.7   32.4 1040.0 ^ u_hotlist/rebuffer2522/Y (INVx3_ASAP7_75t_L)
    9    6.3   38.9   28.9 1069.4 v u_hotlist/rebuffer2193/Y (INVx2_ASAP7_75t_L)
    1    0.6   24.1   49.9 1120.4 v u_hotlist/_6391_/Y (OA332x1_ASAP7_75t_R)
    1    0.8   18.8   17.5 1138.0 ^ u_hotlist/_6392_/Y (INVx1_ASAP7_75t_R)
                            1138.1   data arrival time
                       167.3 1167.3   clock network delay (propagated)
                             -30.2   slack (VIOLATED)

The running sum into ``u_mrc`` at the top:

.. code-block:: text

                       392.6  392.6   clock network delay (propagated)
    1    0.5   28.0   90.9  483.5 v u_spine4/sum[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    3    6.2   40.4   51.1  534.6 v rebuffer848/Y (BUFx2_ASAP7_75t_R)
    1    1.5   50.8   40.9  604.9 v u_mrc/_0811_/CON (FAx1_ASAP7_75t_R)
    ...  thirteen full adders with MAJ, OA21 and inverter gates between ...
    1    0.6   26.6   12.4 1323.2 ^ u_mrc/_0978_/Y (NOR2x1_ASAP7_75t_SL)
                            1323.3   data arrival time
                       341.2 1341.2   clock network delay (propagated)
                             -40.7   slack (VIOLATED)

What limits each family
-----------------------

Every failing family is logic between two registers of one unit. Wires add
at most 12 ps to any of them, so none is a placement problem, and every
launch register's clock arrives 31 to 35 ps after its capture register's
(51 ps at the top) once the 5% derates act on the tree. The bank's cells are
1.2% SLVT and the top's 5.3%, so SLVT on every failing path fits far inside
the 25% cap.

``DROPS`` increment (-49.3 ps)
   The queue's count decides whether a drop is counted, and the 20-bit low
   half of ``hpt_bank_counter`` then forms ``low_next`` and its all-ones and
   ``0xffffe`` flags in the same cycle. Synthesis for 1.111 ns mapped the
   increment's carry as a chain of OR gates, 25 cells after a weak flop
   (116 ps clock-to-output), 21 of them LVT and 4 SLVT. Synthesis for 1.0 ns
   can form the flags as a tree and put the chain in SLVT. The endpoint has
   336 ps of setup slack behind it but only 31 ps of hold at FF into it, so
   useful skew can give about 30 ps of the 60 ps needed. No RTL change is
   needed.

``OUT_OF_RANGE`` counter (-39.5 ps)
   The same counter behind the range test of the scaled distance, 21 cells,
   14 of them RVT, with a chain of AND4 and AND5 gates for the all-ones
   flag. SLVT and LVT on the RVT cells should gain the 50 ps, and the
   endpoint has 113 ps behind it and 30 ps of hold at FF into it for skew.
   Implementation closes it.

Hot list's sorted insert (-30.2 ps, 149 endpoints)
   The offered key bit (``op[7]``, key bit 2) drives 39 loads, then
   thirteen AND-OR gates in series carry the entry compares and the chain
   that marks the entries behind a removed one, and the move, offer and keep
   selects fan out to the 36 bits of every slot (25 cells: 15 LVT, 6 SLVT, 4
   RVT). The slots feed the next compare, so the path is a loop and skew
   cannot help (the slots' own successors have -1.8 ps). It needs 40 ps from
   logic: a synthesis for 1.0 ns that maps the compares as trees, and SLVT
   on the chain. If that misses, the RTL can compare the offer with the
   list in the first of its two cycles, which moves registers and needs the
   proof of section Release 1.4 of the specification.

Bin product (-25.4 ps)
   ``u_tree/distance[2]`` is an SDFHx1 with 14 loads, whose clock-to-output
   is 154 ps at a 165 ps slew, ahead of a full-adder array of the partial
   products. A stronger flop or a buffer, and SLVT on the adders, close it.
   Skew has 53 ps behind the endpoint but only 18 ps of hold at FF into it.

Hit check (-12.2 ps)
   The write-back register's set is compared with the accessed set and
   selects the row from the write-back register or the SRAM (a buffer with
   36 loads), and the age order of the four ways follows into
   ``second_oldest``. A hold buffer of 36 ps (``hold2689``) sits at the
   start of the path, ahead of the split between the compare and the SRAM's
   address, whose late clock needs the delay (that branch has a hold buffer
   of its own, ``u_table/hold3553``). Hold repair that pads the address
   branch alone, and LVT on 14 RVT cells of the 20, close it.

Page-table read and counter-tree update (+145.8 ps, +77.1 ps)
   The loop that the requirements name keeps its slack. The SRAM's
   clock-to-output is 240 ps with the 10% derate of its typical-only model,
   and its clock arrives 37 ps after its capture registers'. The 2.0 ns that
   the loop gets between accesses are not its limit.

Running sum into ``u_mrc`` (-40.7 ps)
   The C10 add of the west and east sums is a ripple of full adders with
   some carry skip, 28 cells of which 19 are already SLVT, so a threshold
   swap has little left to give. Synthesis for 1.0 ns should map it as the
   parallel-prefix adder that the specification plans (about eight levels).
   ``u_mrc/total`` has 70 ps of setup slack behind it, but its hold at FF is
   only 17.5 ps, so useful skew beyond that needs hold padding on the short
   low-order bits. An extra stage is no option, since it would move the bin
   read's cycle at the port.

Spine and AXI4-Lite ports
   The bank's response into the spine's running sum keeps +34.2 ps, and the
   spine's own stages +50.1 ps. The list bus has the longest wires of all
   families (28 ps) and +461 ps. The AXI4-Lite ports are registered and keep
   +422.9 ps in and +665.3 ps out after their loss of 222 ps.

Partition budgets at 1.0 ns
---------------------------

The derivation of *Hot-page tracker specification*, section Budgets, with
its planned delays (k 20, q 110, p 50, w 30, a 250, s 25 ps, late paths
times 1.05) and the 1.0 ns period:

======  ====  =====================================  ====================  =====
Path    Side  Needs (ps)                             Allowed (ps)          Spare
======  ====  =====================================  ====================  =====
Input   Top   k + 1.05 (q + w) = 167                 450                   283
Input   Bank  450 + 1.05 p + s = 528                 1,000 - 30 = 970      442
Output  Bank  1.05 (q + p) = 168                     1,000 - 450 - 30      352
                                                     = 520
Output  Top   550 + k + 1.05 (w + a) + s = 889       1,000 - 30 = 970      81
======  ====  =====================================  ====================  =====

On the planned delays one set of budgets (30 to 450 ps in, output delay
0 to 450 ps) still serves all eight instances, and the minimums do not
depend on the period. The arrivals that the flat timing check of release
1.3.1's run measured on the same layouts do not depend on the period either:
the latest input 328.1 ps after the mean clock arrival (scan, 292.6 ps for
data), the latest output 327.9 ps (scan, 265.5 ps for data) against the
550 ps now allowed, the earliest input 39.3 ps at FF and the earliest output
42.3 ps. Every instance meets the one set at 1.0 ns.

The top side of the response outputs, however, is far slower than planned.
In ``u_bank4`` the response reaches the spine's first cell 221 ps after the
bank's mean clock arrival (356.9 ps), and the top then needs 695 ps through
a buffer with 20 loads, the gate of the bank's term and the tap's 42-bit
add, against the 294 ps of 1.05 (w + a). The spine register can therefore
take a response no later than 255 ps after the edge, not the 550 ps that
the output budget grants. The top meets timing only because the bank
delivers its responses early, and a bank change that used its output
budget would fail the top by up to 295 ps at either period. This is a fault
of the budgets, not of the grade. Either the response outputs get an output
delay near 745 ps, which the banks meet today by 17 ps (238.4 ps at the
latest), or the tap's add becomes the planned prefix adder.

Timing the top flat
-------------------

Read flat into OpenROAD's database, the top must be linked with its
hierarchy so that each bank's SPEF can be read into its instance. That link
left 81 output buffers of each bank without parasitics and 688 drivers of
the nets into the banks only partly annotated. The bank's response into the
spine then read +70.0 ps instead of +34.2 ps, and the mean clock arrival
that the port budgets count from moved, which put hold at FF at -10.2 ps on
``hot_ready``. The script now refuses a flat link with partly annotated
drivers (``1ghz/top_database_SS.log``). The figures of the database runs
are kept in ``hierarchical_link/``, from the script before it refused them.

.. code-block:: text

   grade: top SS unannotated_drivers 4645
   grade: top SS partially_unannotated_drivers 688
   FAIL: cannot run, 688 drivers are only partly annotated, so the nets at the bank pins lack parasitics

The timer alone links the same netlists with every net at the bank pins
annotated, so the flat figures above come from it. The 3,997 drivers that it
leaves without parasitics are 3,476 outputs of spare cells, 384 unused SRAM
outputs, 94 unused adder outputs and the 43 input ports that the design does
not read (page offsets and unused AXI4-Lite bits). On the bank boundaries it
agrees with the project's flat timing check of release 1.3.1 within 0.1 ps
(+145.2 ps against +145.3 ps at 900 MHz on the response into ``u_spine4``),
and its hold at FF is +5.8 ps against the check's +5.6 ps. That check
reported +55.7 ps of setup at 900 MHz where this script gives +61.7 ps.
Timed again with the router's timer, its worst path is the same ``DROPS``
increment, in ``u_bank5``, and its last AND5 gate alone is 5.4 ps slower
there (49.3 against 43.9 ps at the same load and input slew). The
difference was not traced further.

Not run or unchecked
--------------------

- Only the functional mode was timed, at SS and FF. The TT corner and the
  ``shift`` mode were not timed at the grade's periods.
- The SRAM figures rest on typical-only models with a derate and are
  estimates.
- Sign-off's own timer was not run on these layouts at 1 GHz. The script
  reproduces sign-off's 900 MHz figures for the bank and for the top with
  the view.
- The partition budgets were not checked again at 1.0 ns on these layouts.
  The arrivals quoted above are from release 1.3.1's flat check, whose
  script does not run in the open timer, and they do not depend on the
  period.
- The closure measures above are estimates from the reports. None was
  tried on these layouts.

What followed
-------------

Run ``grade_1`` (``runs/grade_1.rst``) laid both levels out again from a
synthesis at 1.0 ns and closed every family above without an RTL change.
The weakness of the response outputs' budget is listed in the
specification (section Release 1.4, Partition budgets at 1.0 ns) and left
open.

