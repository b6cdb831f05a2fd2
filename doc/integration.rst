Integrating the hot-page tracker
================================

The hot-page tracker is delivered as one hard macro, ``hpt_top``, which
holds eight copies of the hard partition ``hpt_bank``. You place it in the
strip between the transaction layer to the north and the DRAM controllers to
the south, connect its power to your M9 grid, and time it with its clocks in
phase. This note lists what you receive and what the macro expects of its
surroundings. The behaviour at the ports is in the *Hot-page tracker
interface*, and the derivations behind the figures are in the *Hot-page
tracker specification*.

Hand-off views
--------------

``make handoff`` collects the views of the last routed databases in
``build/handoff``.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``hpt_top.gds``            Top level with the eight banks' layouts merged
``hpt_bank.gds``           Bank partition
``hpt_top.v``,             Netlists of the routed levels, scan stitched
``hpt_bank.v``
``hpt_top.spef``,          Parasitics of the routed levels
``hpt_bank.spef``
``hpt_bank.lef``           Abstract of the bank, with its own shapes on M4 to
                           M6 along the pin edge and the rest of each layer
                           obstructed
``hpt_bank_SS.lib``,       Timing views of the bank, each written with its
``hpt_bank_TT.lib``,       corner alone
``hpt_bank_FF.lib``
``*.sdc``                  Constraints of each level and mode
``hpt_top.pins``,          Pin order by edge and position, written by
``hpt_bank.pins``          ``scripts/pin_order.py``
=========================  ==================================================

The SRAMs have only a typical timing view. Every timing figure that passes
through them is an estimate.

Floorplan
---------

=====================  =====================================================
Item                   Value
=====================  =====================================================
Outline                790.344 x 131.760 um (104,136 um²), 6:1
Banks                  87.912 x 112.320 um, one row, 0 to 3 west in R0, 4 to
                       7 east in MY, 6.0 um channels
Center column          39.05 um wide, between banks 3 and 4
Spine band             19.44 um along the whole north edge
Access pins            North edge, within the middle third
Clock and reset pins   North edge, at the middle
Other signal pins      South edge, below the center column
Signal layers          M2 to M7 at the top, M1 to M6 in the banks
Power                  M8 and M9 straps at the top, M6 straps in the banks
=====================  =====================================================

Nothing of yours may route over the macro below M8. Its M9 straps take the
supply from your grid at feed points every 40 um. The static IR-drop limit of
3% per rail is shared as 2% inside the top, from those feed points, and 1%
inside each bank, from its M6 pins.

Clocks, resets and budgets
--------------------------

``clk_core`` (1.111 ns) and ``clk_axil`` (2.222 ns) must come from one
source, with every ``clk_axil`` edge on a ``clk_core`` edge at the pins. The
block has no synchronizer between them. Port budgets count from the mean
clock arrival at the block's registers.

============================  =======  ===========================
Ports                         Clock    Budget
============================  =======  ===========================
``acc*``                      core     400 ps input delay
``hot_*``                     core     500 ps each way
``axil_*``                    axil     1,100 ps each way
``rst_core_n``                core     400 ps input delay
``rst_axil_n``                axil     1,100 ps input delay
``evt_lookup``                core     500 ps output delay
============================  =======  ===========================

Both resets are synchronous to their clocks. Hold ``rst_core_n`` low for at
least 4 ``clk_core`` cycles and ``rst_axil_n`` for at least 2 ``clk_axil``
cycles.

Test
----

In shift mode both clocks run at 10 ns with ``scan_en`` high. Chains 0 to 7
run on ``clk_core`` through the four chains of bank k and the top's own
flops (5,358 or 5,359 flops in run ``verif_scan_1``), and chain 8 holds
the 143 ``clk_axil`` flops.
Chains 1 to 3 and 5 to 7 and chain 8 invert the shifted data, because ASAP7's
scan flop has only an inverted output. ``scan_en`` also opens every clock
gate. Hold ``scan_en`` low in functional mode.
