Release 1.2: spare cells and blocked pin strips
===============================================

Release 1.2 lays both levels out again from the floorplan of release 1.1
with spare groups and blocked pin strips (*Hot-page tracker specification*,
section Release 1.2). ``make spares-bank`` and ``make spares-top`` run the
released flow of each level with the settings of release 1.2, and
``signoff/hpt_bank_spares.toml`` and ``signoff/hpt_top_spares.toml`` judge
the result. This record gives the runs that shaped the release, the figures
beside release 1.1, the pin strips of both abstracts beside 1.1's, and the
cause of the bank's IR-drop change between releases 1.0 and 1.1. The
figures of 1.2 come from the recording runs of sign-off on commit
``9115106``'s layouts, and the release run repeats them
(``runs/release_4.rst``).

Pin strips
----------

The first layout of the bank blocked M4 to M6 across its 1 um pin strip and
left each pin's M5 track open by one track pitch on each side. Detailed
routing stopped with 510 markers, two M5 spacing markers at each of the 170
pins among them:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:acc_valid[0] obstruction:
           bbox = (6.5520, 112.1280) - (6.5760, 112.3200) on Layer M5
   [WARNING DRT-9910] 510 violations are left after 7 rounds; this layout does not close.

The router takes a blockage as a wide shape, and M5's spacing table asks
0.072 um from a wide shape where a pitch leaves 0.024 um. The gap at each pin
is now the pin's width plus that spacing on each side (0.168 um), and both
levels route with no marker. The bank's detailed route reports 112 shorts
between the M4 blockage and the supply grid's M4 shapes at the strip's edge
as not counted. They are the grid's via stacks under the M5 straps, which
release 1.1 has too, and a blockage is no shape of the layout.

The first abstract of the bank then obstructed M5 across the whole strip,
pins included. The abstract writer bloats the shapes that it reads, and the
bloat closed every gap at the pins. The view's strip shapes are now read
unbloated where blockages fill the strip (``flow/common/abstract.tcl``), and
no pin of either view lies under an obstruction of its own layer. The same
reading of release 1.1's bank view shows an M5 obstruction over 169 of its
170 pins, from the bank's own wires near the edge, bloated. Its top routed
to those pins with no marker, so the fault stayed hidden.

The strips of both views, from ``make handoff`` (shapes of each layer that
lie wholly inside the strip):

==================  =====  =========================  =========================
Strip               Layer  Release 1.1                Release 1.2
==================  =====  =========================  =========================
Bank, north         M4     148 shapes, 58.3 um²       33 shapes, 87.9 um²
Bank, north         M5     64 shapes, 31.6 um²        187 shapes, 59.4 um²
Bank, north         M6     16 shapes, 26.5 um²        1 shape, 87.9 um²
Top, north          M4     760 shapes, 58.6 um²       147 shapes, 790.8 um²
Top, north          M5     635 shapes, 9.6 um²        159 shapes, 776.8 um²
Top, north          M6     536 shapes, 71.6 um²       147 shapes, 791.4 um²
Top, south          M4     521 shapes, 723.1 um²      279 shapes, 806.5 um²
Top, south          M5     55 shapes, 720.1 um²       176 shapes, 779.2 um²
Top, south          M6     77 shapes, 722.2 um²       23 shapes, 806.6 um²
==================  =====  =========================  =========================

In release 1.1 the strips held the levels' own wires, which any change
inside a level can move. In release 1.2 M4 and M6 are closed across each
strip, M5 is closed but for a 0.168 um gap at each pin, and the rest are the
supply grid's shapes, all of which come from the floorplan. Areas above the
strip's own (87.9 um² in the bank, 790.3 um² at the top) count shapes that
overlap.

Spare groups
------------

Both levels place their groups at the floorplan stage, as the specification
plans. ``make check-spares`` on the routed layouts:

.. code-block:: text

   check:   nand2   32 of  32
   check:   flop    32 of  32
   check: no spare cells in the north pin strips
   FIGURE spare_distance_max_um 21.7
   FIGURE spare_distance_median_um 7.5
   PASS: 32 spare groups as planned, none in a pin strip, every logic cell within 22.0 um of one
   FIGURE spare_distance_max_um 34.6
   FIGURE spare_distance_median_um 14.6
   PASS: 24 spare groups as planned, none in a pin strip, every logic cell within 35.0 um of one

=================================  ==============================  ==============================
Level                              ``hpt_bank``                    ``hpt_top``
=================================  ==============================  ==============================
Groups                             32                              24
Gates of each kind (13 kinds)      32                              24
Flops                              32 on ``clk_core``              16 on ``clk_core``, 2 on ``clk_axil``
Tie cells                          32                              24
Cells in all                       480                             354
Area                               54.1 um²                        38.4 um²
Farthest logic cell                21.7 um                         34.6 um
Half of the logic cells within     7.5 um                          14.6 um
=================================  ==============================  ==============================

The bank's farthest cells are port buffers at its north-east corner, under
the strip, beyond the last grid line. The top's are at the north end of the
center column, halfway between two band groups. The spare cells are fixed
and ``dont_touch``, and every kind has its full count after routing.

Scan chains, from ``make scan-sim`` on the pair (the chain trace):

.. code-block:: text

   scan: hpt_bank scan_in[0] to scan_out[0]: 1204 flops, not inverting
   scan: chain 0, scan_in[0] to scan_out[0]: 5392 flops, not inverting
   scan: chain 1, scan_in[1] to scan_out[1]: 5393 flops, inverting
   scan: chain 8, scan_in[8] to scan_out[8]: 145 flops, inverting
   scan: every scan flop is on one chain: 4759 in the top, 4816 in each bank

Every chain has the inversion that it has in release 1.1, and the shift
passes through all nine.

Release 1.1 and 1.2
-------------------

From the sign-off runs of ``hpt_bank_eco1`` and ``hpt_top_eco1`` in the
release run of 1.1 (``release_3``) and the recording runs of
``hpt_bank_spares`` and ``hpt_top_spares``.

=====================================  ==============  ==============  ==============  ==============
Figure                                 ``hpt_bank``    ``hpt_bank``    ``hpt_top``     ``hpt_top``
                                       1.1             1.2             1.1             1.2
=====================================  ==============  ==============  ==============  ==============
Sign-off verdict                       PASS            PASS            PASS            PASS
Cells, synthesis                       24,202          24,202          18,095          18,095
Cells with spares                                      24,682                          18,449
Cell area, sign-off                    3,938.4 um²     4,059.0 um²     3,518.2 um²     3,624.1 um²
Utilization, specification             51.9%           52.2%
Utilization with spares                                53.0%
Setup slack at SS                      +76.2 ps        +67.6 ps        +81.7 ps        +70.3 ps
Hold slack at FF                       +11.5 ps        +9.9 ps         +7.5 ps         +7.1 ps
Static IR drop, VDD                    0.374%          0.695%          1.591%          1.604%
Power (the bank's own, TT)             23.38 mW        23.57 mW
Wire length                            140,413 um      147,622 um      320,115 um      328,448 um
Global-route overflow, first routes    3,678           3,520           10,200          17,279
Global-route overflow, final           1               3               5               14
Detailed-route markers                 0               0               0               0
=====================================  ==============  ==============  ==============  ==============

Release 1.1's global-route figures are those of release 1.0, since its ECO
kept release 1.0's routes. The utilization of 1.1 is that of release 1.0's
scan netlist, as its ECO added no scan stage. The bank's cell area rose by
121 um², of which the spares are 54 um²; the rest is repair on the patched
logic and the longer wires. Its tightest global-route area moved from
(17.1, 37.6) to (17.1, 39.9) um, next to the page-table pins in both, and
eased from 91% to 88% of what detailed routing can fill. The top's tightest
area stays at x = 563 um in the band, at 104% in 1.1 and 100% in 1.2. The
top's overflow after the first routes rose by 70%, as its north strip now
takes 1 um of the band's M4 and M6 tracks, and the final 14 were routed
clean by the detailed router.

The spare cells draw 34.9 uW in the bank's power report (TT, the workload's
activity), all but 0.06 uW of it the internal power of the 32 spare flops,
which the clock reaches on every cycle. Their leakage with every input low
is 0.06 uW, against the bank's 397 uW. Clock skew at the bank's registers is
11.5 ps (12.8 ps in 1.1) and clock slew 32.0 ps (33.5 ps).

The bank's IR drop
------------------

The bank's drop rose to 0.695% in release 1.2, within the bank's 1%. Its
worst node is the same in all three releases: the M1 rail at y = 100.17 um
runs past its last via to the M2 rail at x = 71.89 um into a stub that ends
at the register file's keep-out (x = 77.3 um), and the current of the
cells on the stub flows along it to that via. In 1.0 and 1.1 the register
file's clock buffer, ``clkbuf_sram_2``, was a ``BUFx8`` at x = 73.4 um. In
1.2 the repair after the tree made it a ``BUFx12f`` at x = 76.3 um, at the
end of the stub, and the drop there went up from 2.6 to 4.9 mV.

The fall from 0.414% (1.0) to 0.374% (1.1) at the same power has another
cause, found by reading both IR runs of release run ``release_3`` and by
running sign-off's IR script again on copies of both databases:

- Inputs are equal: the grid (``SPECIALNETS`` of both DEFs) is identical
  byte for byte, the power is 23.381 against 23.381 mW, the macro currents
  and places are equal, and the worst node is the same cell
  (``u_bins/add_valid$_SDFF_PP0_`` at 75.41, 100.17 um) on the same stub.
- The solver places its M1 nodes at the pins of the cells along a row. ECO 1
  filled the row again, and the new filler cells moved the M1 nodes of the
  stub off the M2 nodes, which the solver then joins by diagonal resistors
  that carry current sideways (12.3 of 38.6 uA at x = 72.7 um in 1.1,
  against 8.7 uA in 1.0).
- With every filler cell taken out, both layouts read 2.902 mV (0.414%),
  and taking out different subsets of the fillers of that row alone moved
  1.1's reading between 2.615 and 2.938 mV.

The change is therefore the analysis's meshing of one rail stub, not a
change of the design, and each release's figure is sign-off's reading of
its own layout. Neither figure is corrected: both pass the bank's 1% by far,
and both sums with the top stay within 3%. The documents no longer present
the 1.1 figure as lower than 1.0's, and a reading of this rail can move by
about 0.04 points when the cells along it change.

The same reading of the IR runs shows that sign-off adds the
``[power] macro_mw`` figures of the configuration to each SRAM's power from
its Liberty view (6.56, 6.48 and 5.05 mW for the three SRAMs, 18.09 mW in
all, against the 8 mW of the requirements' estimates). The bank's IR
analysis therefore carries about 10 mW more SRAM current than the
estimates, on the safe side.

Recording runs
--------------

The first sign-off runs of both configurations passed every check but
``record``, since ``runs/signoff.csv`` had no rows for them, and the top's
``levels``, since the bank's recording run had emptied the bank's run folder
by then. The top's first recording run was stopped: it had read the top's
power as 5.17 mW, without the banks, whose power sign-off takes from the
bank's own finished run, and that run was still going. Run again after the
bank's had finished, it read 193.7 mW and gave SIGNOFF PASS. ``make
signoff`` runs the bank's sign-off of each release before the top's.

Not checked
-----------

The top's LEF of release 1.2 was written by a development ``make handoff``
and is checked again in the release run. The next ECO's abstracts, which
review row S1 compares with 1.2's, do not exist yet.
