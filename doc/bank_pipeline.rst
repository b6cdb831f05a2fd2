Bank pipeline
=============

The bank partition (``hpt_bank``) takes one entry of its queue every second
cycle at most and processes it in a fixed pipeline. Every stage holds at most
one entry, and every state that a later entry reads is written before that
entry reads it or is corrected on the way. The result is the same as if each
entry were processed completely before the next one.

Edges below are counted from the issue edge I of an entry. For an access that
meets an empty queue in an idle bank, I is edge E6 of the interface and the
page-table read R = I + 1 is E7.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``hpt_bank``
     - Port registers, the registered reset, the five counters, wiring
   * - ``hpt_bank_queue``
     - 8-entry queue, drop rule, issue register, slot counter X, close state
   * - ``hpt_bank_lookup``
     - Page-table SRAM, 1,024 valid bits, forwarding, hit check, victim
       choice, write-back, slot-map SRAM and its row buffer
   * - ``hpt_bank_tree``
     - 1,024 leaves, the counters of the prefix query, running prefix and
       total, prefix query and distance
   * - ``hpt_bank_bins``
     - ``SCALE``, multiply, bin index, bin register file, written-bin marks,
       read-modify-write with bypass
   * - ``hpt_bank_hotlist``
     - Result buffer, sorted list of ``HOT_DEPTH`` entries, list stream
   * - ``hpt_bank_cmd``
     - Command decode, staged ``SCALE``, response register
   * - ``hpt_bank_counter``
     - 40-bit counter in two halves of 20 bits

Every register is reset synchronously by ``rst``, the registered copy of
``rst_core_n``. The clock gates of the counter tree and of the hot list have
``rst`` in their enable, and ``scan_en`` drives their test enable.

Edges of an access
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - I - 1
     - Input register (E5)
     - Port capture
   * - I
     - Issue register, slot X, close state, ``ACCESSES`` and ``WRITES``
       one edge later
     - Queue head or arriving entry chosen, drop rule applied
   * - I + 1 = R
     - Page-table SRAM address, stage 1 register, ``evt_lookup``
     - Read address from the issue register
   * - R + 1
     - Stage 2 register: row, tag matches, age order, live ways, wrap
     - Row from the SRAM or the write-back register, tag compare, age
       order, valid bits of the set, wrap probe and owner mask
   * - R + 2
     - Valid bits, write-back register, slot-map row buffer, result
       register
     - Hit, way choice, new row, old slot (hit or victim)
   * - R + 3
     - Leaves and tree counters, running prefix and total, query register,
       ``COLD``, hot-list buffer; page-table write (R + 4 when R + 3 is a
       read)
     - Tree update, prefix at X
   * - R + 4
     - Group leaves below Y and the five upper terms, query base
     - Leaves of Y's group of 32 slots and one counter per level 5 to 9
       selected by the hit's old slot Y
   * - R + 5
     - Leaf count and term sum
     - Population count of 32 leaves, sum of five terms
   * - R + 6
     - Distance d, active ``SCALE`` for a resample entry
     - Query base minus both counts
   * - R + 7
     - Partial products
     - d times the low six and the high five mantissa bits
   * - R + 8
     - Product
     - Sum of the partial products
   * - R + 9
     - Bin request, list offer, ``OUT_OF_RANGE``
     - Leading one, bin index, out-of-range test, hot score
   * - R + 10
     - Register-file read address (R + 11 when a bin read has the port),
       hot-list operation register
     - Oldest buffered lookup result taken with its hot score
   * - R + 11
     - Fetch register (new low half, carry, old high half), hot list after
       the wrap removal
     - Selected copy of the bin plus one in the low half, removal of the
       wrapped page
   * - R + 12
     - Register-file write and written-bin mark, hot list after the offer
     - High half plus carry, move or insertion of the offered page

The last bin write of an access is at I + 13, or I + 14 after a bin read has
taken the read port, which is within the 20 cycles that the ``EPOCH`` response
time allows.

Page-table port
---------------

The SRAM reads in the cycle after an issue and writes in any other cycle.
Because issues are two or more edges apart, a read is never on two
consecutive edges. The write-back register is loaded at R + 2 and written at
the first edge after it without a read, which is R + 3 or R + 4. It is always
written before the next result loads it.

An access reads its row at R, while the write of the access before it can
still be pending. Stage 1 therefore takes the row from the write-back
register whenever it holds the same set, and from the SRAM otherwise. The
write-back register holds the newest copy of its set, so this is correct
whether or not the write has happened. An earlier access to the same set has
always been written before the read.

Valid bits and wrap
-------------------

The valid bits are updated at R + 2 and read by the next access in its stage 1,
after R + 2. The wrap probe of stage 1 reads the leaf of slot X. The leaves
are updated at R + 3, so the probe is corrected for the access still in the
tree stage: a leaf that this access clears reads as clear, and a resample in
that stage clears every leaf. The owner of slot X comes from the slot-map row
buffer, or from the SRAM output for the first slot of a row. When the leaf is
set, the owner's valid bit is cleared at R + 2, and when the owner is in the
accessed set, its way is masked in the hit check of the same access. A page
reused after exactly 1,024 accesses therefore misses.

Victim choice needs no subtraction. A slot above X is from the last lap and
so older than every slot below X, and within each group the lower slot is
older.

Slot map
--------

The row buffer holds the four entry numbers (set and way) of the current row
of four slots. At R + 2 of the access to the first slot of a row, the buffer
takes the old owners of the other three slots from the SRAM output, and a
read of the next row is requested. The access to the last slot of a row
requests the write of the completed row. Reads and writes are four accesses
apart, so they never meet. After a reset or a resample, the leaves are clear
for a whole lap, so the stale rows that the SRAM returns are never used.

Counter tree and prefix query
-----------------------------

There is one leaf per slot, set while the slot holds the latest access of a
tracked page. The leaves stand in 32 groups of 32 slots. Above the groups,
the tree keeps one counter for each left child of levels 5 to 9, a counter
of k + 1 bits for each block of 2^k slots that starts at a multiple of
2^(k+1). These are the only nodes that a prefix count reads. Below level 5,
the query counts the leaves of one group directly, which takes far fewer
cells than a counter per node. The prefix count P(Y) of the set leaves below
Y is the count of the leaves of Y's group below Y, plus the level-k counter
below Y for every set bit k of Y from 5 to 9.

At R + 3 an access sets leaf X and clears its old slot, and every counter
above either slot moves by one. When the wrap invalidated the owner of X,
leaf X stays set and its counters do not move. Each group of leaves has its
own clock gate, enabled when X or the old slot falls in it, and the counters
share one gate, enabled for every entry.

The running prefix is the number of set leaves below X, and the total is the
number of set leaves. Both are updated at R + 3 for the state after the
access. With that state, where leaf Y is clear and leaf X is set, the
distance of a hit is

    d = P(X) - P(Y)            when Y < X
    d = total - P(Y) + P(X)    when Y > X

The query reads the tree in the cycle after R + 3, before the next access
can change it at its own R + 3, so no correction is needed after the
update. The counting and the subtraction take one stage each.

Scaling and bins
----------------

The product d times the mantissa is formed in two stages. The bin follows
from the leading one of the product, the bit below it and the exponent, with
no shifter. The access that carries a resample marker uses the new ``SCALE``.
It is copied from the staged value at the issue of the marker and becomes the
active value at R + 6, as that entry enters the multiplier.

A bin read command drives the register-file read address at once, so the
data is on ``rsp_data`` two edges after the command was captured. The mark
of the bin is sampled at the same edge as the read. An increment that meets a
bin read waits one cycle, so increments can follow each other by one cycle.
An unmarked bin reads as zero.

The fetch stage adds one to the newest copy of its bin. Which copy is chosen
at the read edge, in this order: zero when its own entry opens the epoch,
the result of the increment one stage ahead when it is for the same bin,
zero when that increment opened the epoch, the value written at the read
edge when it is for the same bin, the register-file data when the bin is
marked, and zero otherwise. The marks are set with the write. An opening
marker clears them at the end of its own fetch cycle, after every mark of
the increments ahead of it, and a mark set at the same edge is cleared too.

Markers
-------

A marker is applied where it meets each state, in order with the accesses.
The close state, ``ACCESSES`` and ``WRITES`` act at the issue, and each
access carries the close state of its issue to decide whether it counts.
A resample clears the valid bits at R + 2, the tree, running prefix and total
at R + 3, and the hot list at R + 11. An opening marker clears ``COLD`` at
R + 3, ``OUT_OF_RANGE`` at R + 9 and the marks at R + 11 (R + 12 after a
slip). The slot counter restarts at 0 at the issue. A marker alone takes an
issue slot and performs no lookup.

Hot list
--------

A list entry keeps the page's key, its hot score and the way of its
page-table entry. The set is the low eight key bits, so set and way name the
entry whose invalidation or replacement removes the page from the list. This
gives the same list as keeping the last slot, with 8 bits less an entry.

A buffer of four places holds each lookup result (key, way, reuse score,
wrap owner, whether the way held a page) from R + 3 until its bin is known,
because removals and offers must be applied in access order. At R + 10 the
oldest result is taken with its hot score. The cycle to R + 11 removes the
wrapped owner and closes the gap. The cycle to R + 12 removes the page that
the access replaced or hit, and places the offered page after every entry
that beats it, in one move: entries between the two places shift by one.
A page that is not in the list is added when there is room or when its score
is higher than the last entry's. A hit page that was in the list keeps its
sent flag, and any other page gets the sent flag while a stream runs.

A list request starts a stream in the next cycle and clears every sent flag.
Each following cycle sends the best unsent entry and marks it. When no entry
is left, a beat with ``list_last`` high ends the stream.

Every list entry has its own clock gate, enabled only when the entry takes
the value from below, from above or from the offer, so the entry needs no
hold path. The sent flags change with every pick and share one gate, open
during an update, a stream or a reset. Each place of the result buffer is
gated on its write.
