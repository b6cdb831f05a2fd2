Hot-page tracker interface
==========================

The hot-page tracker (``hpt_top``) samples the two access streams of the
memory-expander controller, measures the reuse distance of every sampled 4 KB
page in one of eight bank partitions (``hpt_bank``), and reports the hottest
pages to the migration engine and the miss-ratio curve to software. This
document gives everything that can be seen at the ports and in the registers.
Times are counted in ``clk_core`` rising edges unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 900 MHz (period 1.111 ns).
   * - ``clk_axil``
     - AXI4-Lite clock, 450 MHz, ``clk_core`` divided by two. Every rising
       edge of ``clk_axil`` coincides with a rising edge of ``clk_core``.
       These are called even edges below.
   * - ``rst_core_n``
     - Core reset, active low, synchronous to ``clk_core``. Minimum length
       4 ``clk_core`` cycles.
   * - ``rst_axil_n``
     - Register reset, active low, synchronous to ``clk_axil``. Minimum
       length 2 ``clk_axil`` cycles, that is, low at two consecutive
       ``clk_axil`` edges.

A core reset alone clears the access pipeline, every bank (valid bits, time
slots, bins, counters, hot list, queue), the merge, the push unit, the curve
engine and the active sampling settings, which return to their reset values.
It leaves the registers of the ``clk_axil`` domain as they are. A register
reset alone clears the registers and aborts any request that the core domain
is working on for the register slave; the result of that request is discarded.
While the core domain is in reset, ``hot_valid`` is low and accesses at the
ports are ignored and not counted. A register reset alone does not touch the
hot-page port. While either domain is in reset, ``axil_awready``,
``axil_wready`` and ``axil_arready`` are low: they are low after every even
edge at which either reset pin is sampled low. A core reset that starts at an
odd edge therefore leaves them high until the next even edge. A curve or
counter read or an ``EPOCH`` write taken at that edge n ends with SLVERR after
edge n + 2, and the register slave answers every other request as usual. If
``rst_core_n`` is first sampled low at edge e, ``evt_lookup`` is low after
every edge from e + 2 on until the first page-table read of an access that the
block takes after the reset. A core reset is stretched inside the block until
a ``clk_axil`` edge has seen it, so a core reset of minimum length is always
seen by the register slave.

After power-up, apply ``rst_axil_n`` no later than ``rst_core_n``. Until
both resets have been applied, the outputs are undefined, and a core reset
that ends before the register slave has ever been reset can be followed by a
request from the slave's power-up state.

If ``rst_core_n`` is last low at edge r - 1, the access captured at E0 = r is
the first one that counts, and the ready output of every channel with no
transfer in progress rises at the first even edge from r + 5 on, once the
banks have left reset. If ``rst_axil_n`` is last low at the even edge a, the
ready outputs rise at edge a + 2. After both resets they rise at the later of
these two edges. A register reset that ends an ``EPOCH`` write during its
wait, first sampled from n + 2 on (section Register transfers), holds
``axil_awready`` and ``axil_wready`` low until that write's response time
n + 52 if it is later, and they rise at that edge, unless a core reset ends
the wait.

A core reset alone returns the active threshold and ``SCALE`` to their reset
values, while ``THRESHOLD`` and ``SCALE`` keep what software wrote. The
written values take effect again with the next resample marker, so after a
core reset you write ``EPOCH`` with 3 if you use other than the reset
values.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``acc0_valid``, ``acc1_valid``
     - in
     - 1
     - core
     - An access on stream 0 or 1 in this cycle.
   * - ``acc0_addr``, ``acc1_addr``
     - in
     - 40
     - core
     - Device physical address. Bits 39 to 12 are the page number.
   * - ``acc0_write``, ``acc1_write``
     - in
     - 1
     - core
     - The access is a write.
   * - ``hot_valid``
     - out
     - 1
     - core
     - A hot page is offered.
   * - ``hot_page``
     - out
     - 28
     - core
     - Page number (address bits 39 to 12).
   * - ``hot_score``
     - out
     - 8
     - core
     - Hot score of the page.
   * - ``hot_ready``
     - in
     - 1
     - core
     - The migration engine takes the page.
   * - ``evt_lookup``
     - out
     - 8
     - core
     - Bit b pulses for one cycle for each page-table read of bank b.
   * - ``axil_*``
     - 
     - 
     - axil
     - AXI4-Lite slave, listed below.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - both
     - Scan chains. Chains 0 to 7 are on ``clk_core``, chain 8 on
       ``clk_axil``.

AXI4-Lite ports: ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[9:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[9:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``,
``axil_rresp[1:0]``. There is no ``WSTRB`` and no ``PROT``: every write is a
full 32-bit word. Address bits 1 and 0 are ignored.

Every output is driven by a register, and every input is captured by a
register before it is used.

Access streams
--------------

An access is captured by the port register on the edge at which its valid bit
is high. This edge is called E0 of the access. Both streams are taken in every
cycle and nothing is ever stalled.

Hash and sampling
~~~~~~~~~~~~~~~~~

The page number ``p = addr[39:12]`` (28 bits) is hashed by three invertible
steps, each computed modulo 2^28::

    x1 = p  ^ (p  << 7)
    x2 = x1 ^ (x1 >> 11)
    h  = x2 ^ (x2 << 5)

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``h``
     - Use
   * - bank
     - 2 to 0
     - bank that tracks the page
   * - set
     - 10 to 3
     - page-table set inside the bank
   * - tag
     - 27 to 11
     - page-table tag
   * - key
     - 27 to 3
     - page identity inside its bank
   * - sample key
     - 27 to 12
     - compared with the sampling threshold

An access is sampled when its sample key is below the active ``THRESHOLD``
(17 bits). A threshold of 65,536 or more samples every access, and 0 samples
none. Unsampled accesses have no further effect. The inverse of the
hash, used to report pages, is::

    x2 = h  ^ (h  << 5) ^ (h  << 10) ^ (h  << 15) ^ (h  << 20) ^ (h  << 25)
    x1 = x2 ^ (x2 >> 11) ^ (x2 >> 22)
    p  = x1 ^ (x1 << 7) ^ (x1 << 14) ^ (x1 << 21)

Ingest latency
~~~~~~~~~~~~~~

A sampled access reaches its bank and is captured by the bank's input register
at E5. When the bank's queue is empty and the bank issued nothing at E5, the
access is issued at E6 and the page-table SRAM captures its set address at E7.
The ingest latency is the number of edges from E0 to the page-table read,
which is exactly 7 for every bank under these conditions. When the queue is
not empty, the access waits behind the entries ahead of it.

``evt_lookup[b]`` is high for one cycle after edge R + 3, where R is the edge
at which bank b's page-table SRAM captures a read address. A testbench
therefore sees the pulse after edge E0 + 10 of an access that meets the
conditions above.

Bank queue and drops
~~~~~~~~~~~~~~~~~~~~

Each bank issues at most one entry every two cycles: after an issue at edge t
the next issue is at t + 2 or later. An entry is an access, or a marker alone
(below). The queue holds 8 entries, of which the last is reserved for markers.

At each edge t the bank forms the ordered list of its waiting entries (oldest
first) followed by the entries arriving at this edge from the input register:
first the one that carries a marker, then lane 0, then lane 1. An arriving
access is dropped when 7 or more entries are ahead of it in that list, and
the bank's ``DROPS`` counter is incremented (from release 1.3 unless it is
held, section Counters). A marker is never dropped: if the
access that would carry it is dropped, the marker enters the queue alone. If the
bank issued nothing at t - 1, the first entry of the list is issued at t, and
it may be an entry that arrives at t. The remaining entries wait.

When both lanes carry a sampled access for one bank in one cycle, lane 0 is
always ahead of lane 1.

Epoch markers
~~~~~~~~~~~~~

A write to ``EPOCH`` sends a marker into every bank. The marker is placed in
front of the accesses whose E0 is the edge n + 2, where n is the even edge at
which the slave takes the write (the later of the AW and W handshakes). If a
bank receives an access from that cycle, the marker travels with the first of
them. Otherwise the bank receives an entry that holds the marker alone, which
takes one issue slot and performs no lookup. Every bank applies the marker
between the same two accesses of the port order.

.. list-table::
   :header-rows: 1

   * - ``EPOCH`` value
     - Marker
     - Effect in each bank when the marker is issued (on ``DROPS`` from
       release 1.3, when it arrives)
   * - 1
     - close
     - The bins and the counters ``ACCESSES``, ``WRITES``, ``COLD`` and
       ``OUT_OF_RANGE`` are frozen. Page tracking and the hot list go on.
       ``DROPS`` goes on in releases 1.0 to 1.2 and is frozen from release
       1.3, by port order (section Counters).
   * - 2
     - open
     - The 64 written-bin marks and the four counters above are cleared, and
       counting resumes. From release 1.3 ``DROPS`` is cleared too, by port
       order.
   * - 3
     - resample
     - As open, and the bank loads the ``SCALE`` value sent with the marker
       and clears its valid bits, time slots, counter tree and hot list. The
       next access takes slot 0. The top applies the new ``THRESHOLD`` to the
       accesses of the marked cycle and after.
   * - 0
     - none
     - No marker is sent.

The write response of ``EPOCH`` is given after edge n + 52, once the marker
has left every queue and every access issued ahead of it has updated its bin.
A curve or counter read started after that response therefore sees every bank
on the same side of the marker. A second ``EPOCH`` write waits for the first
one's response. If a register reset ends the first write during its wait,
whatever value it wrote, the write channel stays not ready until edge n + 52
of the first write, so the next write is taken at n + 54 at the earliest.
Markers therefore reach the banks at least 54 edges apart, and a marker
never meets a full queue.

Page tracking in a bank
-----------------------

Each bank processes its issued accesses strictly in order. The result is the
same as if each access were processed completely before the next one.

Page table
~~~~~~~~~~

The page table has 256 sets of 4 ways. A way holds a 17-bit tag, a 10-bit
last-access slot and a 5-bit reuse score, and has a valid bit. Every valid bit
is cleared by a core reset and by a resample marker.

Time slots
~~~~~~~~~~

The bank keeps a slot counter X, from 0 to 1,023, cleared by reset and by a
resample marker. Every access takes slot X, and X then advances by one,
modulo 1,024. A marker alone takes no slot.

For the access that takes slot X, in this order:

1. Window wrap. If a valid page-table entry has X as its last-access slot, it
   is invalidated, because its page has left the window. Its hot-list entry is
   removed.
2. Lookup. The set and tag are compared with the valid ways.
3. On a hit in way w with last-access slot Y, the reuse distance d is the
   number of valid entries whose last-access slot lies strictly between Y and
   X, going forward from Y and wrapping at 1,024. A page touched after Y
   that has since left the table as a victim is not counted. The way's slot
   becomes X and its reuse score is incremented, saturating at 31.
4. On a miss, the access is a cold miss. The page takes the first invalid way
   (lowest way number), or else the way whose last-access slot is oldest,
   the one with the largest (X - slot) modulo 1,024. A valid victim's
   hot-list entry is removed. The new entry has slot X and reuse score 0.

A page that is reused after exactly 1,024 accesses of its bank therefore
finds its own entry invalidated in step 1, and is a cold miss. The number of
valid entries never exceeds 1,024.

Scaling and bins
~~~~~~~~~~~~~~~~

``SCALE`` is a 16-bit factor: bits 15 to 11 are an exponent e (0 to 31),
bits 10 to 0 a mantissa m (0 to 2,047), and its value is m times 2^(e - 10).
The scaled distance of a hit is::

    D = floor(d * m * 2^e / 1024)

To sample a share s of the page space and estimate distances in pages of the
whole space, you set ``SCALE`` to 8/s. With the threshold T, s is T/65,536, so
the value is 524,288/T. The reset value 0x1C00 (m = 1,024, e = 3) is 8, for
T = 65,536. A threshold of 61,681 gives 8.49999, which 0x1C40 (m = 1,088,
e = 3) holds as 8.5.

D is placed in one of 64 log-spaced bins:

.. list-table::
   :header-rows: 1

   * - D
     - Bin
   * - 0
     - 0
   * - 1
     - 1
   * - 2 to 2^32 - 1
     - 2k + b, where k = floor(log2 D) and b is bit k - 1 of D
   * - 2^32 or more
     - none, counted in ``OUT_OF_RANGE``

So bin 2k covers [2^k, 1.5 * 2^k) and bin 2k + 1 covers [1.5 * 2^k, 2^(k+1))
for k of 1 and more. Each bin holds a 40-bit count that wraps at 2^40. A bin
that has not been written since the last reset or open marker reads as zero.

Counters
~~~~~~~~

Each bank has five 40-bit counters, which wrap at 2^40, except ``DROPS`` from
release 1.1 on (below).

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Counts
     - Frozen by close, cleared by open
   * - 0
     - ``ACCESSES``
     - issued accesses (markers alone not counted)
     - yes
   * - 1
     - ``WRITES``
     - issued accesses with the write bit
     - yes
   * - 2
     - ``COLD``
     - cold misses
     - yes
   * - 3
     - ``OUT_OF_RANGE``
     - hits with D of 2^32 or more
     - yes
   * - 4
     - ``DROPS``
     - accesses dropped at the queue
     - from release 1.3, by port order; before, only a core reset clears it

Up to release 1.2, indices 5 to 7 read as zero. From release 1.3 they are
unmapped (section Registers). While frozen, bins and the four counters keep
their values, and the hits and misses of the accesses still update the page
table, the time slots and the hot list.

``DROPS`` limit
^^^^^^^^^^^^^^^

In release 1.0 ``DROPS`` wraps at 2^40 like the other counters. A bank can
drop two accesses in one cycle and 1.5 a cycle on average when both lanes hit
it in every cycle, so under such an overload it wraps after about 14 minutes
and then reads as a small count. From release 1.1
``DROPS`` stops at 2^40 - 1 instead. When n accesses (0, 1 or 2) are dropped
at an edge, the counter's next value is:

.. list-table::
   :header-rows: 1

   * - Release
     - Next value of ``DROPS``
   * - 1.0
     - (DROPS + n) mod 2^40
   * - 1.1
     - min(DROPS + n, 2^40 - 1)

So in release 1.1:

- An increment of one from 2^40 - 2, or of two from 2^40 - 3, ends exactly at
  2^40 - 1.
- An increment of two from 2^40 - 2 also ends at 2^40 - 1.
- At 2^40 - 1 the counter holds, whatever further drops come. In releases
  1.1 and 1.2 epoch markers never clear it, and only a core reset brings it
  back to zero. From release 1.3 an open or resample marker clears it too.
- Read as ``COUNTER[b][4]``, the held value returns 0xFFFFFFFF, and
  ``READ_HI`` then reads 0x000000FF.
- A read that meets an increment at the same edge returns the value before
  or after that increment, as for every counter, so it never returns a value
  above 2^40 - 1 or below the value before the increment.

``ACCESSES``, ``WRITES``, ``COLD``, ``OUT_OF_RANGE`` and the bins keep
wrapping at 2^40 in both releases, and every other behaviour, reads and
latencies included, is the same in both.

``DROPS`` by port order
^^^^^^^^^^^^^^^^^^^^^^^

From release 1.3 ``DROPS`` counts the drops of the current epoch, so that
you can read it with the curve of the same epoch. The other counters follow
a marker when the bank issues it, which can be several cycles after it
arrives behind a backlog, while accesses are dropped as they arrive. So
``DROPS`` follows each marker at the edge at which the marker arrives at the
queue, in the order of the list that the bank forms at that edge (section
Bank queue and drops). The marker is first in that list, ahead of every
access of its own cycle on either lane, as it is for ``ACCESSES``.

The epoch's ``DROPS`` therefore counts exactly the dropped accesses whose
place in the port order lies between the marker that opened the epoch and
the close marker. An access of the opening marker's cycle that is dropped is
counted, and one of the close marker's cycle is not. Every bank receives a
marker at the same edge, so the rule is the same in all eight banks. Over an
epoch, ``ACCESSES`` plus ``DROPS`` of a bank equals the bank's sampled
accesses between the two markers.

When n accesses (0, 1 or 2) are dropped at the edge at which a marker
arrives, or at a later edge without a marker:

.. list-table::
   :header-rows: 1

   * - At the edge
     - Next value of ``DROPS``
     - Afterwards
   * - close arrives
     - DROPS, the n drops are not counted
     - held until an open or resample marker arrives
   * - open or resample arrives
     - n
     - counting, from the frozen state too
   * - no marker, held since a close
     - DROPS
     - held
   * - no marker, counting
     - min(DROPS + n, 2^40 - 1)
     - counting

These rules hold as well:

- A marker that arrives alone because the access that it rode with was
  dropped acts in the same way. That access is behind the marker.
- An open or resample marker clears ``DROPS`` held at 2^40 - 1 like any
  other value.
- A second close keeps ``DROPS`` held. An open or resample after a close
  counts the drops of its own cycle.
- A core reset clears ``DROPS`` and leaves it counting, as it leaves the
  other counters.
- A read after the response of an ``EPOCH`` write sees ``DROPS`` and the
  other counters of every bank on the same side of the marker. A read that
  runs during an ``EPOCH`` write may see ``DROPS`` after the marker and the
  other counters before it; the order is free.

Hot score and hot list
~~~~~~~~~~~~~~~~~~~~~~

The hot score of an access is 8 bits: the page's reuse score after the access
in bits 7 to 3, and in bits 2 to 0 the value 7 - (bin >> 3) for a hit that
has a bin, or 0 for a cold miss or an out-of-range hit.

Each bank keeps a list of ``HOT_DEPTH`` entries (``HOT_DEPTH`` is a parameter
of ``hpt_bank``), each with a key, a score and the page's last-access slot.
The list is ordered by score, highest first, and among equal scores by key,
lowest first. After the removals of steps 1 and 4, each access offers its key,
hot score and slot X to the list:

- If the key is in the list, that entry takes the new score and slot, even if
  the score is lower.
- Otherwise, if the list has a free entry, the page is added.
- Otherwise, if the score is higher than the score of the last entry, the page
  replaces the last entry. A page with an equal score does not.

An entry is removed when its page leaves the page table, by the window wrap or
as a victim. A resample marker and a core reset empty the list.

Hot-page reporting
------------------

The merge polls the banks in turn, 0 to 7, without a pause between rounds
other than the one given below. With ``hot_ready`` high, a round and its
push walk take less than 500 cycles. A poll of bank b streams the bank's list to
the top. At the start of the stream every entry of the list is marked as not
sent. In each cycle of the stream the bank sends the best entry, in list
order, that has not been sent, and marks it as sent. A page that enters the
list during the stream is marked as sent, and waits for the next poll. An
entry that changes score during the stream keeps its mark. The stream ends
when no entry is left to send. A page is therefore sent at most once in a
poll, with the score that it has when it is sent.

The top inserts every streamed entry into a 32-entry candidate list, ordered by
score, highest first, and among equal scores by the hash value h, lowest
first. When bank 7's stream has ended, the candidate list is the global top 32
of this round.

The push unit keeps, for each page of the last round's top 32, the score last
pushed for it, or 0 for a page that has not been pushed. After a round it
walks the new top 32 in order and pushes each page whose score is higher than
its recorded score. It then records the pushed or kept score of every page of
the new top 32, and forgets every other page. The next round starts only when
the walk has ended, so a stalled migration engine stops the merge between
rounds, and no page is lost or pushed twice for the same score. A page is
pushed as its page number, the inverse hash of the key and bank.

``hot_valid``, ``hot_page`` and ``hot_score`` hold their values from the
cycle in which ``hot_valid`` rises until the edge at which ``hot_ready`` is
also high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``THRESHOLD``
     - RW
     - 0x10000
     - Staged sampling threshold, bits 16 to 0. It becomes active with the
       next resample marker. Bits 31 to 17 read as zero and are ignored on
       write.
   * - 0x004
     - ``SCALE``
     - RW
     - 0x1C00
     - Staged scale factor, bits 15 to 0. It is sent to the banks with the
       next resample marker. Bits 31 to 16 read as zero and are ignored on
       write.
   * - 0x008
     - ``EPOCH``
     - RW
     - 0
     - Write: bits 1 to 0 select the marker (above). Read: bit 0 is 1 while
       the last marker sent since the last reset of either domain was a
       close. A core reset clears bit 0, and an ``EPOCH`` write that ends
       with SLVERR leaves it clear. The other bits read as zero.
   * - 0x00C
     - ``READ_HI``
     - RO
     - 0
     - Bits 48 to 32 of the result of the last curve or counter read that
       ended with OKAY. A core reset alone leaves it unchanged.
   * - 0x100 + 4k
     - ``CURVE[k]``
     - RO
     - 
     - k from 0 to 63. Sum over the eight banks of bins 0 to k, bits 31 to 0.
       Bits 48 to 32 go to ``READ_HI``.
   * - 0x200 + 32b + 4c
     - ``COUNTER[b][c]``
     - RO
     - 
     - Counter c of bank b, bits 31 to 0. Bits 39 to 32 go to ``READ_HI``.
       From release 1.3 c runs from 0 to 4, and indices 5 to 7 are
       unmapped. Up to release 1.2 they read as zero with OKAY.

Writes to a read-only or unmapped address, and reads of an unmapped address,
end with SLVERR and have no effect. Read data is zero with SLVERR. From
release 1.3 this includes reads of ``COUNTER[b][5]`` to ``COUNTER[b][7]``
(addresses 0x214 to 0x21C + 32b): they end with SLVERR and zero data after
edge n + 2, send no command to the banks and leave ``READ_HI`` unchanged.

Register transfers
~~~~~~~~~~~~~~~~~~

The read and the write channel work independently, and each holds one
transfer at a time. ``axil_arready`` is high while no read is in progress,
``axil_awready`` while the write address is not yet taken, and
``axil_wready`` while the write data is not yet taken. AW and W may come in
either order or together. The handshake edge n of a transfer is the later of
its AW and W handshakes, or its AR handshake, and is always an even edge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response valid after edge
   * - Write to ``THRESHOLD``, ``SCALE``, an unmapped or read-only address
     - n + 2
   * - Write to ``EPOCH``
     - n + 52
   * - Read of ``THRESHOLD``, ``SCALE``, ``EPOCH``, ``READ_HI``, an unmapped
       address
     - n + 2
   * - Read of ``CURVE[k]``
     - n + 16 + 2k
   * - Read of ``COUNTER[b][c]`` (c from 0 to 4 from release 1.3)
     - n + 16

A curve read issues a bin read of bins 0 to k to all eight banks, one bin
every second cycle, the first at edge n + 2, and adds the returns. Each bin
read returns to the top at the tenth edge after its command, so the bin-read
latency is 10 cycles. A counter read is one such command to one bank.

A read of ``THRESHOLD``, ``SCALE`` or ``EPOCH`` taken at the handshake edge
of a write to the same register returns the old value, and one taken at a
later edge returns the new value.

A curve or counter read that runs at the same time as an epoch write or as
accesses sees each bin or counter either before or after each update; the
order is free. Reads after the response of a close marker are exact.

A core reset during a curve, counter or epoch transfer ends that transfer with
SLVERR. If ``rst_core_n`` is first sampled low at edge s, at or after the
handshake edge n, the response is valid after the first even edge after s,
unless the response time above comes first. A marker that was already placed
before the core reset is cleared with the banks. A marker placed before a
register reset, or at the edge at which the register reset is first sampled,
takes effect although its write gets no response. A register reset first
sampled at the handshake edge n sends no marker. A core reset also drops a
waiting hot-page offer: ``hot_valid`` falls in the first cycle of the reset
without a handshake, and the merge starts again from an empty push record. A
register reset during any transfer ends it without a response: ``axil_bvalid``
and ``axil_rvalid`` are low after every edge at which ``rst_axil_n`` is
sampled low, and a response that falls due at the first of these edges is not
given. The core side discards the transfer's result, and the next request
after the reset is answered normally. A resample marker that the reset leaves
in the bank queues loads the ``SCALE`` value that was written when it was
placed, in every bank. When a core reset is first sampled within the last 6
edges before a response time, the transfer may end either with SLVERR or with
OKAY and the right data. A write to ``THRESHOLD`` or ``SCALE`` taken before a
core reset ends with OKAY and keeps its value. A read of an unmapped address,
``COUNTER[b][5]`` to ``COUNTER[b][7]`` among them from release 1.3, ends at
n + 2 with SLVERR and zero data whatever core reset meets it, since the
register slave answers it alone.

Partition ports
---------------

Every partition port is registered inside the partition. The banks are
numbered 0 to 7 from west to east; 0 to 3 stand west of the center column and
4 to 7 east of it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - Clock and reset. The top drives the bank's reset through four
       registers from ``rst_core_n``, and the bank registers it once more,
       so the reset reaches the bank's input registers through five
       registers, as an access does from the port (E0 to E4). The bank holds
       ``rsp_valid``, ``list_valid``, ``list_last`` and ``evt_lookup`` low
       after every edge from the second edge at which its ``rst_core_n`` is
       sampled low to the first edge at which it is sampled high again.
   * - ``acc_valid``
     - in
     - 2
     - Sampled access for this bank on lane 0 and lane 1.
   * - ``acc_write``
     - in
     - 2
     - Write bit of each lane.
   * - ``acc_key0``, ``acc_key1``
     - in
     - 25
     - Key (``h[27:3]``) of each lane.
   * - ``acc_epoch``
     - in
     - 2
     - Marker of this cycle: 0 none, 1 close, 2 open, 3 resample.
   * - ``cmd_valid``
     - in
     - 1
     - A command for this bank.
   * - ``cmd_op``
     - in
     - 2
     - 0 bin read, 1 counter read, 2 configuration write, 3 list request.
   * - ``cmd_addr``
     - in
     - 7
     - Bin (bits 5 to 0), counter (bits 2 to 0) or register (0: ``SCALE``).
   * - ``cmd_data``
     - in
     - 16
     - Write data.
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 40
     - Result of a bin or counter read, two edges after the command is
       captured by the bank's input register.
   * - ``list_valid``, ``list_key``, ``list_score``
     - out
     - 1, 25, 8
     - One hot-list entry of a stream.
   * - ``list_last``
     - out
     - 1
     - End of a stream: a beat with ``list_valid`` low and ``list_last``
       high follows the last entry, and also ends a stream of an empty list.
   * - ``evt_lookup``
     - out
     - 1
     - High for one cycle after the edge at which the page-table SRAM
       captures a read address.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains.

The bank keeps a staged copy of ``SCALE``, which the top refreshes with a
configuration write after every write to the ``SCALE`` register and after
either reset. After a register reset that ends an ``EPOCH`` write during
its wait, the refresh waits until edge n + 52 of that write, when the
marker has left every queue. A marker placed two edges after its
handshake would reach the nearest banks before a configuration write sent
with it, so the copy is kept standing instead. The bank loads the staged
copy when it issues a resample marker, and a bank reset sets the copy to
0x1C00. A bin read gets the
register file's read port before a bin increment, which then waits a cycle,
so the top never sends bin reads to one bank in two consecutive cycles.
Markers reach a bank at least 54 edges apart (section Epoch markers), and
after every bank reset the top sends a configuration write before any
resample marker. The bank's behaviour for input outside these rules is not
specified.

A list request that the bank's input register captures during a stream,
before the edge at which the end beat leaves, is ignored. One captured at
that edge or later starts a new stream. A configuration write to an address
other than 0 is ignored.

The bank's ``evt_lookup`` is high for one cycle after the edge R at which its
page-table SRAM captures a read address, and the top adds three registers, so
the top's ``evt_lookup`` pulse follows edge R + 3. The first beat of a stream
leaves the bank two edges after the list request is captured. How the
hot-list updates of accesses in flight fall between the beats of a stream is
free, within the rules of the hot-list section: each page at most once a
poll, with the score it has when it is sent.
