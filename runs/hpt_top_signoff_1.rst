Top sign-off, first full run
============================

The sign-off command ran in full on the routed top of commit ``24af032``
(``signoff run signoff/hpt_top.toml -j 4``, about 1 hour 40 minutes of wall
time, one whole run on the machine at a time). The banks were taken from
their first routed layout's views. The verdict was SIGNOFF FAIL. Timing,
clocks, power, the IR drop, LVS, the function checks and the constraints
passed. The misses are listed, each with its cause, in ``signoff/pending``.

.. code-block:: text

   slack        pass   setup_slack_func_SS_ns 0.04779, hold_slack_func_FF_ns 0.007692
   clocks       pass   clock_skew_ns 0.0355, port_skew_ns 0.0133, clock_slew_ps 43.5
   ir           pass   ir_drop_pct 0.999 (at most 2)
   lvs          pass
   gatesim      fail   final/test=reset_core: write response without a write in progress
   equiv        fail   macros: 8 of 712 macro inputs differ: u_bank7/scan_in[0] ...
   rtl          fail   registers: 5 of 4741 registers' next states are undecided: u_merge.insert_beats[1] ...
   structure    fail   unread_input: 43 unread inputs not listed under [[allow]]
   routing      fail   rules/Lef58EolKeepOut/M5: 14, _3388_ and inst:u_bank3 at 357.264 112.123 um
   drc          fail   rule/V6.S.1-2-3: 30892 of 'Min. spacing between V6 : 45nm'
   levels       fail   hpt_bank: no run of its own has judged this GDS

========================  ==========  ===========================================
Check                     Figure      Cause and fix
========================  ==========  ===========================================
gatesim, reset_core       fails       The bench judged outputs while the stitched
                                      netlist shifted chain data through them; the
                                      bench of ``ea1234e`` waits for the next
                                      reset. Not run again on the top.
equiv and rtl, macros     8 pins      Each chain runs through the top's flops
                                      before its bank, so the banks' first scan
                                      inputs are rewired; they go under
                                      ``[[inserted]]``.
rtl, registers            5 undecided Repair rebuilt the cones of five merge
                                      registers; repair is to keep the logic.
structure                 43 inputs   Page offset, byte-address and unused write
                                      data bits; they go under ``[[allow]]``.
routing                   14 markers  End-of-line rule at the bank pins, mended in
                                      the bank abstract of ``58e93f3``; the top was
                                      not routed against it yet.
drc                       30,894      V6 spacing in the M6 to M7 via arrays of the
                                      grid over the banks; the arrays need a wider
                                      cut pitch.
levels                    no run      The bank's run on that GDS came later.
========================  ==========  ===========================================

The frozen RTL has one more change than this layout (the event clear of
``f0d000c``), so the next top run starts from synthesis. The flat timing of
both routed levels, with the top's parasitics from this run, is in
``checks_1.rst``.
