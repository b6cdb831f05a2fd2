Hot-page tracker release 1.0
============================

Release 1.0 is the first hand-off of the hot-page tracker to chip
integration: one hard macro, ``hpt_top``, 790.344 by 131.760 um in ASAP7,
holding eight copies of the hard partition ``hpt_bank``, for 900 MHz at the
slow corner (SS, 0.63 V, 100 C). The release commit carries the tag
``v1.0``, and ``runs/release_1.rst`` records the run that built and judged
it from a clean checkout.

Contents
--------

- The RTL of both levels, frozen, with the wrappers of the 24 SRAMs and the
  clock gates.
- The self-checking testbench, the reference model that writes its cases,
  and the test plan (*Hot-page tracker test plan*).
- Constraints of both levels in the functional and the scan shift mode.
- The synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  ECO, fill and GDS flow of both levels, driven by ``make``.
- The sign-off configurations and the specification's locked limits.
- The documents: the specification, the interface, the pipelines of both
  levels, the design review and the integration note.

Hand-off files
--------------

``make signoff`` followed by ``make handoff`` writes the files that the
*Integrating the hot-page tracker* note lists into ``build/handoff``: the GDS
of both levels, the LEF and the SS, TT and FF Liberty of both levels from
extracted parasitics, the routed scan-stitched netlists and their
parasitics, the constraints of each level and mode, the partition budgets
and the pin order of both levels. No GDS, netlist or parasitics file is
kept in the repository. Each one is rebuilt from the committed files.

Results
-------

Figures of the release run (``runs/release_1.rst``, commit ``cf30f89``), which
repeated those of run ``closure_1``.

=================================  ================  ================
Figure                             ``hpt_bank``      ``hpt_top``
=================================  ================  ================
Sign-off verdict                   SIGNOFF PASS      SIGNOFF PASS
Setup slack at SS                  +76.2 ps          +81.7 ps
Hold slack at FF                   +11.5 ps          +7.5 ps
Static IR drop, worst rail         0.41%             1.59%
Cells                              23,896            18,095
=================================  ================  ================

Flat timing of both levels passes at SS and FF in both modes, with every
bank instance within the partition budgets, and the project's checks, the
scan shift through all nine chains and the four-state runs pass on the same
layouts. The testbench measures an ingest latency of 7 cycles in all eight
banks, bin reads in 10 cycles and 2.0 cycles an access per bank.

Known limits
------------

- The SRAMs have typical-only timing views, and the kit has no slow or fast
  view of them. Every timing figure through an SRAM is an estimate, taken at
  the slow and fast corners with a derate of 10% on the SRAMs' cell delays.
- The SRAMs have no layout in the kit. The GDS holds their outlines and pins
  only, and DRC and LVS take them as black boxes at their LEF pins.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- Sign-off's DRC runs the deck on a sample of each die's windows (36 of the
  bank's 108), not on the whole die, and leaves out the classes of marker
  that stock blocks of the kit also show.
- The IR-drop analysis is static, with the SRAM powers of the requirements
  (estimates) and the cell activity of the testbench's sustained workload.
- Four bank mutants survive the bench list: the ``DROPS`` counter's carry
  at bit 15, which only ``make bench-long`` reaches; a register-file write
  on the falling edge, which changes only an order that the interface leaves
  free; the reset value of a hot-list field that no output reads; and the
  bank's ``rsp_valid`` held high, which only opens the running sums' clock
  gates while ``rsp_data`` stays zero. The
  top's curve-sum carry at 2^25 is likewise reached only by
  ``make bench-long``. The test plan gives each with its reason.
- The timing views of both levels are written from the routed databases with
  the kit's single extraction corner, so one set of parasitics serves SS, TT
  and FF.
- ``signoff/pending`` is empty: no item is open.
