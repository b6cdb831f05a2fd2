Coverage of both levels
=======================

Sign-off counts the lines and branches of the RTL that the twelve bench runs
reach, with a module's instances counted once.

.. code-block:: text

   signoff run signoff/hpt_top.toml --only coverage -j 3 --out build/signoff/top_coverage
   signoff run signoff/hpt_bank.toml --only coverage -j 3 --out build/signoff/bank_coverage

Both levels were above the bar of 90% before the new cases. The resample to
``SCALE`` 1.0 in ``test=scale`` reaches bin 1 (``hpt_bank_bins.sv``, lines 109
and 110), which no distance reached at the scale factors of the earlier
cases. The top's count of lines is four higher in the second run although
the RTL is unchanged, and the report does not say why.

========  ================  ===============  ==================  =================
Level     Lines, before     Lines, after     Branches, before    Branches, after
========  ================  ===============  ==================  =================
hpt_top   99.76% (1250 of   99.92% (1256 of  99.12% (451 of      99.34% (452 of
          1253)             1257)            455)                455)
hpt_bank  99.71% (680 of    100% (682 of     98.58% (208 of      99.05% (209 of
          682)              682)             211)                211)
========  ================  ===============  ==================  =================

Three branches are left, and no input reaches them:

.. code-block:: text

   rtl/bank/hpt_bank_hotlist.sv:230  cond_else  sent_next[i] = i > 0 ? current[i-1].sent : 1'b0;
   rtl/bank/hpt_bank_hotlist.sv:257  cond_else  source = i > 0 ? current[(i + DEPTH - 1) % DEPTH] : '0;
   rtl/top/hpt_axil.sv:196           case       default: read_state_next = R_IDLE;

The first two are the arms for entry 0 of a move from the entry above, and
entry 0 has none, since ``first_behind`` is always set for it. The third is
the unused fourth code of the read channel's state. The figures pass without
exclusions, so none was added.
