ECO 2 on release 1.2: ``DROPS`` follows the epoch, counter indices 5 to 7 unmapped
=================================================================================

ECO 2 makes both changes of release 1.3 (*Hot-page tracker specification*,
section Release 1.3) in metal alone on the routed databases of release 1.2.
The stage of each level (``make eco2-bank-eco``, ``make eco2-top-eco``)
reads the gates of ``eco/eco2/hpt_bank_gates.tcl`` or
``eco/eco2/hpt_top_gates.tcl``, connects each to a spare cell, routes the
changed nets again and checks that no cell was added, removed, moved or
resized. The released fill and final scripts follow (the fill stage placed 0
fill cells at both levels). This record gives the runs that shaped the
change, in a development build of both releases from commits ``fbd8d3b`` to
``f8e3760``, and sign-off's recording runs of ``hpt_bank_eco2`` and
``hpt_top_eco2`` there (SIGNOFF PASS, figures in ``runs/signoff.csv``). The
release run is ``runs/release_5.rst``.

Gates and spares
----------------

Each gate takes the free spare of its kind nearest to its anchor. The
distance is that of the spare's centre from the anchor's.

=================  ======  =====  ==============================  =========
Gate (bank)        Kind    Group  Anchor                          Distance
=================  ======  =====  ==============================  =========
held_flop          flop    29     ``_2101_`` (no-drop term)       10.1 um
close_held         nand2   29     held_flop                       1.4 um
marker_open        inv     29     ``u_drops/_172_`` (two drops)   9.2 um
open_free          ao22    29     ``u_drops/_172_``               10.0 um
two_kept           oa21    29     ``u_drops/_172_``               9.6 um
lanes_none         and2    29     ``_2101_``                      9.3 um
none_lanes         ao21    29     lanes_none                      1.5 um
queue_none         ao21    28     ``u_queue/remap1638``           12.2 um
clear              buf     29     ``u_queue/_1428_``              11.7 um
one_new            nor2    29     ``u_drops/_172_``               10.4 um
two_new            or2     29     ``u_drops/_172_``               11.1 um
clear_high         or2     31     ``u_drops/_295_``               9.2 um
held_reset         aoi21   29     held_flop                       0.5 um
clear_low          nor2    31     ``u_drops/low[19]``             10.2 um
clear_drive        buf     31     ``u_drops/low[19]``             10.9 um
kept               inv     31     ``u_drops/low[0]``              9.8 um
load               nor2    27     ``u_drops/low[0]``              14.8 um
load_not           inv     31     ``u_drops/low[0]``              10.0 um
bit0_load          ao22    31     ``u_drops/low[0]``              9.8 um
bit1_load          ao22    27     ``u_drops/low[1]``              12.3 um
ones_kept          and2    31     ``u_drops/low_ones``            7.3 um
=================  ======  =====  ==============================  =========

=================  ======  =====  ==============================  =========
Gate (top)         Kind    Group  Anchor                          Distance
=================  ======  =====  ==============================  =========
index_high         aoi21   17     ``_7240_`` (read decode)        12.4 um
counter_unmapped   and2    17     index_high                      0.7 um
addr7_kept_n       or2     17     counter_unmapped                0.3 um
addr7_kept         nor2    17     counter_unmapped                0.3 um
=================  ======  =====  ==============================  =========

The bank uses 21 of its 480 spare cells: 13 of group 29, 6 of group 31, 2
of group 27 and 1 of group 28. The top uses 4 of its 354. ``make
check-spares`` on the pair lists them:

.. code-block:: text

   check:   inv0     2 used,  30 left       (bank)
   check:   inv1     1 used,  31 left
   check:   buf      2 used,  30 left
   check:   nand2    1 used,  31 left
   check:   nor2     3 used,  29 left
   check:   and2     2 used,  30 left
   check:   or2      2 used,  30 left
   check:   aoi21    1 used,  31 left
   check:   ao21     2 used,  30 left
   check:   oa21     1 used,  31 left
   check:   ao22     3 used,  29 left
   check:   flop     1 used,  31 left
   check:   nor2     1 used,  23 left       (top)
   check:   and2     1 used,  23 left
   check:   or2      1 used,  23 left
   check:   aoi21    1 used,  23 left

No ``xor2`` and no ``oai21`` was used in the bank, and at the top only the
four kinds above. Every other spare keeps all its inputs on its tie net.

No old cell is left without a load. The change moves inputs onto new nets
but keeps every old driver on at least one load, so no old cell had to be
disconnected. The cell outputs of each netlist with no load (258 in the
bank, 728 at the top, such as the unused second outputs of adder cells) are
the same in 1.2 and 1.3.

Wires and masks
---------------

The stage routes again only the nets whose pins changed: 44 in the bank and
11 at the top. The router also laid two neighbouring nets of the bank again,
so sign-off's frozen check counts 46 nets routed again in the bank (0.17% of
its 27,520 nets, against a goal of 137) and 11 at the top (0.05% of 24,125,
goal 120). ``make eco2-views-compare`` compares the routed wires with those
of release 1.2, net by net and layer by layer:

==========  ====================  ====================
Layer       Bank, added/removed   Top, added/removed
==========  ====================  ====================
M2          92.9 / 67.8 um        11.5 / 6.7 um
M3          188.6 / 134.9 um      53.6 / 6.6 um
M4          172.6 / 100.8 um      14.5 / 0.6 um
M5          127.4 / 43.5 um       27.2 / 0 um
M6          294.8 / 97.3 um       none
VIA12       175 / 155             29 / 25
VIA23       310 / 223             36 / 21
VIA34       178 / 128             10 / 2
VIA45       93 / 34               8 / 0
VIA56       59 / 6                none
==========  ====================  ====================

The bank's masks from V1 to M6 change, and at the top's own level those from
V1 to M5. M1, the base layers and the fill stay, and since the top's GDS
holds the banks, its mask set changes on V1 to M6. No special net changed.

Timing
------

The paths that the change joins were read on the routed bank of release 1.2
first, with its extracted wires at SS. The drop logic's three outputs arrive
at the counter at 460 ps (two drops) and 491 ps (no drop), and the worst of
the counter's paths, from the queue count through the adder to the
``low_ones_less`` flag, had +65.0 ps in the flow's timing of 1.2 (+67.6 ps
in sign-off), the bank's worst path. The lane register's outputs reach the
same gates at 313 to 372 ps, and the counter's own bits at about 320 ps.

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Bank setup slack at SS (sign-off)      +67.6 ps         +61.7 ps
Bank hold slack at FF (sign-off)       +9.9 ps          +9.9 ps
Bank worst path, flow's timing, func   +65.0 ps         +58.7 ps
Top setup slack at SS (sign-off)       +70.3 ps         +70.3 ps
Top hold slack at FF (sign-off)        +7.1 ps          +7.1 ps
=====================================  ===============  ===============

The bank's worst path is still the counter's from the queue count, and it
loses 6 ps to the loads that the change adds at the drop logic's outputs
(the taps of the marked cycle's terms). The worst paths through the change's
own gates, from the flow's timing of the final bank with extracted wires:

=====================================  ===========  ===========
Net of the change                      Setup, SS    Hold, FF
=====================================  ===========  ===========
none_lanes, into the no-drop term      +71.4 ps     +107.7 ps
two_kept, into the two-drop term       +71.9 ps     +124.9 ps
bit0_load, bit 0's multiplexer         +308.0 ps    +80.3 ps
held flag's output                     +107.5 ps    +28.7 ps
held_next, the flag's next state       +529.4 ps    +39.8 ps
clear_low, reset of the upper bits     +451.0 ps    +147.2 ps
=====================================  ===========  ===========

At the top, the paths through the four gates have at least +161.0 ps of
setup and +63.3 ps of hold, and the top's worst paths are those of 1.2.

Abstracts and views
-------------------

The bank's LEF of release 1.3 equals release 1.2's byte for byte (``make
eco2-views-compare``), and the hand-offs of both releases give equal LEFs
and pin orders of both levels (``make handoff-compare``). The bank's
Liberty views differ from 1.2's in the arcs of the changed bank's timing
model, arc by arc at the index points that both views hold:

.. code-block:: text

   compare:   clk_core from clk_core (minimum_period): up to 11.474 ps   (SS)
   compare:   list_valid from clk_core (rising_edge): up to 4.950 ps
   compare:   list_key[5] from clk_core (rising_edge): up to 2.840 ps
   compare:   list_key[15] from clk_core (rising_edge): up to 1.800 ps
   compare:   scan_in[0] from clk_core (setup_rising): up to 1.260 ps

The minimum period follows the bank's new worst path. The output arcs of
``list_valid`` and ``list_key`` move by up to 5 ps, and every other arc by
under 1.3 ps, with the extraction of the clock nets and the neighbours that
the router laid again. Pin capacitances move by up to 0.03 fF. The budgets
of the partition ports (30 to 450 ps in, 450 ps out) are unchanged.

What failed on the way
----------------------

- The first version of the bank's change gated the held state in series with
  the drop logic's outputs and forced the counter's own bits 1 and 0 to zero
  for the clear, ahead of the adder. The bank's worst slack fell from
  +64.5 ps to +34.5 ps in the flow's timing: the held state took four gates
  from the marker register and two groups 19 um apart.
- Taking the held state in beside the lane inputs left +14.2 ps, with the
  marker decode three gates deep and two more loads on the marker register.
  Decoding the marker from the queue's own inverter gave +7.9 ps, since that
  small inverter then drove the long wire of the clear as well. Reading only
  the inverted register outputs, with each term's gates in one group, gave
  +48.2 ps, and then the clear of bits 1 and 0 set the worst path, through
  the counter's feedback into the adder.
- The clear of bits 1 and 0 moved to a multiplexer at their flops, whose
  paths have over 270 ps of slack, and the taps of the marked cycle's terms
  moved from the end of the long wires to the drop logic's drivers: +58.7 ps.
- Sign-off's ``equiv`` and ``rtl`` then failed on ``u_drops.low_ones``: the
  lower half's all-ones flag has no reset input of its own and reads bit 0's
  next state, which the clear had left alone. One more AND gate
  (``ones_kept``) clears it, and both checks pass.
- The first top change moved the input of ``_7239_``, whose output is also
  the register's own bit in its hold path, and sign-off's ``equiv`` and
  ``rtl`` failed on ``u_axil.read_addr[7]``. The change now drives the
  decode's loads of both polarities and leaves ``_7239_`` on the register.
- The equivalence checker, started from power-up, ends undecided on the
  changed bank, in the replace and the settled mode; from the core reset it
  proves it equal in 54 s (``make eco2-equiv``).
- Sign-off runs the bench from the project's root, so the first bench run of
  the patched copy read the cases of release 1.0 and failed 7 of 12 runs. The
  bench lists of release 1.3 name the copy's case folder with ``+cases``.
