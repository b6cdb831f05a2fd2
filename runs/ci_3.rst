CI run time with the checks of release 1.2
==========================================

``make ci`` now also runs sign-off's lock and design checks on
``hpt_bank_spares`` and ``hpt_top_spares``, after the ECO 1 checks in the
part that starts with the bank's layout. Their bench, coverage and mutants
read the same sources and bench as ``hpt_bank_eco1`` and ``hpt_top_eco1``
and run in ``make signoff`` alone (review row S3).

The first clean clone of commit ``e45140b``, run as CI runs it (``env -i``
with an empty home folder, outside the project's usual folder, beside the
release run), failed after 1,555 s:

.. code-block:: text

   make[3]: *** No rule to make target '/applied.txt', needed by 'ci-spares-bank'.  Stop.

The new CI target named the patched copy by a variable that the Makefile
sets further down, so its prerequisite read as ``/applied.txt``. It now
depends on the copy's target (commit ``52c1e16``). A clean clone of that
commit passed in 1,135 s (18.9 minutes). The release run's last scripts and
its three hand-offs ran on the same machine during its first ten minutes
(load average 2 to 5 on 15 cores before it started).

=====================================================  ==================
Part                                                   Finished after
=====================================================  ==================
Bank's flow through global placement and its checks    196 s
Bank's function checks, 4 cores                        about 630 s (mutants 624 s)
``hpt_bank_eco1`` function checks, then the ECO's      before 1,135 s
bench runs, then lock and design of release 1.2
(9 s each, side by side)
Top's function checks, 7 cores                         1,135 s (mutants 1,132 s)
=====================================================  ==================

The top's mutants set the time, as in runs ``ci_1`` and ``ci_2``, and the
checks of release 1.2 add nothing to it. No check was dropped and no case
was shortened.
