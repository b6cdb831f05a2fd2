CI run time with the ECO 1 checks
=================================

``make ci`` now also runs the checks of the two ECO 1 configurations that the
patch can change: sign-off's lock, design, bench, coverage and mutant checks
on ``hpt_bank_eco1``, lock, design and bench on ``hpt_top_eco1``, and the
patched bench's limit run with its four faulty counters. The ECO's checks
start once the bank's layout check has finished, so they take its cores and
no part runs with fewer cores than before.

A clean clone of commit ``86093f7``, run as CI runs it (``env -i`` with an
empty home folder, outside the project's usual folder), passed in 1,294 s (21.6 minutes), while
the release run of 1.1 ran its bank's sign-off on the same machine (load
average 11 to 26 on 15 cores).

=====================================================  ==================
Part                                                   Finished after
=====================================================  ==================
Bank's flow through global placement and its checks    165 s
Bank's function checks, 4 cores                        776 s (mutants)
``hpt_bank_eco1`` function checks, 4 cores             about 905 s
``hpt_top_eco1`` bench, the limit run, faulty counters about 1,020 s
Top's function checks, 7 cores                         1,290 s (mutants)
=====================================================  ==================

The log has no clock times, so the two ECO rows are the sums of the
reported check times after the bank's layout check ended. The top's mutants
still set the time, as in run ``ci_1``, and the ECO's
checks end about four minutes before them. The run is 1.6 minutes over the
20-minute aim under this load. The last landing's CI, on an idle machine and
without the ECO's checks, took 999 s. No check was dropped and no case was
shortened.
