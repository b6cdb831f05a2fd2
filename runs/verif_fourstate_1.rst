Four-state reset runs of the top
================================

``make fourstate`` runs the testbench ``tests/fourstate/hpt_fourstate_tb.sv``
on the RTL of the top with its eight banks in the four-state simulator. Every
register and memory starts unknown, and the testbench first checks that the
outputs show it. The design then runs for ten cycles with the reset pins high,
and both resets are held low for exactly their minimum length: four
``clk_core`` edges for ``rst_core_n`` and two ``clk_axil`` edges for
``rst_axil_n``. The run is made twice, with the resets starting at an odd and
at an even ``clk_core`` edge.

From the edge after the release on, the testbench checks in every cycle that
``hot_valid``, ``evt_lookup``, the three ready outputs, ``axil_bvalid`` and
``axil_rvalid`` are known, and that the data that a valid qualifies is known.
It sends an access in the first cycle after the reset, two accesses to each
bank, and reads the curve, two counters, ``EPOCH`` and ``THRESHOLD``, with
their values checked.

Result
------

Both runs fail, on the design as it stands, with one unknown value:

.. code-block:: text

   [24] resets released
   [28] ERROR: unknown control output: hot_valid 0 evt_lookup xxxxxxxx awready 0 ...
   [178] read of 0x100 gives 8
   FOURSTATE FAIL: 1 errors

With the release at edge r (the first edge with ``rst_core_n`` high),
``evt_lookup`` is unknown after edge r + 3 for one cycle, in both phases. The
three event stages of the top (spine tap, relay and port register) are cleared
by the registered core reset while the pin is low, but the bank's own
``evt_lookup`` is cleared only when the bank's reset arrives, five registers
behind the pin, at edges r + 1 to r + 4. The value that the bank holds before
that, unknown from power-up, enters the tap stage at edge r + 1 and leaves the
port after edge r + 3. In a two-state start the same path can give a pulse
that no page-table read after the reset caused. Every other control output is
known from the release on, the access in the first cycle after the reset is
counted, and every read returns the expected value.

The RTL is not changed by this work. The fault stands until the event stages
are held in reset until the banks' reset has reached their outputs, or the
bank clears ``evt_lookup`` from its reset pin directly.

Faulty case
-----------

``make fourstate-bad`` copies the RTL, applies
``tests/cases/fourstate_lost_reset.patch``, which removes the reset of the
push unit's ``offer`` register, and requires the run to fail with an unknown
``hot_valid``:

.. code-block:: text

   [26] ERROR: unknown control output: hot_valid x evt_lookup 00000000 awready 0 ...
   fourstate-bad: the runs failed on the lost reset, as they must

============================  ===========  ===================================
Run                           Verdict      First unknown
============================  ===========  ===================================
RTL, resets from an odd edge  fail         ``evt_lookup`` after edge r + 3
RTL, resets from an even edge fail         ``evt_lookup`` after edge r + 3
Lost reset of ``offer``       fail (as it  ``hot_valid`` from edge r + 1 on
                              must)
============================  ===========  ===================================

The runs do not look inside the banks. The design review asks for every bank
register to be checked in a four-state run; that is not done here, and the
curve and counter reads stand in for the registers that reach the ports.
