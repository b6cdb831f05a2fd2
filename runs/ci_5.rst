CI run time with the bench of release 1.3.1
===========================================

``make ci`` runs the same checks as for release 1.3 (``runs/ci_4.rst``) on
the stronger bench, whose twelve runs take about 40% longer, and the two
partition runs with mutants (``hpt_bank_eco2`` and ``hpt_bank_eco1``) now
take turns under the partition lock of ``make signoff``.

A clean clone of commit ``7702eb7``, run as CI runs it (``env -i`` with an
empty home folder, outside the project's usual folder), passed in 889 s
(14.8 minutes), alone on the machine.

=====================================  =========  ==========  ==========================
Configuration and checks               Bench      Coverage    Mutants
=====================================  =========  ==========  ==========================
``hpt_top_eco2``, 7 cores              45 s       86 s        733 s, 30 and 19 caught
``hpt_bank_eco2``, 4 cores             117 s      119 s       421 s, 27 and 19 caught
``hpt_bank_eco1``, 4 cores             91 s       96 s        388 s, 27 and 19 caught
``hpt_bank``, ``hpt_top``              94 s, 55 s
``hpt_top_eco1``                       61 s
=====================================  =========  ==========  ==========================

Coverage stays where it was in release 1.3: 99.57% of lines and 98.62% of
branches in ``hpt_bank_eco2``, 99.69% and 99.14% in ``hpt_top_eco2``, and
99.56% and 98.59% in ``hpt_bank_eco1``. The bank's flow through global
placement passed in 110 s, and ``make eco1-bench-bad`` and ``make
eco2-bench-bad`` failed on every faulty patch and on the releases before
each change with their named errors.
