Top-level pipelines
===================

The top level (``hpt_top``) is hand-pipelined for ``clk_core`` at 1.111 ns.
Every port of the block and every partition port is driven or captured by a
register, and no register stage spans more than about 200 um of the spine
band. Edges are ``clk_core`` rising edges. A value "at edge t" is the value a
register captures at t and holds until t + 1.

The spine is built from one ``hpt_spine_tap`` per bank position
(``u_spine0`` to ``u_spine7``, placed beside ``u_bank0`` to ``u_bank7``) and
one ``hpt_spine_relay`` per side (``u_relay_west`` and ``u_relay_east``),
which is placed about 200 um from the center column. Position 0 of a side is
its end bank (bank 0 in the west, bank 7 in the east) and position 3 is the
bank beside the center.

Ingest
------

Both lanes are broadcast to every bank with a valid bit per bank, which forms
the 2x8 crossbar.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register
   * - E0
     - ``u_ingest``
     - Port registers: valid, page number ``addr[39:12]``, write bit, and the
       epoch marker of this cycle
   * - E1
     - ``u_ingest``
     - Hash, and the sampled bit (sample key below the active ``THRESHOLD``)
   * - E2
     - ``u_ingest``
     - Crossbar select: one valid bit per bank and lane, key ``h[27:3]``
   * - E3
     - ``u_relay_west``, ``u_relay_east``
     - The four bank valids of the side, both keys, write bits, marker
   * - E4
     - ``u_spineN``
     - The bank's ``acc_*`` ports

Every bank therefore captures the access in its input register at E5, and the
ingest latency to the page-table read is 7 edges for every bank. The key and
write payload of E1 to E4 is clocked only in cycles that carry an access for
that stage (clock gates), while valid and marker bits are clocked every cycle.

An ``EPOCH`` write whose handshake is at edge n is detected by ``u_command``
at n + 1, which registers the marker type. At n + 2 the marker enters the E0
register together with the accesses captured there, and a resample marker
loads the staged ``THRESHOLD`` into the active threshold at the same edge, so
the accesses of the marked cycle are sampled with the new value. The marker
reaches every bank's ``acc_epoch`` at E5 = n + 7.

Lookup events
-------------

A bank raises ``evt_lookup`` after the edge R at which its page-table SRAM
captures a read address. The top adds three registers, so the port bit is
high for one cycle after R + 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - R + 1
     - ``u_spineN``, beside the bank
   * - R + 2
     - Relay of the side
   * - R + 3
     - Output register ``evt_lookup`` at the center

For an access that meets the conditions of the ingest latency, R = E0 + 7 and
the pulse follows edge E0 + 10.

Command path
------------

``u_command`` holds the command register C0 and arbitrates the bus in this
order: bin and counter reads from the curve engine, the configuration write of
``SCALE``, and list requests of the merge. Each command carries an 8-bit bank
select. C1 is in the relay. From there the command runs out to the end bank
and then back toward the center one position per edge, so a bank one position
closer to the center gets it one edge later. The position register drives the
bank's ``cmd_*`` ports, and the bank captures the command one edge later.

.. list-table::
   :header-rows: 1

   * - Bank
     - Position
     - Padding registers
     - Bank input register
     - ``rsp_valid``
     - Joins the running sum
   * - 0, 7
     - 0
     - 0
     - C3
     - C5
     - C6
   * - 1, 6
     - 1
     - 1
     - C4
     - C6
     - C7
   * - 2, 5
     - 2
     - 2
     - C5
     - C7
     - C8
   * - 3, 4
     - 3
     - 3
     - C6
     - C8
     - C9

The configuration write copies the staged ``SCALE`` into every bank's staging
register. It is sent after every write to ``SCALE`` and after either reset,
not only ahead of a resample marker, because a marker placed two edges after
its handshake would reach bank 3 before a write sent with it.

Running sums and curve reads
----------------------------

Each position register adds its bank's ``rsp_data`` (masked by ``rsp_valid``)
to the sum from the outer position, from 40 bits at the end bank to 42 bits
at position 3. ``u_mrc`` adds the west and east sums into a 43-bit register at
C10. The 49-bit result adds the low 25 bits at C11 and the high bits with
the registered carry at C12.

A curve read of point k with its AR handshake at edge n runs as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - Register slave takes the address and flips the read toggle
   * - n + 1
     - Curve engine sees the toggle and loads k
   * - n + 2 + 2j
     - C0 holds the bin read of bin j, for j = 0 to k
   * - n + 12 + 2j
     - C10 holds the sum of bin j over the eight banks
   * - n + 14 + 2k
     - Result complete
   * - n + 15 + 2k
     - Curve engine flips the result toggle
   * - n + 16 + 2k
     - ``axil_rvalid`` rises with ``axil_rdata`` and ``READ_HI``

A counter read is the same command to one bank with k = 0, so its response
follows edge n + 16. A shift register beside C0 marks the edge at which each
read's sum reaches C10, and only those sums are accumulated, so the returns of
a read that a register reset aborted never reach a later result.

List bus and merge
------------------

Each position register passes on either its own bank's list beat or the beat
from the outer position. Only the polled bank streams, so no beats collide.
The merge polls banks 0 to 7 with list requests and waits for each stream's
end beat before the next request.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - List register
     - West or east beat at the center, with the polled bank appended to form
       ``h``
   * - Insert 1
     - The new entry is compared with all 32 candidates and with the entry
       being inserted in the same cycle
   * - Insert 2
     - The compare is corrected for that insertion, the insert position is
       found, and the candidates from that position on shift down by one

Candidates are ordered by score, highest first, then by ``h``, lowest first.
One edge after bank 7's end beat the list is complete, and the push walk
starts.

Push walk
---------

The push unit keeps the 32 pages of the last round with their recorded
scores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Read
     - Candidate i, in list order
   * - Match
     - Compare its ``h`` with the 32 recorded pages
   * - Decide
     - Select the recorded score, compare, and write the higher of the two
       back into candidate i
   * - Port
     - Inverse hash into ``hot_page``, with ``hot_score``

The walk stalls while a page waits in the decide stage and the port still
holds an offer. ``hot_valid`` drops for at least one cycle after each
handshake. When the walk has passed every valid candidate and the last offer
has been taken, the recorded list is replaced by the candidate list in one
edge, the candidates are cleared, and the merge polls bank 0 again.

Clock crossings
---------------

``clk_axil`` and ``clk_core`` are related, and every crossing is timed as one
``clk_core`` cycle. A request crosses as a toggle, and the receiver compares
the toggle with its own copy on every edge of its clock.

.. list-table::
   :header-rows: 1

   * - Toggle
     - From
     - Flipped at
     - Seen at
   * - Write
     - ``clk_axil``
     - Handshake edge n (later of AW and W)
     - n + 1
   * - Read
     - ``clk_axil``
     - AR handshake edge n
     - n + 1
   * - Result
     - ``clk_core``
     - n + 15 + 2k
     - n + 16 + 2k

The write address, write data and read address stay in their ``clk_axil``
registers for the whole transfer, so the core side reads them directly.

Resets
------

Each clock has one registered reset, and every other register takes a
synchronous reset from it. Every clock gate's enable includes that
registered reset, so gated registers are cleared too. The access port
registers and ``hot_valid`` also take ``rst_core_n`` itself, and the three
ready outputs take both reset pins, so that they are low in the first cycle
of a reset and an access in the first cycle after a core reset is captured.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Clears the core registers, both ends of every toggle and the close
       bit of ``EPOCH``. The registered copy stays high until a ``clk_axil``
       edge has sampled it.
   * - ``rst_axil_n``
     - 2 ``clk_axil`` cycles
     - Clears the register slave and both ends of every toggle, aborts the
       curve engine and drops a marker or configuration request that has not
       yet left the command register. The response valids are low from the
       first edge that samples the pin low. The configuration write of
       ``SCALE`` is sent again afterwards. The access streams and the
       hot-page port go on. If the pin is last low at the even edge a, the
       ready outputs rise at a + 2, the write channel's at n + 52 if that is
       later and the reset ended an ``EPOCH`` write taken at n.

The bank reset pin is driven through four registers from ``rst_core_n``
(the registered core reset and three more). The first three stand in
``u_reset`` and the fourth in each position's ``u_spine`` register beside its
bank, so the reset reaches every bank within the partition input budget. Each bank registers the pin once
more before its input registers use it, so the reset reaches the bank's input
registers through five registers, as many as an access passes from the port
(E0 to E4). An access in the first cycle after a core reset is therefore kept
in the bank as well as in the top.

If ``rst_core_n`` is last low at edge r - 1, the following holds.

.. list-table::
   :header-rows: 1

   * - After edge
     - State
   * - r
     - Top registers out of reset, an access at E0 = r is captured
   * - r + 3
     - Bank reset pin released
   * - r + 4
     - Core side ready, the ``SCALE`` copy may enter C0
   * - first ``clk_axil`` edge from r + 5 on
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` rise, each
       where its channel is idle
   * - r + 11
     - First list request of the merge may enter C0

The ready outputs wait for the banks, because a resample marker must not
reach a bank before the ``SCALE`` copy that follows the reset. The merge
waits a few edges longer so that the beats of a stream cut off by the reset
have left the list bus.

A read that the core reset drops ends with SLVERR at the first ``clk_axil``
edge that sees the registered core reset. An ``EPOCH`` write does the same
during its 52-edge wait.

The 52-edge wait of an ``EPOCH`` write is counted in ``u_axil`` on
``clk_axil`` and cleared only by the core reset, because a marker that a
register reset leaves in the bank queues still has to pass every bank. While
the count runs, the write channel's readies stay low and ``u_command`` holds
back the configuration write of ``SCALE``, so that the marker loads the
``SCALE`` copy that was sent with it.
