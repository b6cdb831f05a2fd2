Early sign-off of the top's constraints
=======================================

``make top-early`` runs sign-off's early check on the synthesized top, as CI
does. It reads both modes at every corner with ideal clocks and judges the
lock, the constraints, the exceptions and whether every endpoint is
constrained.

With the sign-off configuration as it stands, the run fails in ``sdc``: the
locked limits give budgets only for ``acc*``, ``hot_*`` and ``axil_*`` in
functional mode, and the configuration adds none, so every other port with a
delay has no entry to be held to.

.. code-block:: text

   fail input_delay/func: rst_axil_n: no [[timing.port]] gives input_ns ...
   fail output_delay/func: evt_lookup[0], evt_lookup[1], evt_lookup[2] and 5 more ...
   fail input_delay/shift: acc0_addr[12], acc0_addr[13], acc0_addr[14] and 58 more ...
   fail output_delay/shift: axil_arready, axil_awready, axil_bresp[0] and 38 more ...

A copy of the configuration with the entries below passed every check that an
early run holds, on the netlist (SIGNOFF PARTIAL, 4 passed) and on the placed
DEF, where the taps were judged too (SIGNOFF PARTIAL, 5 passed, 22,284 of
22,284 cells within reach of a tap). A first try with a functional scan
budget of 0 ps failed, since a budget must be above zero, which is why the
functional scan ports carry 100 ps.

=================  ===============  =============  ==============
Ports              Modes            Input (ns)     Output (ns)
=================  ===============  =============  ==============
``rst_core_n``     func, shift      0 to 0.4
``rst_axil_n``     func, shift      0 to 1.1
``evt_lookup*``    func, shift                     0 to 0.5
``acc*``           shift            0 to 0.4
``hot_*``          shift            0 to 0.5       0 to 0.5
``axil_*``         shift            0 to 1.1       0 to 1.1
``scan_*``         func             0 to 0.1       0 to 0.1
``scan_*``         shift            0 to 2.0       0 to 2.0
=================  ===============  =============  ==============

Each entry is a ``[[timing.port]]`` table with ``name``, ``modes``,
``input_ns`` and ``output_ns`` as above.
