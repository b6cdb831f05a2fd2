Top detailed route and the bank pins
====================================

The first detailed route of the top (commit ``e099fa3``, bank views of the
bank's first routed database) ran for 41 s on four threads and stopped with
1,626 violations, which the router judged it could not move.

.. code-block:: text

   [WARNING DRT-9910] 1626 violations are left after 5 rounds; this layout does not close.
   violation type: Short
   	srcs: net:_4478_ inst:u_bank0
   	bbox = (7.2480, 112.1280) - (7.2720, 112.3430) on Layer M5

=====================  =====
Violation              Count
=====================  =====
Short on M6            1,196
Short on M5              407
Cut spacing on V6          9
Other (M2, M4, M5)         9
=====================  =====

Every short lay on a bank pin and named the bank instance. The bank's
abstract obstructed each layer from M1 to M6 over the whole outline, which
covered the M5 pins themselves, and reached 23 nm past the north edge,
where the bank's edge rails stand. A wire could therefore touch no bank pin
without a short, from outside or from above.

The abstract now carries the bank's own shapes on M4, M5 and M6 in a strip
of 1 um along the north edge, and obstructs the rest of each layer as
before, so the level above still cannot route through the bank. The bank
published its views in this form from its next database on, and the macro
check of sign-off accepts the LEF against the bank's layout.

=========================  ==============  ==============
Figure                     route_2         pin-edge LEF
=========================  ==============  ==============
Router violations          1,626           0
Setup WNS SS (ps)          +75.1           +71.8
Hold WNS FF (ps)           +7.4            +3.1
=========================  ==============  ==============

Timing is on extracted wires, with the parasitics read for each corner. The
route took 41 s in both runs.
