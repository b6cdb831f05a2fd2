Release 1.4.1: the register slave at a register reset
=====================================================

Run ``eco3_1`` found two faults of the top's register slave on the bench of
release 1.3.1 extended with the cases below, mended both in the RTL of the
top, laid out the top of each grade again and recorded both tops' figures.

Faults
------

The first bench that checks the responses at a register reset ran on
release 1.4's sources (release 1.3's RTL with the bench and cases of
``eco/eco3``). Ten runs of the list passed and two failed:

.. code-block:: text

   reset_axil: [100] ERROR: axil_rvalid high after edge 100, at which rst_axil_n was low
   reset_axil: [196] ERROR: axil_bvalid high after edge 196, at which rst_axil_n was low
   scale:      [53886] ERROR: awready 1, wready 1 after edge 53886, before edge 53930 that ends the hold of the EPOCH write taken at 53878
   scale:      [55580] ERROR: read of 0x128 (handshake expected at 55544): data 0x000000c3, expected 0x00000000

``axil_bvalid`` and ``axil_rvalid`` were cleared only by the registered
register reset, one ``clk_axil`` edge after the pin is first sampled low, so
a response that fell due at that edge left for a whole ``clk_axil`` cycle in
reset. The 52-edge wait of an ``EPOCH`` write was counted under the same
registered reset, so a register reset ended it while the marker still stood
in the bank queues, and the top sent the reset ``SCALE`` to every bank's
staged copy a few edges later. Bank 2, whose queue was full when the
resample marker of ``scale`` arrived, issued the marker after the refresh and
scaled its epoch by the reset value 8 instead of the written 16, so its 195
hits at distance 3 went to bin 9 (D = 24) instead of bin 11 (D = 48).
``reset_axil`` does not show the second fault, because there every bank is
idle when the marker arrives. In ``scale`` the ``SCALE`` write after the
reset was also taken 44 edges before the marker had passed, so its refresh
reached bank 2 first, and the read shown above is ``CURVE[10]``.

Fix
---

``eco/eco3/rtl.patch`` clears both valids from the pin as well, and counts
the epoch wait under the core reset alone. The wait starts when the write
enters it and counts down on every ``clk_axil`` edge. While it runs, the
write readies stay low and the command register holds back the
configuration write of ``SCALE`` (*Hot-page tracker specification*, section
Release 1.4.1). No register and no port is added. The twelve runs of the list
pass on the patched sources, and ``make eco3-bench-bad`` shows each of seven
faulty patches and release 1.4's RTL failing with its named first error
(*Hot-page tracker test plan*, section Release 1.4.1).

Layouts
-------

Each top was laid out once by the released flow, with no setting changed, on
release 1.2's floorplan, spare groups and pin strips (``make eco3-layouts``,
commit ``2a8121a``): ``hpt_top_eco3`` against the banks of
``hpt_bank_eco2`` at 900 MHz and ``hpt_top_1ghz_eco3`` against those of
``hpt_bank_1ghz`` at 1 GHz. Each took under two minutes from the RTL to its
GDS on four threads. The flow's own figures, setup at SS and hold at FF, in
ps:

=================  ============  ============  ============  ============
Stage              900 MHz WNS   900 MHz hold  1 GHz WNS     1 GHz hold
=================  ============  ============  ============  ============
Placement          +18.3         +23.9         +22.1         +23.3
Tree and repair    +0.4          +10.1         +2.4          +10.1
Global route       +31.0         +8.0          +19.0         +8.2
Final              +42.9         +5.7          +50.3         +4.7
=================  ============  ============  ============  ============

Global route left 14 and 13 overflowing gcell edges after repair (24 and 25
before it), and detailed routing ended with no violation at either grade.

Recording runs
--------------

The first recording run of ``hpt_top_eco3`` failed the ``levels`` check:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail hpt_bank: no run of its own has judged this GDS; see 'signoff help levels'

Sign-off links a hardened bank to the run that judged it by the paths of its
RTL files, and the top's design named the bank's sources in the copy
``build/eco3/src`` while ``hpt_bank_eco2`` was signed off on
``build/eco2/src``. Without the link the run left the banks out of power
(5.23 mW) and IR drop (0.857%). Both tops' designs now name the bank and
memory wrapper sources in ``build/eco2/src`` (commit ``4f82274``), whose
contents are the same, and the recorded rows of that run were dropped. The
recording run of the 1 GHz top that had started was stopped before any
report and started again.

The recording runs then gave SIGNOFF PASS (``signoff run ... --record`` on
commit ``4f82274``, the 900 MHz top under the top-level lock beside the runs
of ``hpt_bank_eco2`` and ``hpt_bank_1ghz``, whose figures equal release
1.4's):

.. code-block:: text

   figures: ... power_mw=193.77 period_ns=1.111 setup_slack_ns=0.11139 hold_slack_ns=0.008699 ...
   SIGNOFF PASS hpt_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=207.91 period_ns=1 setup_slack_ns=0.084909 hold_slack_ns=0.007307 ...
   SIGNOFF PASS hpt_top_1ghz_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hpt_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpt_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup path of the 900 MHz top runs inside the merge
(``u_merge/list_bank[0]`` to ``u_merge/insert_beats[29]``), and that of the
1 GHz top from a spine tap's sum into the curve engine (``u_spine4/sum[0]``
to ``u_mrc/total[42]``), with 84.9 ps against the grade's goal of 10 ps.
Neither runs through the register slave.

Before and after
----------------

Release 1.3.1's top is ``hpt_top_eco2`` (run ``release_6``) and release
1.4's is ``hpt_top_1ghz`` (run ``release_7``).

==========================================  ==============  ==============  ==============  ==============
Figure                                      Top, 1.3.1      Top, 1.4.1      Top, 1.4        Top, 1.4.1
                                            900 MHz         900 MHz         1 GHz           1 GHz
==========================================  ==============  ==============  ==============  ==============
Setup slack at SS                           +70.3 ps        +111.4 ps       +57.4 ps        +84.9 ps
Hold slack at FF                            +7.1 ps         +8.7 ps         +7.3 ps         +7.3 ps
Flat timing, SS setup and FF hold           +55.7, +5.6 ps  +55.8, +8.7 ps  +33.2, +7.3 ps  +33.2, +7.3 ps
Earliest bank input at FF (budget 30 ps)    39.3 ps         37.5 ps         40.2 ps         46.8 ps
SLVT share of cells                         5.3%            5.0%            6.3%            6.4%
Power on the workload run                   193.7 mW        193.8 mW        208.2 mW        207.9 mW
Static IR drop of VDD (limit 2%)            1.604%          1.604%          1.720%          1.720%
IR drop of both levels together             2.299%          2.299%          2.569%          2.568%
Cells after synthesis                       18,140          18,114          18,195          18,218
Cell area at sign-off                       3,624 um2       3,700 um2       3,718 um2       3,663 um2
Mutants caught, default draw                30 of 30,       30 of 30,       30 of 30,       30 of 30,
                                            19 of 20        19 of 20        19 of 20        19 of 20
Line and branch coverage                    99.68%, 99.14%  99.69%, 99.15%  99.68%, 99.14%  99.69%, 99.15%
==========================================  ==============  ==============  ==============  ==============

Release 1.3's cell count after synthesis is that of its patched sources;
its layout keeps release 1.2's netlist of 18,095 cells. The new tops
synthesize the register slave's change and ECO 2's decode from the RTL, and
no spare cell is used.

The project's scripts
---------------------

``make eco3-scripts`` passed on the 900 MHz pair: every target check, the
spare check, flat timing at SS and FF in both modes with every bank instance
within the budgets, the scan shift through all nine chains (5,392 or 5,393
flops in chains 0 to 7 and 145 in chain 8, four bank chains of 1,204, with
release 1.3's inversions), and the four-state runs on the RTL and the routed
netlists. ``make eco3-grade-scripts`` passed on the 1 GHz pair with
the same scripts and the spare check with 31 spare flops in the bank. ``make eco3-compare`` found both tops' pin
orders and scan chains equal to the released tops'.

What was not run
----------------

The bench list took 52 s on the RTL in the recording run of
``hpt_top_eco3``, over sign-off's 40 s, as in earlier releases; sign-off
notes it and passes. No held-out mutant draw and no draw other than the
default was run on the new tops. The recording runs went beside other work,
so their times are not those of a run alone.
