First release run of 1.1
========================

``make signoff`` and then ``make handoff`` ran once from a clean checkout of
commit ``86093f7``, with an empty build folder. ``make signoff`` took 96
minutes, with release 1.0, the ECO stages and both ECO configurations.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL hpt_top_eco1 (not signed off): 29 passed; failed: routing; open: frozen; not applicable: antenna, rebuilt, faults
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   signoff: failed: signoff-top-eco1/scripts

Release 1.0 repeated every figure of run ``release_1``. The bank after the
ECO passed sign-off, its layout equal to that of the ECO's development run
byte for byte. The top, whose layout the commit kept as in release 1.0,
failed sign-off's routing check:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 564 s
           fail rules/Metal_Spacing/M6: 16 in .../routing/violations.txt: _3337_ and inst:u_bank3 at 360.540 112.240 um, _3417_ and inst:u_bank4 at 429.804 112.240 um, ...
           fail rules/Short/M6: 2 in .../routing/violations.txt: _4226_ and inst:u_bank6 at 617.424 112.016 um, inst:u_bank4 and net4322 at 430.380 112.144 um

The recording run of ``hpt_top_eco1`` before it had shown the same failure,
which was missed at the time.

Diagnosis: the bank's abstract shows the bank's own M4 to M6 shapes within
1 um of its pin edge. The ECO routed net ``_1541_`` again, which reaches an
output buffer at that edge, and its new M6 wire along the edge changed the
abstract's obstructions between x = 55 and 79 um of every bank. The top's
M6 wires above the edge had been laid out against release 1.0's shapes.

Fix, in commit ``5d9a9f4``: an ECO stage of the top routes again the top's
nets near the changed shapes, with those shapes blocked, and no cell added or
moved (``runs/eco1_1.rst``). The run that followed is ``release_3``.

The project's scripts passed on both pairs in this run: the checks, flat
timing at SS and FF in both modes, the IR share (1.965% for the pair after
the ECO), the scan shift, the four-state runs on the RTL and the netlists,
the equivalence of the ECO's bank with the patched RTL, and the patched
bench's runs. ``make handoff`` wrote both releases' views.
