Top sign-off, passing run
=========================

The sign-off command ran in full on the routed top of commit ``0c41c99``
(``signoff run signoff/hpt_top.toml -j 4 --record``), with the bank views and
GDS that the bank published at 03:45, whose own full run had passed. The
verdict was SIGNOFF PASS, with 29 checks passed and none pending. The run
took 1 hour 12 minutes of wall time, and its largest process held 9.4 GB.
It wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 289 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  clocks       16 of 16 items passed, 930 s
   PASS  drc          3 of 3 items passed, 4303 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Runs between
------------

A second full run, on the layout of ``9194d8b``, was stopped after 16
minutes, once it had shown the two misses below. Its rtl, equiv, routing,
slack, clocks and LVS checks had passed by then.

=========================  ===========================  ===========================================
Check                      Figure                       Cause and fix
=========================  ===========================  ===========================================
ir, VDD                    3.75% (26.2 mV) at u_bank0,  The banks draw 187 of the top's 192 mW
                           limit 2%                     through their M6 pins. M8 and M9 straps of
                                                        1.6 um at 21.6 and 40 um per net now stand
                                                        at the widest size, 2 um, at 10.8 and 20 um.
                                                        The VSS feed points moved with the straps.
structure, drivers         8 scan outputs               The stitching left each bank's scan output
                                                        net with the port's name, which the written
                                                        netlist read as a second driver of the port.
                                                        The net is now renamed.
=========================  ===========================  ===========================================

The first run had read 0.999% of drop, since it took no power for the banks
from a run of the bank on the same GDS.

Figures
-------

=====================================  =======  =======  =======
Figure                                 SS       TT       FF
=====================================  =======  =======  =======
Setup WNS, func (ps)                   +78.8    +325.0   +376.6
Hold WNS, func and shift (ps)          +25.9    +16.0    +6.2
clk_core mean arrival (ps)             373.7    287.0    239.0
clk_axil mean arrival (ps)             370.6    277.7    222.4
=====================================  =======  =======  =======

TNS is zero at every corner and in both modes. Clock skew is 27.1 ps, port
skew 11.4 ps and the worst clock slew 42.3 ps. The static drop is 1.47%
(10.3 mV) from the M9 feed points at 192.1 mW. The router's checker found
no marker, and the deck none beyond the 218,518 markers in the 14 rules
that stock blocks break too. The die is 790.344 x 131.760 um (104,136 um²)
with 22,987 placed cells of 3,556 um², and 328,703 um of signal wire.

Not checked
-----------

The drc deck read 224 of the die's 1,120 windows of 10 um, as sign-off
draws them. A check of the V5 and V6 spacing rules alone over the whole
merged GDS found no marker. Flat timing across both levels on this layout,
and the IR-drop share script, were not run again after this sign-off.
