CI run time
===========

Two trial runs of ``.ci/run`` on clean clones took 23 and 30 minutes, over
the 20-minute aim. The log of the 30-minute run showed where the time went:

=======================================  ==========================
Part                                     Finished after
=======================================  ==========================
Bank's flow through global placement,    311 s
checks, equivalence, early sign-off
Bank's function checks, 5 cores          652 s (mutants)
Top's function checks, 5 cores           1,422 s (mutants)
Top's synthesis and early sign-off       about 6 minutes more, after
                                         the other parts had ended
=======================================  ==========================

The top's mutants set the time. Every mutant reruns the bench list on the
mutated design until a run fails, and the mutated build runs about twice as
slowly as the RTL. The top's early check waited until all the rest had
finished, because ``make ci`` ran it as a second step.

Changes
-------

- The four parts run side by side in one ``make -j 4`` (commit ``ac3fe50``),
  so the top's early check runs while the mutants do.
- The top's function checks take 7 cores and the bank's 4, since the bank's
  mutants end long before the top's.
- No check was dropped, and no case was shortened. The bench list grew in
  the same period (reset matrix and mutant cases): its twelve runs take
  29 to 30 s of simulation, against 28 s before.

Result
------

A clean clone of commit ``c3dee4f``, run as CI runs it (``env -i`` with an
empty home folder), passed in 1,160 s (19.3 minutes), while the release run's
bank layout and sign-off ran on the same machine (load average about 9 of
15 cores):

.. code-block:: text

   bank-ci: passed in 201 s
   PASS  mutants      2 of 2 items passed, 586 s     (bank)
   PASS  mutants      2 of 2 items passed, 1155 s    (top)
   CI_EXIT=0 seconds=1160

The top's mutants still set the time, with 19 minutes of the 20. The margin
is small. A run on a loaded machine, or a longer bench list, can pass the
20 minutes again.
