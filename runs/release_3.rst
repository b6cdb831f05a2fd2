Release run 1.1
===============

``make signoff``, ``make handoff`` and ``make handoff HANDOFF_RELEASE=1.0``
ran once from a clean checkout of commit ``5d9a9f4``, with an empty build
folder. ``make signoff`` built release 1.0 of both levels, the ECO stages of
the bank and the top, and ran the sign-off command on all four
configurations and the project's scripts on both pairs in 86 minutes. The
hand-offs took 94 and 81 s. The commit differs from that of run ``release_2``
in the top's ECO stage alone.

.. code-block:: text

   SIGNOFF PASS hpt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hpt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS: the levels drop 2.006% together, within 3.0% and each within its share
   PASS: the levels drop 1.965% together, within 3.0% and each within its share
   flat: PASS at SS func, SS shift, FF func, FF shift (each pair)
   eco1-scripts: the project's scripts passed on the pair after ECO 1
   equiv: PASS
   eco1-bench: drops_limit passed in 2 s
   eco1-bench-bad: the limit run failed on every faulty counter, as it must
   signoff: no part failed; each configuration's verdict is the last line of its run
   handoff: 24 files in build/handoff, written in 94 s
   handoff: 24 files in build/handoff-1.0, written in 81 s

The top's ECO stage listed 20 nets near the changed shapes of the bank's
pin edge, and sign-off counted 42 nets routed again, no cell added or moved,
and every frozen item unchanged. The bank's ECO gave the same layout as in
run ``release_2``, byte for byte. ``runs/eco1_1.rst`` gives the figures of
both releases side by side.

Comparison with the README
--------------------------

The README's table and the release notes were written from this run. Of
release 1.0's figures, all repeat those of run ``release_1`` except the top's
control mutants, 18 of 20 against 19 of 20: the mutant that holds a counter
tree group's clock-gate enable high survived, since the proof that it changes
no output had not ended after 15 minutes under the load of the other runs.
``hpt_top_eco1``, the same RTL with the patched bench, caught 19 of 20.

Not checked
-----------

As in run ``release_1``: sign-off's DRC samples windows of each die, and the
SRAM figures are estimates from typical-only views. The top's LEF of release
1.1 differs from release 1.0's by three small obstructions along its north
edge, noted in the release notes.
