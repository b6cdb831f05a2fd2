Interface rules added to the bench
==================================

The cases come from ``model/gen_cases.py`` (``make cases``), and the bench
checks them exactly. This record lists the rules of the *Hot-page tracker
interface* that the bench did not check before, and one fault of the bench
itself.

Reset length
------------

The case writer held ``rst_core_n`` low for three edges in every core reset
of the cases, one short of the minimum of four. It now holds it for exactly
four, and a reset may carry accesses on both lanes in every cycle, including
the last one before the release. The model ignores them, so the counters and
curve read after the reset show that they were neither counted nor tracked
(section Clocks and resets). ``test=reset_core`` does this in both
``clk_core`` phases, with an access in the first cycle after the release.

Marker on a dropped access
--------------------------

``test=epoch`` fills the queue of one bank from both lanes from an even edge,
so that seven entries are ahead when the marked cycle arrives, and sends two
accesses to that bank in the marked cycle (section Bank queue and drops). The
case writer asserts that the model dropped the marker's access and let the
marker enter alone. After the write response it reads ``EPOCH``, the five
counters of that bank, three counters of a bank that took the marker alone,
and curve points 0 and 63.

==========  ======  ==============================================
Marker      Bank    What a lost or misplaced marker would change
==========  ======  ==============================================
close       0, 5    ``ACCESSES`` keeps counting after the marker
open        0, 3    ``ACCESSES`` and the bins keep older counts
resample    0, 6    slots, tree and bins keep their state
==========  ======  ==============================================

With a copy of the model that drops the marker along with its access, the
expected results of 27 register reads and four lookup-event checks change, so
the RTL cannot pass with that behaviour.

Other rules
-----------

==========================================  =====================================
Rule                                        Check
==========================================  =====================================
The ready outputs are low while either      After every even edge at which either
domain is in reset                          reset pin was low, all three are low
``hot_valid`` falls in the first cycle of   After every edge at which
a core reset                                ``rst_core_n`` was low, it is low
Address bits 1 and 0 are ignored            Writes and reads of ``THRESHOLD``,
                                            ``SCALE`` and ``EPOCH`` at unaligned
                                            addresses
Register widths                             ``THRESHOLD`` keeps bits 16 to 0 and
                                            ``SCALE`` bits 15 to 0 of a write of
                                            all ones; ``EPOCH`` with bits 1 and
                                            0 clear sends no marker
Bin 1 holds a scaled distance of 1          A resample to ``SCALE`` 1.0
                                            (0x0400) in ``test=scale``
==========================================  =====================================

All twelve runs pass on the RTL. The ready check reads the interface as
applying from the first even edge that samples a reset: a core reset that
starts at an odd edge leaves the ready outputs as they were until the next
even edge, and a request taken there is answered by the rules of a transfer
during a core reset.

Outputs during a scan shift
---------------------------

``test=reset_core`` shifts random data through the chains for 300 cycles
before a reset of both domains. On the bank's routed netlist the output
registers are on the chains, so ``evt_lookup`` pulsed with the chain data and
the bench counted about three times the model's page-table reads in every
bank (the gate simulation miss in ``signoff/pending``). The bench now stops
judging every output when ``scan_en`` rises and starts again after the next
reset of both domains, and the case writer lets register transfers finish
before a shift. ``test=reset_core`` then passed on the bank's routed netlist
from two random starts, and ``test=epoch``, ``test=hot_expire`` and
``test=reset_axil`` from a start of all ones, in the same gate simulation
build as sign-off's, rebuilt with the new bench.
