Top global route, first runs
============================

The top was taken from placement through the clock trees and the repair
after them to global routing, with the bank's views of its first routed
database (insertion delay 212 to 247 ps at SS). Global routing keeps a
quarter of each layer's tracks for the detailed router, as the platform
does, and every figure below counts overflow against that reduced capacity.

Congestion in the center column
-------------------------------

The first global route (flow of commit ``1b43415`` with the global route
stage of ``e099fa3``) ended with 6,815 tracks of overflow on 4,444 gcell
edges, all on the vertical layers and all in the center column and its two
channels.

.. code-block:: text

   M3              817293        145982           17.86%             0 /  4 / 2368
   M5              604741         96296           15.92%             0 /  3 / 1864
   M7             1668389         57098            3.42%             0 /  3 / 2367
   [INFO GRT-9011] Tightest area (396.7, 52.4) (399.0, 54.7) um: 138% of what detailed routing can fill

A map of the congestion report showed a single line of overflow across the
whole column between y = 48 and 62 um, and nothing above or below it. The
column was then about 62% full in its middle, which is not crowded, but the
region that held the register slave and the push unit at the south end of
the column ended at y = 54.0 um. The push unit reads the 32-entry candidate
list of the merge and replaces its own record with it in one edge, so about
1,150 wires crossed that one line vertically.

Placement with routing-driven cell inflation made it worse (15,748 tracks)
and longer (877,000 um of demand against 745,000). Keeping a tenth more of
each vertical layer for the global router left 2,326 tracks. Both were
dropped.

The region now holds the register slave alone, and the push unit stands
beside the merge. The remaining overflow lay at both ends of the relay
windows in the upper band, which were widened from 40 to 60 um.

Repair on the global routes
---------------------------

With the column free, repair on the global routes added 6,150 buffers in
5,907 nets, none of which broke a slew, capacitance or fanout limit. The
router reported them as nets over the banks that need sharper edges. Setup
fell from +66.8 to -188 ps and was repaired back, and hold repair then
added 2,253 buffers. Limits are now repaired at global route only where a
check reports a violator. Hold repair at global route also padded every
endpoint under its 8 ps margin, about 1,050 of them, with 1,557 buffers
for 86 endpoints that missed, so it now repairs only the endpoints that
miss (102 buffers).

Results
-------

=========================  ==============  ==============  ==============
Figure                     route_1         push free,      repair limited
                                           relays at 60    to violators
=========================  ==============  ==============  ==============
Overflow (tracks / edges)  6,815 / 4,444   9 / 9           9 / 9
Demand (um of wire)        745,407         585,893         578,392
Setup WNS SS (ps)          n/a             +64.6           +44.4
Hold WNS FF (ps)           n/a             +8.5            +8.6
Cell area (um²)            n/a             4,257.4         3,598.6
=========================  ==============  ==============  ==============

The 9 tracks left are single tracks on separate edges in the band near the
north pins and the relays. The router reports that each still has free
tracks, so none exceeds the real capacity, and detailed routing closed
without violations (``hpt_top_route_2``).

Not checked
-----------

Timing here uses estimated parasitics at global route, at SS for setup and
at FF for hold, with the bank's timing views. TT was not timed by the flow.
