Bank synthesis, first full run
==============================

The bank RTL was synthesized at full size (``HOT_DEPTH`` 16) at the slow corner
(SS, 0.63 V, 100 C) with RVT, LVT and SLVT logic, RVT flops and clock gates,
and the three macros' typical views. Registers are kept as written and with
their polarity, every module is kept, and flops without a scan twin are barred
(``make bank-synth``, report ``build/hpt_bank/synth/cells_by_unit.rpt``). Logic
may move over module borders, so a unit's count includes some cells of its
neighbours.

Cells per unit
--------------

=====================================================  =======  ======  =====
Unit                                                    Modules  Cells   Flops
=====================================================  =======  ======  =====
Lookup (valid bits, hit check, way update, slot map)          1   7,879  1,564
Counter tree and prefix query                                 1   7,830  1,428
Hot list                                                      1   4,004    872
Bins, scaling                                                 1   1,254    281
Queue                                                         1   1,200    288
Counters (five)                                               5     949    206
Command decode                                                1     263     62
Bank level (port registers, glue)                             1     383     83
Clock gates                                                  41      83      0
Macro wrappers                                                3      29      0
Total                                                                23,899  4,784
=====================================================  =======  ======  =====

The total counts the three macros. The 41 instantiated clock gates
(``ICGx1_ASAP7_75t_R``) are all kept.

Share of flavours
-----------------

``scripts/vt_share.tcl`` counts the cells of the netlist, modules multiplied by
their instances.

=======  ======  =====
Flavour  Cells   Share
=======  ======  =====
RVT      22,795  95.4%
LVT         640   2.7%
SLVT        461   1.9%
=======  ======  =====

The specification's limit is 25% SLVT.

Timing and area
---------------

Synthesis's own estimate of the layout met the 1,111 ps clock with 5 ps to
spare, and it reported the clock as loose (about 247 ps left for a build
for speed), so it traded time for area. Its timer gave -22.1 ps WNS and
-96.2 ps TNS, on the hot list's key compare into the clock-gate enables.

The standard cells take 3,324 um² by their LEF sizes. The scan swap adds
0.073 um² to each of the 4,784 flops, so the cells after synthesis and scan
take 3,673 um².

Outline
-------

At 52% utilization by the specification (cells after synthesis and scan over
the rows outside the macros and their keep-outs) the cells need 7,064 um² of
rows. The macros with their 2.16 um keep-outs on the sides that face logic
cover 2,800 um², so at the strip's height of 112.32 um (416 rows) the bank is
87.82 um wide. The width is rounded up to 87.912 um, a whole number of sites
(1,628) that is 0.024 um over a multiple of the M5 pitch, so that the pins of
the mirrored banks stay on tracks.

==========================================  ===========
Figure                                      Value
==========================================  ===========
Outline                                     87.912 x 112.320 um
Core area                                   9,874 um²
Rows outside the keep-outs                  7,060 um²
Utilization by the specification            52.0%
Utilization as sign-off counts it           61.3%
==========================================  ===========

Sign-off counts cells, taps and macros over the whole core.

Nothing failed in this run. The netlist was not simulated.
