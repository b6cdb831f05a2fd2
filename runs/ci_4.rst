CI run time with the checks of release 1.3
==========================================

``make ci`` now runs sign-off's lock, design, bench, coverage and mutants on
``hpt_bank_eco2`` and ``hpt_top_eco2``, and the patched bench's runs by hand
with its faulty patches (``make eco2-bench``, ``make eco2-bench-bad``). Of
the other configurations it keeps lock and design, a bench of each set of
sources, and the coverage and mutants of ``hpt_bank_eco1``. The coverage and
mutants of ``hpt_bank`` and ``hpt_top`` moved to ``make signoff``: their
sources are locked, and the mutants of the ECO 2 configurations are drawn
from the same modules (review row E1).

A clean clone of commit ``e2fea4c``, run as CI runs it (``env -i`` with an
empty home folder, outside the project's usual folder), passed in 709 s
(11.8 minutes). It ran alone on the machine, which had finished the
recording runs of release 1.3 a few minutes before (load average 0.4 after
it). The release run started after it.

=====================================================  ==================
Part                                                   Finished after
=====================================================  ==================
Bank's flow through global placement and its checks    112 s
``hpt_bank_eco2`` function checks, 4 cores, then       about 360 s
ECO 2's runs by hand and faulty patches (mutants
349 s, ``eco2-bench`` 4 s)
Lock, design and bench of ``hpt_bank`` and ``hpt_top``,  before 709 s
then ECO 1's checks (``hpt_bank_eco1`` mutants 346 s)
and lock and design of release 1.2
``hpt_top_eco2`` function checks, 7 cores              709 s (mutants 707 s)
=====================================================  ==================

The top's mutants of release 1.3 set the time, as the top's mutants of
release 1.0 did in runs ``ci_1`` to ``ci_3``. Run ``ci_3`` took 1,135 s in
an earlier session, beside the release run's last scripts, so the two
figures did not run under the same conditions. No check was dropped and no
case was shortened.
