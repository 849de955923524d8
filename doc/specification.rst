=============================
Catfish-IXM Specification
=============================

1. Design
=========

Catfish-IXM is the secondary-index maintenance engine of the storage offload
chip. It sits in one compaction lane, behind the compaction merge unit, and the
chip holds four instances, one in each lane. Every row that the merge unit
sends passes through unchanged. Up to two configured columns of each row are
turned into index entries, sorted into runs of 4F² entries (F is the
merge-tree fan-in, built at 10, so 400 entries), and sent on the index output
with a blocked Bloom filter and a descriptor for each run. A run leaves only
after the write path's sequence watermark covers every row that it references.
The sustained rate is two entries every five cycles.

The block is implemented flat in ASAP7 at 1.0 GHz, with about 61,000 standard
cells and 14 SRAM macros. The level, its top module and its sign-off
configuration are all named ``catfish_ixm``.

The main figures are listed below. Figures that rest on the kit's abstract
SRAM model are marked as estimates, and figures that no run has produced yet
are the plan's estimates.

============================  =========================================
Parameter                     Value
============================  =========================================
Core clock ``clk``            1.0 GHz
Register clock ``hclk``       500 MHz, asynchronous to ``clk``
Row input and primary output  256-bit valid/ready beats
Index output                  128-bit valid/ready beats
Index entry                   128 bits, two indexes per row at most
Merge-tree fan-in F           8 to 16, built at 10
Run length                    4F² entries (400 at F = 10)
Sustained rate                2 entries every 5 cycles
Filter                        blocked Bloom filter, 3 bits per entry
Register interface            AHB-Lite, 32 bits
Macros                        12 × 256x128 single-port, 2 × 128x64 1R1W
Cells                         60,934 at F = 10 after synthesis, macros included,
                              and 847 spare cells (section 10.7)
Outline                       about 463 × 116 µm (plan estimate)
Compact outline               die 323.784 × 118.260 µm, release 1.2
                              (section 10.6)
============================  =========================================

2. Units and pipeline
=====================

Data flows from the west edge to the east edge. Each unit is one module in one
file, and the units are listed below in data-flow order with their latency in
cycles of their clock.

+--------------------+-------------------+----------------------------------------------------+------------------+
| Unit               | Module            | Function                                           | Latency          |
+====================+===================+====================================================+==================+
| Row input          | ixm_row_input     | Skid buffer on row_*. Separates rows from          | 1                |
|                    |                   | old-version beats, pairs them and takes a beat     |                  |
|                    |                   | only when both the pass-through and the index path |                  |
|                    |                   | have room.                                         |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Pass-through       | ixm_pass_through  | 256-bit valid/ready pipeline with a register stage | 3                |
|                    |                   | at the west edge, the center and the east edge.    |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Key extractor      | ixm_key_extract   | Two column slots, byte select and order-preserving | 2                |
|                    |                   | encoding into 64-bit keys.                         |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Entry builder      | ixm_entry_build   | One entry per enabled slot, delete markers, run    | 1                |
|                    |                   | closing, stored sequence form, entry FIFO.         |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Sorting network    | ixm_sort4         | Sorts each group of four entries in three          | 3                |
|                    |                   | compare-exchange stages.                           |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Run buffer         | ixm_run_buffer    | 12 bank wrappers in three regions, region          | 1                |
|                    |                   | allocation, fill and write-back ports, group       |                  |
|                    |                   | arbiters, read return.                             |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Merge tree         | ixm_merge_tree,   | F leaves of 4 slots and F - 1 nodes, each a        | ceil(log2 F) + 1 |
|                    | ixm_merge_leaf,   | one-cycle compare-and-select into a 2-entry FIFO.  |                  |
|                    | ixm_merge_node    |                                                    |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Filter builder     | ixm_filter_build  | Hashes each merged entry to one block and three    | 2                |
|                    |                   | bits, builds in one filter macro while the other   |                  |
|                    |                   | drains.                                            |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Release gate       | ixm_release       | Starts pass 2 of the oldest merged run once the    | 1                |
|                    |                   | watermark covers it, builds the descriptor.        |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Index output       | ixm_index_out     | Restores the output sequence and sends entries,    | 1                |
|                    |                   | filter beats and descriptor on idx_*.              |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Register interface | ixm_ahb_regs      | AHB-Lite slave on hclk, configuration and status   | 1                |
|                    |                   | registers.                                         |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+
| Domain crossing    | ixm_cdc_handshake | Request and acknowledge transfer of the            | 4 to 6           |
|                    |                   | configuration and status words.                    |                  |
+--------------------+-------------------+----------------------------------------------------+------------------+

The top module is ``catfish_ixm``. Kit cells appear only inside the wrappers
below.

====================  =================================================================================
Wrapper               Contains
====================  =================================================================================
``ixm_sram_256x128``  one ``fakeram_256x128`` behind an ``ixm_clock_gate`` enabled by its access
``ixm_sram_128x64``   one ``fakeregfile_128x64``, each clock pin behind an ``ixm_clock_gate`` enabled by its access
``ixm_clock_gate``    ``ICGx1_ASAP7_75t_L``, forced open by the domain's reset, test enable ``scan_en``
``ixm_sync``          two flops, parameter ``WIDTH``
``ixm_reset_sync``    ``STAGES`` flops (asynchronous assert, synchronous release), with ``LATE`` one more flop that delays the assertion, and a ``test_mode`` bypass
                      of ``AO22x1_ASAP7_75t_L`` and ``INVx1_ASAP7_75t_L``
====================  =================================================================================

Every register group of 16 bits or more that loads under an enable is clocked
through ``ixm_clock_gate`` (leaf slots, node FIFO words, pass-through stages,
channel registers and configuration copies among them), and so is every macro
clock pin (section 11.1). The layout resizes the gates to their loads.

The internal interfaces that join separately written units are fixed as
follows. Every ``clk`` unit also takes ``clk``, ``rst`` (the synchronized
reset, active high and synchronous) and ``test_en`` (``scan_en``, for its clock
gates).

+----------------------------+---------+------------------------------+--------------------------------------------+
| Signal                     | Width   | Direction                    | Meaning                                    |
+============================+=========+==============================+============================================+
| fill_valid, fill_ready     | 1       | ixm_sort4 to ixm_run_buffer  | Handshake of one sorted group.             |
+----------------------------+---------+------------------------------+--------------------------------------------+
| fill_group                 | 512     | ixm_sort4 to ixm_run_buffer  | Entry j in bits 128j+127:128j, stored      |
|                            |         |                              | form, sorted ascending.                    |
+----------------------------+---------+------------------------------+--------------------------------------------+
| fill_count                 | 3       | ixm_sort4 to ixm_run_buffer  | Valid entries in the group, 0 to 4. Zero   |
|                            |         |                              | only with fill_close.                      |
+----------------------------+---------+------------------------------+--------------------------------------------+
| fill_close                 | 1       | ixm_sort4 to ixm_run_buffer  | The run closes after this group.           |
+----------------------------+---------+------------------------------+--------------------------------------------+
| fill_meta                  | 76      | ixm_sort4 to ixm_run_buffer  | {reason[3:0], base[23:0], oldest[23:0],    |
|                            |         |                              | newest[23:0]}, valid with fill_close.      |
|                            |         |                              | Reason bit 3 is zero.                      |
+----------------------------+---------+------------------------------+--------------------------------------------+
| merged_valid               | 1       | ixm_run_buffer to            | The oldest unsent run has finished pass 1. |
|                            |         | ixm_release                  |                                            |
+----------------------------+---------+------------------------------+--------------------------------------------+
| merged_count, merged_meta  | 11, 76  | ixm_run_buffer to            | Entry count and meta of that run.          |
|                            |         | ixm_release                  |                                            |
+----------------------------+---------+------------------------------+--------------------------------------------+
| pass2_start                | 1       | ixm_release to               | One-cycle pulse while merged_valid, starts |
|                            |         | ixm_run_buffer               | pass 2.                                    |
+----------------------------+---------+------------------------------+--------------------------------------------+
| out_valid, out_ready       | 1       | ixm_run_buffer to            | Pass-2 stream from the root of the tree.   |
|                            |         | ixm_filter_build and         |                                            |
|                            |         | ixm_index_out                |                                            |
+----------------------------+---------+------------------------------+--------------------------------------------+
| out_entry                  | 128     | same                         | Entry in stored form.                      |
+----------------------------+---------+------------------------------+--------------------------------------------+
| out_last                   | 1       | same                         | The run's last entry.                      |
+----------------------------+---------+------------------------------+--------------------------------------------+

3. Row beats and column slots
=============================

3.1 Row beats
-------------

Byte i of a beat is ``row_data[8i+7:8i]`` (i from 0 to 31). Bytes 0 to 7 hold
the header (sequence in bits 23:0, row locator in bits 55:24, and the flags
below), and bytes 8 to 31 hold columns. The bit table is in the interface
description, section 3.

* A beat with bit 57 (``IS_OLD``) clear is a row. It passes through unchanged
  on ``pri_*``, all 256 bits, in arrival order.
* A beat with ``IS_OLD`` set is an old-version beat. It is consumed and never
  passed through. Only its locator and its columns are used, and its sequence
  and bit 56 are ignored.
* A row with bit 56 (``OLD_FOLLOWS``) set announces that the old version of the
  row follows in the next beat.

An old-version beat pairs with the directly preceding accepted beat if that
beat was a row with ``OLD_FOLLOWS`` set that has not paired yet. Any other
old-version beat is unpaired. It is dropped and counts one error. A flagged row
whose next accepted beat is another row is indexed as a plain insert, without
delete markers, and also counts one error. Both errors go to the ``ERRORS``
register. The first beat after a ``clk`` reset has no predecessor, so an
old-version beat there is unpaired.

The entries of a row are emitted once its pairing is settled, which is at its
old-version beat or at the next row. A run close for a configuration word, a
FLUSH or the idle threshold takes effect at the next row boundary, and for a
flagged row that waits for its old-version beat that boundary lies after the
beat, or before the next row if a row comes instead. The idle counter does not
run while a flagged row waits (section 5.8).

3.2 Column slots
----------------

The two slots, ``SLOT0`` and ``SLOT1``, each hold an enable, a 7-bit index ID,
a byte offset from 0 to 31, a length code and a type. The length is L = 1, 2, 4
or 8 bytes for codes 0 to 3. The register layout and the rules under which a
slot write is refused are in the interface description, section 5. A slot may
read header bytes (offsets 0 to 7). Both beats of a row, and every row of a
run, are extracted under one configuration (section 5.8).

3.3 Key encoding
----------------

Each slot encodes its column into a 64-bit key so that an unsigned compare of
two keys gives the column order. For the numeric types the column value v is
little-endian, with the byte at the offset as the least significant byte. For
the byte string the byte at the offset is the most significant. The encoded
value is left-aligned in the key, and the bits below it are zero. The
encodings are as follows.

+------+---------------------------+------------+------------------------------------------------------------+
| Code | Type                      | Legal L    | Key                                                        |
+======+===========================+============+============================================================+
| 0    | unsigned                  | 1, 2, 4, 8 | v << (64 - 8L)                                             |
+------+---------------------------+------------+------------------------------------------------------------+
| 1    | signed (two's complement) | 1, 2, 4, 8 | (v ^ (1 << (8L - 1))) << (64 - 8L)                         |
+------+---------------------------+------------+------------------------------------------------------------+
| 2    | IEEE-754 binary32         | 4          | u << 32, with u = ~v if v[31] is set, else v ^ 0x8000_0000 |
|      |                           |            | (32 bits)                                                  |
+------+---------------------------+------------+------------------------------------------------------------+
| 3    | IEEE-754 binary64         | 8          | u, with u = ~v if v[63] is set, else v ^                   |
|      |                           |            | 0x8000_0000_0000_0000                                      |
+------+---------------------------+------------+------------------------------------------------------------+
| 4    | byte string               | 1, 2, 4, 8 | key[63:56] = byte[offset], key[55:48] = byte[offset + 1],  |
|      |                           |            | and so on for L bytes                                      |
+------+---------------------------+------------+------------------------------------------------------------+

Four worked examples follow.

* Unsigned, offset 8, L = 4, bytes 8 to 11 = 10 32 54 76 (hex): v = 0x7654_3210
  and the key is 0x7654_3210_0000_0000.
* Signed, L = 2: the value -2 (bytes FE FF) gives 0x7FFE_0000_0000_0000 and the
  value +1 (bytes 01 00) gives 0x8001_0000_0000_0000, so -2 sorts first.
* Binary32: -1.5 (0xBFC0_0000) has its sign set, so u = 0x403F_FFFF and the key
  is 0x403F_FFFF_0000_0000. +1.5 (0x3FC0_0000) gives 0xBFC0_0000_0000_0000.
* Byte string, L = 4, bytes "c", "a", "t", 0x00: the key is
  0x6361_7400_0000_0000.

4. Entries and sort order
=========================

4.1 Entries of a row
--------------------

An entry is {index ID, key, locator, sequence, delete}, 128 bits from bit 127
down (the interface description, section 4, has the bit table). Once the
pairing of a row is settled, its entries are emitted in this order:

1. slot 0, if enabled: {ID0, key0 of the row, locator of the row, sequence of
   the row, 0},
2. slot 1, if enabled: the same for slot 1,
3. slot 0, if enabled, paired and key0 of the old-version beat differs from
   key0 of the row: a delete marker {ID0, key0 of the old beat, locator of the
   old beat, sequence of the row, 1},
4. slot 1, likewise.

A delete marker therefore names the superseded index entry by its old key and
old locator, and carries the sequence of the row that replaced it, so that the
watermark release covers it with that row. No marker is made where the indexed
value did not change.

4.2 Sort order
--------------

A run is sorted by index ID, key and locator ascending, and then by sequence
with the newer entry first. The delete bit is not part of the order.

Sequences are compared as serial numbers relative to the run's base, which is
the sequence of the run's first entry in arrival order. For an entry, rel(seq)
= (seq - base) mod 2^24, read as a signed 24-bit number, and the newer entry
has the larger rel. The write path guarantees that the sequences of one run lie
within 2^23 of the base, and outside that range the order is undefined.

Entries equal in index ID, key, locator and sequence can only come from two
rows with the same locator and sequence, which the merge unit does not send.
Their relative order is free.

4.3 Stored form
---------------

Inside the engine (sorting network, run buffer and merge tree) the sequence
field holds

    sseq = ~(((seq - base) mod 2^24) ^ 0x80_0000),

so that an unsigned compare of entry bits 127:1 gives the sort order of section
4.2. The entry builder writes this form, and the index output restores

    seq = (base + ((~sseq) ^ 0x80_0000)) mod 2^24.

For example, with base 0xFF_FFF0, the sequences 0xFF_FFF0, 0xFF_FFF8 and
0x00_0004 (rel 0, 8 and 20) are stored as 0x7F_FFFF, 0x7F_FFF7 and 0x7F_FFEB.
Two entries that differ only in these sequences therefore leave in the order
0x00_0004, 0xFF_FFF8, 0xFF_FFF0, newest first across the wrap.

5. Run buffer, regions and passes
=================================

5.1 Regions and addressing
--------------------------

The twelve ``fakeram_256x128`` macros form regions A, B and C of four banks
each, and macro index = region × 4 + bank (A = 0). Entry address a (0 to 4F² -
1) of a region lies in bank a[1:0], row a[9:2]. Banks 0 and 1 stand in the west
macro group and banks 2 and 3 in the east group, so a stream read at
consecutive addresses alternates between the groups in pairs.

5.2 Filling
-----------

Entries enter ``ixm_sort4`` in the order of section 4.1. Each group of four
consecutive entries of a run is sorted and written to the run's region in one
cycle: group g goes to addresses 4g to 4g + 3, entry j of the sorted group to
address 4g + j (bank j, row g). The last group of a run may hold 1 to 3
entries, and its empty places sort last and lie at addresses at or above the
entry count n, which are never read. The fill path to the far east bank has two
register stages.

5.3 Region states and allocation
--------------------------------

A region is in one of the states below.

==================  ====================================================
State               Held by
==================  ====================================================
free                nothing
filling             the run being filled
full                a closed run that waits for pass 1
pass-1 source       a run in pass 1, its filled region
pass-1 destination  a run in pass 1, its second region
merged              a run that has finished pass 1 and waits for release
pass-2 source       a run in pass 2
==================  ====================================================

When pass 1 ends, its source region becomes free and its destination becomes
the run's merged region. When pass 2 ends, that region becomes free. The fill
asks for a region as soon as its previous run closes, and after a ``clk``
reset. Free regions are handed out by these rules, in this order:

1. The fill takes a free region when it has none, unless that region is the
   last free one and the other two regions both hold full runs.
2. When the tree is free and no pass 2 starts in that cycle, pass 1 of the
   oldest full run takes as its destination a free region that the fill does
   not take in that cycle.

When the tree is free it starts pass 2 of the oldest unsent run if that run is
merged and released (section 7), and otherwise pass 1 under rule 2. Runs leave
in the order in which they filled. Pass 1 of a later run may go ahead of pass 2
of an earlier run that waits for the watermark, when a region is free for it.

Rule 1 keeps the input moving while an older merged run waits for the
watermark, and this is what lets three regions absorb the lag derived in
section 8.2. If pass 1 were served first, the input would stop for up to one
pass at every run once the lag passed one fill time less one pass, about half
that limit. The exception in rule 1 prevents three unmerged (filling or full)
runs, which would leave pass 1 without a destination and hang the block. An
assertion in ``ixm_run_buffer`` checks in every simulation that unmerged runs
never hold all three regions.

5.4 Pass 1
----------

Pass 1 merges the run's groups of four into F segments of 4F entries. Leaf i (0
to F - 1) streams k = 0 to 4F - 1, with s = k / 4 and j = k mod 4, from address
4(sF + i) + j with segment tag s, while the address is below n. Segment s is
thus made of groups sF to sF + F - 1. The tree output, sorted by tag and then
by entry, is written to the destination region at addresses 0 to n - 1. After
pass 1, addresses 4Fs to 4Fs + 4F - 1 hold segment s in order. Segments follow
each other without draining the tree, because the tag is compared above the
entry.

5.5 Pass 2
----------

Pass 2 merges the F segments of the destination region. Leaf i streams
addresses 4Fi + k, k = 0 to 4F - 1, while below n, with tag 0. The output goes
to the filter builder and the index output, and the run's filter beats and
descriptor follow it (section 7).

5.6 Merge nodes
---------------

The tree has F leaves and F - 1 two-input nodes in ceil(log2 F) levels. When F
is not a power of two, some leaves enter one level higher. At every node the
compare key is {end, tag, entry[127:1]}. The end bit is 1 only for the end
marker that follows the last entry of a stream, so the end marker loses to
every entry, and the end marker at the root marks the end of the pass. Two end
markers that meet at a node are joined, and neither is popped. On equal keys
the lower-numbered input wins. Each node compares and selects in one cycle
into a 2-entry FIFO. The leaf gives every end marker a zero payload (section
5.9).

5.7 Leaf refill
---------------

A leaf holds 4 slots. At the start of a pass it requests its first four
entries (fewer for a shorter stream), and afterwards it requests the next entry
of its stream in the cycle that its parent takes one. A request reserves a
slot, and the returning word is written to that slot, so words may return out
of order. The head is offered to the parent only when it is filled, and in
each pass only after all of the leaf's first requests have landed. A leaf
drained before then could not be refilled in time, because every leaf loads at
once. The wait delays the first entry of a pass by 8 cycles at F = 16 (the
merge-engine unit testbench at seed 1, against the same leaf without it).

A request goes to the group of its bank (west for banks 0 and 1, east for 2
and 3), and each group returns one 128-bit word per cycle. A leaf offers each
group only its oldest pending request to that group, so the group serves the
leaf's requests in the order in which they were made. The request carries a
rank, the number of slots ahead of it in stream order that are filled or
granted (0 to 3). Each group arbiter grants the request of lowest rank, with
ties going to the lowest leaf number, so the leaf whose next need is nearest is
served first.

A refill without contention takes 4 cycles: the request register, the bank
address register in the macro channel, the SRAM read (with the SRAM clock
early, section 11) and the leaf write. With four slots a leaf can therefore
stream one entry every cycle, which ascending keys demand, because the tree
then drains one leaf at a time. At the start of a pass up to F/2 leaves may
lose an entry in one cycle and requests queue, but the arbitration by rank
still meets the refill rule below.

The refill rule is: a leaf that loses an entry at compare cycle t while its
stream has further entries has a filled head again by cycle t + 5. An
assertion in ``ixm_merge_leaf`` checks it in every simulation. The testbench
checker ``ixm_refill_check`` checks the arbitration above. It rebuilds each
leaf's slot states over a pass from the leaves' clock gates and checks every
group grant against the oldest-request, lowest-rank and lowest-leaf order. It
binds to every clock-gate cell, keeps the four slot gates and the head gate of
each leaf by their paths, ignores every other gate and fails unless it finds
all 5F.

5.8 Run closing
---------------

A run closes for the reasons below. Each reason sets one flag in the
descriptor (section 7).

+-----------+----------------------------------------------------------+--------------------------------------+
| Flag bit  | Reason                                                   | Where the run closes                 |
+===========+==========================================================+======================================+
| 0         | The run holds RUN_ENTRIES = 4F² entries.                 | At once. The next entry starts a new |
|           |                                                          | run, even within one row.            |
+-----------+----------------------------------------------------------+--------------------------------------+
| 1         | A configuration word arrives from the register           | At the next row boundary (section    |
|           | interface. Every accepted write of SLOT0, SLOT1 or IDLE, | 3.1).                                |
|           | and every FLUSH, sends one, and writes close together    |                                      |
|           | may arrive as one word.                                  |                                      |
+-----------+----------------------------------------------------------+--------------------------------------+
| 2         | The row input has been idle (row_valid low and no        | At the next row boundary. A row that |
|           | flagged row waiting) for IDLE cycles in a row, with IDLE | follows exactly IDLE idle cycles may |
|           | not zero. A flagged row waits from when it leaves the    | join the closing run.                |
|           | skid buffer until the beat that settles it has left it   |                                      |
|           | too.                                                     |                                      |
+-----------+----------------------------------------------------------+--------------------------------------+

A run with no entries is never made, so a close of an empty run does nothing. A
full run therefore carries flag bit 0 alone. It closes at its last entry, and a
configuration word or idle close that reaches the same row boundary finds an
empty run and does nothing. The slots of a new configuration apply from the row
boundary at which it is taken, and its IDLE threshold from its arrival, so each
run, and both beats of each row, are extracted under one pair of slots. A
partial run merges with short or empty streams, and its descriptor gives its
entry count.

A close takes effect at the row input at the row boundary, once every beat
that the port took before the latest request has left the skid buffer and the
entry path has room. Without backpressure that takes at most two cycles. A
request that arrives while a close waits joins it, so the run closes once and
its descriptor carries the flag of each request. A configuration word or FLUSH
and an idle close therefore set flag bits 1 and 2 together when they arrive in
one cycle, or when one arrives while the other waits. A request that arrives
after the close has taken effect finds an empty run and does nothing, so when
the requests arrive apart in time the run carries the flag of the earlier one
alone. Software reads the flags as a set of causes.

A close waits longest while the pass-through or the entry path holds the row
input back. With ``pri_ready`` low the pass-through holds six rows, two in each
stage, and the skid buffer two more beats. A SLOT write that arrives then waits
behind those two beats, an idle close that follows joins it, and the run
closes with flag bits 1 and 2 once ``pri_ready`` rises. The two beats belong
to the closing run and are extracted under the old configuration.

5.9 Leaf head and end markers
-----------------------------

Each leaf offers its parent one word, ``head_word`` = {end, tag, entry}, 133
bits at F = 10, from a register of its own, so that every node compares flop
outputs. While the head slot is filled the word holds that slot's entry and
segment tag with the end bit at 0. Once the head slot is empty the leaf's
stream has ended, and the word is the end marker: the end bit at 1, the tag
that the slot holds, and a payload of zero. The tags are reset and counted
as the stream is read, so only the payload needs a rule of its own.

The head register loads from a target slot, which is slot 0 at a restart
(``rst`` or ``start``), the slot after the head while the head is filled, and
the head slot otherwise. Its entry bits take one of two legs:

- the read return (``write_data``), when the word of the target slot arrives
  in that cycle and the leaf does not restart,
- the target slot's data register otherwise, ANDed with zero when the target
  slot is empty or the leaf restarts.

The registers of the head and their values are listed below. A restart never
takes the read return, so one reset edge is enough, although the read
return's select (``write_enable`` of the target slot) is itself unknown before
the reset.

+----------------------------------------+-------------------+--------------------------------------------+
| Register                               | Reset             | Defined value                              |
+========================================+===================+============================================+
| ``slot_state``, ``slot_tag``, ``head`` | ``rst``           | From the first reset edge. Reloaded at     |
|                                        |                   | every pass start.                          |
+----------------------------------------+-------------------+--------------------------------------------+
| ``head_ended``, ``head_filled``,       | ``rst``,          | From the first reset edge and from every   |
| ``head_valid``                         | ``start``         | pass start.                                |
+----------------------------------------+-------------------+--------------------------------------------+
| ``head_tag``, ``head_data``            | none, behind the  | Zero from the first reset edge and from    |
|                                        | head gate, which  | every pass start. An entry from each write |
|                                        | reset forces open | of the head slot, and the end marker's     |
|                                        |                   | zero payload from every pop onto an empty  |
|                                        |                   | slot.                                      |
+----------------------------------------+-------------------+--------------------------------------------+
| ``g_slot[s].data``                     | none, behind the  | The slot's word once it has been written   |
|                                        | slot gate, which  | in the pass. In reset it loads the read    |
|                                        | reset forces open | return, which can be unknown, and it is    |
|                                        |                   | never offered while its slot is empty.     |
+----------------------------------------+-------------------+--------------------------------------------+

Two end markers that meet at a node therefore compare on known bits (equal
in pass 2, where every tag is 0), and the node's select gives a known end
bit. Before release 1.4 an empty slot offered the stale data of its register
as the payload. That data came from macro read ports never read since
power-up, so the compare rested on unknown bits, and in four states the
AND-OR select gave an unknown end bit and then unknown pops and valids (run
15). With a reset of one cycle even the head register took an unknown value,
through the read return's select (run 22). Every outcome was the same in
hardware, and the merge nodes are now run in four states like the rest of
the block.

In functional operation every head that a leaf offers is known from the
first reset edge on. A filled head holds a word that the run itself wrote,
because a leaf reads only addresses below the entry count (section 5.2), and
an ended head carries the zero payload. The unknowns that remain reach no pop, valid or request. The
data registers of empty slots are masked. After a pop onto a slot whose word
has not yet arrived, the head register holds that slot's stale data while
``head_valid`` is 0. A node's head and tail words are unknown until their
first load, while ``head_valid`` and ``tail_valid`` are 0. A node pops only
on ``push``, which needs both of its inputs valid, and the run buffer takes a
root word only with ``root_valid`` at 1 and the end bit at 0.

After a scan load the head register holds the loaded word until its next
load, so in capture an end marker can carry any payload. That payload changes
no pop, valid or ``done`` of a node, and reaches only the payload of the
joined marker that the node passes up, which the run buffer never takes. The
end bit is the top bit of the compare and two end markers are never popped,
so this follows from one cycle of the node's logic and holds from any state.
``make check-node`` proves it from a reset (run 15). Capture has an unknown
of its own, because the macros are black boxes to the test patterns. A
capture edge at which the loaded ``return_valid``, ``return_leaf`` and
``return_bank`` select a slot writes the macro's read data into it, and into
the head register when that slot is the target, which can leave a filled and
valid head with an unknown entry. From the next capture edge the compares,
pops and valids of the nodes above that leaf can be unknown. A pattern with
more than one capture edge must therefore treat the merge tree's state as
unknown after a capture edge that takes a read return.

The change adds no register and gives none a reset. Synthesis with the
settings of release 1.3 gives the figures below. Cell area is synthesis' own
figure, macros included, and its difference lies within the noise of
synthesis.

==================================  ======================  ===========  ======
Figure                              Release 1.3 (5c19f2d)   Release 1.4  Change
==================================  ======================  ===========  ======
Cells, macros included              60,764                  60,934       +170
Flops                               19,761                  19,761       0
Cell area (µm²)                     26,797.2                26,783.1     -14.1
==================================  ======================  ===========  ======

Neither binding path of section 12 lengthens. The compare-and-select is in
the node, which is unchanged and still starts at the leaf's head register.
The refill path from the farthest bank runs from the macro read port through
the read return (``return_data``) to the head register's data leg, which is
also unchanged. The mask reads only registers (``slot_state``, ``head``,
``head_filled``) and ``rst`` and ``start``, and it sits on the slot leg. The
restart term sits on the select, whose inputs (``write_enable``, from the run
buffer's ``return_valid`` register and the leaf's decode) settle long before
the macro data. The timing of the head register's input at layout is given
in the run record of release 1.4's closure.

On the RTL of release 1.4 every one of the twelve bench runs passes in four
states, with no part of the design in two states, where release 1.3's RTL
fails test=short_runs, test=close and test=config, as in run 15. The capture
run of the synthesized netlist in four states with a reset of one cycle
(``make review-capture``) passes with every port known in every cycle, where
before ``idx_valid`` was unknown in 8,155 of its 9,971 cycles. Every port beat
of the twelve runs is the same as on release 1.3's RTL (``make
check-port-beats``). The macro gate checks on the RTL and the netlist, in
functional and test mode, the four-state reset check, ``check-node`` and the
review tests of the port copies and of the held descriptor pass as well.

6. Filter
=========

6.1 Size
--------

The filter has B blocks of 64 bits, where B is the power of two at or above
F²/2, so that at least 8 bits serve each entry. The table below gives B for
each legal F.

==  ===============  ===  =====================  ============
F   Entries per run  B    Filter bits per entry  Filter beats
==  ===============  ===  =====================  ============
8   256              32   8.0                    16
9   324              64   12.6                   32
10  400              64   10.2                   32
11  484              64   8.5                    32
12  576              128  14.2                   64
13  676              128  12.1                   64
14  784              128  10.4                   64
15  900              128  9.1                    64
16  1,024            128  8.0                    64
==  ===============  ===  =====================  ============

6.2 Hash
--------

For each entry, x = {index ID, key} (71 bits, index ID in bits 70:64). Hash
bit j, for j = 0 to 21, is the parity of x & HASH_MASK[j]. The block is h[6:0]
mod B (the low log2 B bits of h), and the three bit positions are

* p0 = (h[11:7] × 21) >> 5, in 0 to 20,
* p1 = 21 + ((h[16:12] × 21) >> 5), in 21 to 41,
* p2 = 42 + ((h[21:17] × 22) >> 5), in 42 to 63.

Every entry, insert or delete marker, sets bits p0, p1 and p2 of its block, so
it always sets three distinct bits. Bit p of a block is bit p of its 64-bit
word. The masks are constants of ``ixm_pkg`` and are listed below. Their 22
rows are linearly independent.

==  ======================  ===============
j   HASH_MASK[j]            Hash bit use
==  ======================  ===============
0   71'h7237dce417c8ebb485  block, bit 0
1   71'h38bdda46a5fb929b6c  block, bit 1
2   71'h233c535c77289fe611  block, bit 2
3   71'h541f86ff1ad34a4161  block, bit 3
4   71'h08f2ca0ef16ea86d5d  block, bit 4
5   71'h344bc2697dbe8f3bb4  block, bit 5
6   71'h6a7c1a6546918cabbc  block, bit 6
7   71'h2fa39184b01fc12065  p0 field, bit 0
8   71'h1481dc0b6b944e15e0  p0 field, bit 1
9   71'h64dc2c1b0622590b17  p0 field, bit 2
10  71'h2c51dffd33b5560966  p0 field, bit 3
11  71'h7f5a0139154fa1315e  p0 field, bit 4
12  71'h7b69fe5505a9c78eba  p1 field, bit 0
13  71'h195146f32c15218bbd  p1 field, bit 1
14  71'h260735b018aaff13e5  p1 field, bit 2
15  71'h5c24dc89af825c2155  p1 field, bit 3
16  71'h3a429e4a6f7c9e7b9a  p1 field, bit 4
17  71'h6da101bb563a5c53ee  p2 field, bit 0
18  71'h358d802677e3693f53  p2 field, bit 1
19  71'h5d68c2af4db9cfda94  p2 field, bit 2
20  71'h1f6b5ffc893c2c68e2  p2 field, bit 3
21  71'h79703674a4348ce00c  p2 field, bit 4
==  ======================  ===============

For example, index ID 5 with key 0x7654_3210_0000_0000 hashes to h =
0x0B_1719, so the entry sets bits 9, 32 and 45 of block 25.

6.3 Build, drain and clear
--------------------------

The filter is built in one ``fakeregfile_128x64`` while the other drains, and
run number r builds in macro r mod 2. Each entry of pass 2 sets its three bits
by one masked write of ones, so building needs no read. After the run's last
entry the macro drains as B/2 beats, beat k holding block 2k + 1 in bits 127:64
and block 2k in bits 63:0. Each block is read and written back to zero at the
same edge, and the read returns the word from before the write.

After every ``clk`` reset both macros are written with zeros, all 128 rows in
parallel, which takes 128 cycles, because masked writes only set bits and the
contents are unknown at power-up or after a reset that cut a build or a drain
short. No pass 2 starts before this clear ends, and ``STATUS`` shows when it
has.

7. Release, descriptor and output order
=======================================

A run is covered when (wm_seq - newest) mod 2^24 < 2^23, where newest is the
newest sequence among its entries in serial order (section 4.2). For example,
with newest = 0x00_0004, the watermark values 0x00_0004 and 0x80_0003 cover
the run, and 0x00_0003 and 0x80_0004 do not. ``wm_seq`` is registered at the
port and may move by any amount in any cycle.

Pass 2 of the oldest unsent run starts in the first cycle in which all of the
following hold: the run is merged, it is covered, the filter clear after reset
is done, the previous run's descriptor has left on ``idx_*`` and the tree is
free. A started pass is never held back by a later watermark value. A watermark
that lags only delays runs, and nothing is reordered or dropped. When all three
regions hold runs, the fill stops and then ``row_ready`` falls. Every row of
the runs that hold regions has then entered the pass-through and leaves on
``pri_*`` as ``pri_ready`` allows, so the write path can always advance the
watermark. The last two beats taken wait in the skid buffer until a region
frees. ``row_ready`` falls only when the row input, the pass-through or the
entry path has no room, and the entry path backs up only when the fill has no
region.

Each run leaves on ``idx_*`` as its n entries in sort order and output form
(``idx_kind`` 0), then B/2 filter beats (``idx_kind`` 1), then one descriptor
(``idx_kind`` 2, ``idx_last`` 1). Runs leave in fill order and never
interleave. The descriptor holds the run number (0 for the first run after a
``clk`` reset, counting up and wrapping), the entry count n, B, the oldest and
newest sequence of the run in serial order, F and the close flags of section
5.8. The bit table is in the interface description, section 4.

8. Rate budget and watermark lag
================================

8.1 Rate
--------

At two entries every five cycles a run of 4F² entries fills in 10F² cycles,
and both passes must fit in that time. A pass first loads every leaf, 4F words
at two a cycle, and no leaf offers its head before its first words have landed
(section 5.7). The first entry then leaves the root 23, 33 and 44 cycles after
the pass starts at F = 8, 12 and 16, and the others follow at one a cycle with
a few bubbles. A pass of a full run takes 24 to 54 cycles more than its 4F²
entries.

The pass lengths P1 and P2 below are the longest pass 1 and pass 2 of a full
run in the merge-engine unit testbench at seed 1, built at each F, with the
pass-2 output taken in every cycle. The budget at the planned F = 16 and at the
built F = 10 is given below.

+-----------------------------------------------+---------+---------+----------------------------------+
| Item                                          | F = 16  | F = 10  | Rule                             |
+===============================================+=========+=========+==================================+
| Run length (entries)                          | 1,024   | 400     | 4F²                              |
+-----------------------------------------------+---------+---------+----------------------------------+
| Fill at the rated input (cycles)              | 2,560   | 1,000   | 10F²                             |
+-----------------------------------------------+---------+---------+----------------------------------+
| Pass 1, P1 (cycles)                           | 1,071   | 429     | measured                         |
+-----------------------------------------------+---------+---------+----------------------------------+
| Pass 2, P2 (cycles)                           | 1,072   | 429     | measured                         |
+-----------------------------------------------+---------+---------+----------------------------------+
| Merge total, 2P                               | 2,143   | 858     | P1 + P2                          |
+-----------------------------------------------+---------+---------+----------------------------------+
| Margin                                        | 16.3%   | 14.2%   | 1 - 2P / 10F²                    |
+-----------------------------------------------+---------+---------+----------------------------------+
| Index output beats per run                    | 1,089   | 433     | 4F² + B/2 + 1                    |
+-----------------------------------------------+---------+---------+----------------------------------+
| Watermark lag limit (cycles)                  | 2,977   | 1,142   | 20F² - 2P                        |
+-----------------------------------------------+---------+---------+----------------------------------+

At F = 10 a run leaves as 400 entry beats, 32 filter beats (B = 64) and one
descriptor. The filter drain of a run (B reads, B/2 beats) and its descriptor
overlap pass 1 of the next run, which does not use the index output. The same
measurement gives the figures for every legal F, listed below. The margin is smallest at F
= 8 (12.5%).

==  =====  =====  =====  ========  ======  =========
F   Fill   P1     P2     Merge 2P  Margin  Lag limit
==  =====  =====  =====  ========  ======  =========
8   640    280    280    560       12.5%   720
9   810    350    351    701       13.5%   919
10  1,000  429    429    858       14.2%   1,142
11  1,210  532    517    1,049     13.3%   1,371
12  1,440  622    612    1,234     14.3%   1,646
13  1,690  714    715    1,429     15.4%   1,951
14  1,960  838    826    1,664     15.1%   2,256
15  2,250  954    945    1,899     15.6%   2,601
16  2,560  1,071  1,072  2,143     16.3%   2,977
==  =====  =====  =====  ========  ======  =========

8.2 Watermark lag
-----------------

The lag L is the time from the acceptance of a row on ``row_*`` to the first
cycle in which ``wm_seq`` covers its sequence. At the rated input a run holds
one region while it fills (10F² cycles), two during pass 1 (P1), one while it
waits for coverage after pass 1 (W) and one during pass 2 (P2). A run closes
every 10F² cycles and there are three regions, so in steady state

    10F² + 2P1 + W + P2 ≤ 3 × 10F², that is W ≤ 20F² - 2P1 - P2.

The newest row of a run is accepted no later than the run closes, and pass 1
takes the first P1 cycles after the close, so the largest lag is L = P1 + W =
20F² - 2P, twice the fill time less the merge total. The allocation order of
section 5.3 reaches this bound. The few cycles of the front-end pipeline only
add slack and are left out.

The rate runs of the merge-engine unit testbench at seed 1 check the bound.
There the fill is offered a group of four entries 10 cycles after it took the
previous one, so a stall is never made up, and the watermark covers each run L
cycles after the run closes. Entries are counted at the tree output from the
start of pass 2 of the fourth run to that of the last run. Short runs hold 1 to
64 entries each and close by a flush. The results are given below.

==  =========  ==========  ========================  =====================
F   Runs       L (cycles)  Entries per 1,000 cycles  Input stall (cycles)
==  =========  ==========  ========================  =====================
16  16 full    1,400       400.0                     0
16  16 full    2,900       400.0                     0
16  16 full    3,500       375.2                     2,020
12  16 full    1,646       400.0                     0
8   30 full    720         400.0                     0
16  60 short   3,500       26.3                      58,897
16  60 short   20,000      4.8                       339,397
==  =========  ==========  ========================  =====================

Every run left complete and in order. The rate held up to L = 2,986 at F = 16,
1,655 at F = 12 and 727 at F = 8, a few cycles above the bound, because the
first group of the next run arrives 10 cycles after the close.

The block's testbench runs its workload at the lag limit of the built F, 1,142
cycles at F = 10. In the sign-off bench of run 24 the workload gave 466
entries per 1,000 cycles, and the lag run, at three times the limit, gave
308 with every beat still matching the reference model.

The bound is the figure the write path must meet. At the built F = 10 it must
cover every row within 1,142 cycles of the row's acceptance (2,977 at F = 16,
the testbench's second build). A longer lag slows the row input through
``row_ready`` and never reorders or drops anything.

9. Clocks, resets and modes
===========================

9.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other in the functional and
capture modes, as listed below.

========  ======================  ===========================
Clock     Period                  Sinks
========  ======================  ===========================
``clk``   1.0 ns, 10 ns in shift  datapath and all 14 macros
``hclk``  2.0 ns, 10 ns in shift  AHB slave and register file
========  ======================  ===========================

Timing is signed off in the three modes below, named so in every constraint
file and configuration. The requirement that both clocks meet their periods in
both modes is read as the functional and capture modes.

===========  =========  =======  ======  ======
Mode         test_mode  scan_en  clk     hclk
===========  =========  =======  ======  ======
``func``     0          0        1.0 ns  2.0 ns
``capture``  1          0        1.0 ns  2.0 ns
``shift``    1          free     10 ns   10 ns
===========  =========  =======  ======  ======

In ``capture`` the logic works as in ``func``, but ``rst_n`` resets the ``clk``
domain and the port copies directly, without the synchronizer and the
five-edge delay.

9.2 Resets
----------

``rst_n`` resets the ``clk`` domain. It is released synchronously by
``ixm_reset_sync`` (``u_reset_sync``), and every other ``clk`` flop uses the
synchronized reset ``rst`` synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` clears the two synchronizer stages at once, and
a third register (``late_reset``, without a reset) passes the synchronized
reset to ``rst`` one ``clk`` edge later, so that the logic takes its reset at
the second edge after ``rst_n`` falls at the earliest. In ``test_mode`` the
synchronizer is bypassed and ``rst_n`` drives ``rst`` directly. The bypass is
built from kit cells (an AO22 and inverters) rather than left to synthesis,
so that ``test_mode`` = 0 blocks the ``rst_n`` path in the netlist itself. A
synthesized multiplexer may keep a consensus term that reads ``rst_n`` in the
functional mode.

``ahb_resetn`` is the bus's HRESETn, which the fabric already releases on an
``hclk`` edge, so the ``hclk`` domain uses it directly as a synchronous reset.
The domain takes its reset values from the first ``hclk`` edge that samples
``ahb_resetn`` low, and takes a transfer in the first cycle after it rises.

Every ``ixm_clock_gate`` is forced open while its domain's reset is asserted,
so that gated flops see the synchronous reset. Both clocks must run while
either reset is asserted. While a domain is in reset its ports take no
transfer: ``row_ready``, ``pri_valid`` and ``idx_valid`` are low in a ``clk``
reset, and in an ``hclk`` reset ``ahb_readyout`` is high, ``ahb_resp`` is
OKAY and no transfer is taken.

Each of ``row_ready``, ``pri_valid`` and ``idx_valid`` is the AND of a
register and a reset of its own, and both are placed beside the port's pin,
so that no output path crosses the block. The register of ``pri_valid`` and
``idx_valid`` is the valid of the last output stage. ``row_ready`` has a
register of its own, loaded with the next value of
``config_seen & !spare_valid`` and cleared by ``rst``, so it reads the same as
that term in every cycle after the first edge. The reset of each port comes
from a copy of ``ixm_reset_sync`` with five stages and no late register
(``u_reset_sync_row``, ``u_reset_sync_pri`` and ``u_reset_sync_idx``), with the
same ``test_mode`` bypass. The stages of the copies and of ``u_reset_sync``
are the 17 flops of the block that are not scan flops. ``late_reset`` has no
reset of its own and is a scan flop.

The assertion is ordered as follows. ``rst_n`` clears each copy at once,
and a port is seen low by its neighbour at every edge that follows the fall
of ``rst_n`` by its delay from ``rst_n`` plus its budget. The logic takes its
reset at the edge after the one at which ``late_reset`` first holds it, which
follows the fall by one period plus the delay from ``rst_n`` to
``late_reset`` at the least. No port can therefore be seen open at an edge
that resets the logic behind it while each port's delay plus budget stays
within one period plus the shortest delay to ``late_reset``. Sign-off timing
does not time through clear pins. The layout stages time them, so that the
one-period bound on ``rst_n`` reaches each port through its copy less the
port's budget, and the project's own check measures this order on the
routed layout, with 181.7 ps of margin at SS at the least (run 24). At the first edge
after the fall, a row that the merge unit sees taken may or may not be taken
by the row input, and a beat that a neighbour takes on ``pri_*`` or
``idx_*`` may stay in its stage. The logic is reset one edge later in either
case, and the row or beat is lost with the rest of the pipelines, as for any
row in flight at a reset (section 9.3). A pulse on ``rst_n`` shorter than the
minimum length below can clear some of the synchronizers and not others, and
its outcome is not specified.

The release is ordered as follows. Let ``rst_n`` reach the first stage of
``u_reset_sync`` at time t and the first stage of a copy at time t + d, each
against its own clock arrival, and let E be the first ``clk`` edge after t.
The bound of one period on every ``rst_n`` path ignores clock latency, so d
also carries the clock skew between the two first stages, and it lies within
one period plus that skew either way. A first stage samples 1 at the first
edge after its own arrival, or at the next one if that edge falls within its
recovery window. ``rst`` therefore falls after edge E + 2, or E + 3 when the
first stage misses recovery. A copy's first stage samples 1 at E − 1 at the
earliest, and with five stages the copy releases after E + 3 at the
earliest. A copy thus releases in the same cycle as ``rst`` at the worst, and
two cycles after it when both first stages sample 1 at E, as in simulation.
A copy may also release some cycles after ``rst``. The last stages of the
pass-through and of the index output then give a beat only while the port
shows it (their ready is ANDed with the port's reset), and ``port_take`` in
the row input uses the gated ``row_ready``, so a late copy only delays the
port. After a reset ``row_ready`` stays low until the first configuration
word has arrived, and each valid until its first beat.

Each end of a handshake registers its own domain's reset (``src_rst_flop``,
``dst_rst_flop``), and the far end reads that register through an
``ixm_sync`` (section 9.4). The register adds up to one cycle of the resetting
domain's clock before the far end sees the reset, and the lengths below
include it.

The minimum lengths are derived as follows.

* ``rst_n``, at least 16 ``clk`` cycles. With every gate open, the third
  ``clk`` edge after the fall at the latest clears every ``clk`` flop that has
  a reset, and the copies drop the output valids and the ready at once. The
  longer task is the ``hclk`` end of the two handshakes. The ``clk`` reset is
  registered within three ``clk`` cycles and then reaches the ``hclk`` end
  through a two-flop synchronizer within three ``hclk`` cycles, 9 ns in all.
  That end must be in reset, with its request and acknowledge low, before the
  ``clk`` end leaves reset three ``clk`` cycles after ``rst_n`` rises. That
  needs 6 ns of ``rst_n``, and 16 cycles leave a margin of 10 ns.
* ``ahb_resetn``, at least 4 ``hclk`` cycles. The first ``hclk`` edge that
  samples it low clears the ``hclk`` domain and registers the reset. The
  ``clk`` end of the two handshakes sees that register through a two-flop
  synchronizer within three ``clk`` cycles, 3 ns after that edge, and must be
  in reset, with its request and acknowledge low, before the ``hclk`` end
  leaves reset at the first edge that samples ``ahb_resetn`` high. That needs
  two ``hclk`` cycles, and four give a margin of two.

Both minimum lengths therefore still hold with the registered reset crossings.
After its own reset each end also reads the other domain as in reset for two
more cycles of its own clock, because its synchronizer resets to that value.
This only holds the end a little longer.

9.3 Reset of one domain alone
-----------------------------

A reset of one domain never leaves the two copies of the configuration
different, and the other domain goes on working. The effects are listed below.

+--------------------------+------------------------------------------+----------------------------------------+
| Item                     | clk reset alone (rst_n)                  | hclk reset alone (ahb_resetn)          |
+==========================+==========================================+========================================+
| clk-domain engine        | Empties. Runs in progress and rows in    | Keeps running.                         |
|                          | the pipelines are lost. Counters clear,  |                                        |
|                          | the run number restarts at 0 and both    |                                        |
|                          | filter macros are cleared (128 cycles).  |                                        |
+--------------------------+------------------------------------------+----------------------------------------+
| Row and output ports     | row_ready, pri_valid and idx_valid are   | Keep working.                          |
|                          | low. row_ready stays low after the reset |                                        |
|                          | until the first configuration word has   |                                        |
|                          | arrived.                                 |                                        |
+--------------------------+------------------------------------------+----------------------------------------+
| Registers                | Keep their values.                       | Return to their reset values (slots    |
|                          |                                          | disabled, IDLE 0).                     |
+--------------------------+------------------------------------------+----------------------------------------+
| Configuration in the clk | Replaced by the whole configuration,     | Kept until the reset ends, then        |
| domain                   | resent after the reset ends.             | replaced by the resent word (slots     |
|                          |                                          | disabled), which closes the run in     |
|                          |                                          | progress with flag bit 1.              |
+--------------------------+------------------------------------------+----------------------------------------+
| AHB port                 | Keeps working, and STATUS[1] reads 1.    | Takes no transfer.                     |
+--------------------------+------------------------------------------+----------------------------------------+
| Status registers         | RUNS, ERRORS, ENTRIES and STATUS[2] read | Read 0 until the first status word     |
|                          | 0, because the counts clear.             | after the reset, then the counts of    |
|                          |                                          | the clk domain, which are kept.        |
+--------------------------+------------------------------------------+----------------------------------------+
| Handshakes               | The hclk ends are held in reset.         | The clk ends are held in reset.        |
+--------------------------+------------------------------------------+----------------------------------------+

Because the configuration comes from the ``hclk`` domain, ``hclk`` must run
for the ``clk`` domain to take rows after its reset.

9.4 Crossings
-------------

Signals cross between the clocks only through ``ixm_cdc_handshake`` and
``ixm_sync``, as listed below.

+--------------------------------------------------+-------+-------+--------------------+------+
| Signal                                           | From  | To    | Through            | Bits |
+==================================================+=======+=======+====================+======+
| Configuration word {slot0, slot1, idle, flush}   | hclk  | clk   | ixm_cdc_handshake  | 57   |
+--------------------------------------------------+-------+-------+--------------------+------+
| Status word {runs, errors, entries, clear done}  | clk   | hclk  | ixm_cdc_handshake  | 65   |
+--------------------------------------------------+-------+-------+--------------------+------+
| clk domain in reset, from a clk register         | clk   | hclk  | ixm_sync           | 1    |
+--------------------------------------------------+-------+-------+--------------------+------+
| hclk domain in reset, from an hclk register      | hclk  | clk   | ixm_sync           | 1    |
+--------------------------------------------------+-------+-------+--------------------+------+

The handshake uses a request and an acknowledge, each through ``ixm_sync`` at
its receiving end. Its data register is not reset and is held stable while the
request is up. Each end of a handshake is held in reset while the other domain
is in reset. A reset crosses from the register of its own domain
(``src_rst_flop`` or ``dst_rst_flop``) and never from a port or a gate. Each
crossing path is bounded at 1.0 ns with clock latency ignored and has no hold
check.

The whole configuration word is sent after every configuration write and after
either reset ends. A word takes the registers' values when its transfer starts,
so writes that come while a transfer is in flight arrive together in the next
word. A write reaches the ``clk`` domain at most 40 ``clk`` cycles after its
data phase ends (one round trip of the handshake, about 24 ns, and one
transfer). The word sent after a reset reaches the ``clk`` domain at most 40
``clk`` cycles after the reset ends. The status word is sent again as soon as
the previous one is acknowledged, which bounds the age of a status value read
on the bus (interface description, section 7).

10. Floorplan
=============

10.1 Outline
------------

Utilization is the area of standard cells, taps and macros over the core area,
52% at the floorplan. Every flop of the synthesized netlist counts at the area
of its scan equivalent (``SDFHx1_ASAP7_75t_R``, 0.365 µm²), because the scan
swap follows the floorplan. The outline is derived below from the plan's cell
estimate at F = 16.

+--------------------------------------+---------+------------------+-------------+
| Item                                 | Count   | Area each (µm²)  | Area (µm²)  |
+======================================+=========+==================+=============+
| Flops, at the scan flop's area       | 20,000  | 0.365            | 7,290       |
+--------------------------------------+---------+------------------+-------------+
| Other standard cells                 | 34,000  | 0.09             | 3,060       |
+--------------------------------------+---------+------------------+-------------+
| fakeram_256x128, 16.72 × 84.00 µm    | 12      | 1,404.5          | 16,854      |
+--------------------------------------+---------+------------------+-------------+
| fakeregfile_128x64, 8.36 × 33.60 µm  | 2       | 280.9            | 562         |
+--------------------------------------+---------+------------------+-------------+
| Total                                |         |                  | 27,766      |
+--------------------------------------+---------+------------------+-------------+

At 52% the core needs 53,400 µm², which at 4:1 is 463 × 116 µm (53,708 µm²,
51.7%). The height holds one 84 µm macro and a south band of 32 µm, above the
26 µm that the clock spine, the pass-through and the bus crossings need. The
floorplan keeps the height of 116 µm and sizes the width from the synthesized
netlist at 52%, so the width follows the cell count at F = 10. The outline is
frozen at RTL freeze, at commit c78d08b: the core is 477.576 × 116.100 µm
(55,447 µm², 4.11:1) and the die 479.736 × 118.260 µm, at 51.96% utilization
at the floorplan (runs 04 and 11).

10.2 Regions
------------

The core is divided along x as below (first estimate).

+-------------------+-------------+------------------------------------------------------------------------+
| Region            | x (µm)      | Contents                                                               |
+===================+=============+========================================================================+
| West logic        | 0 to 30     | Row input, pass-through stage 1, key extractor, entry builder, sorting |
|                   |             | network, fill pipeline.                                                |
+-------------------+-------------+------------------------------------------------------------------------+
| West macro group  | 30 to 178   | Banks 0 and 1 of regions A, B and C, three pin channels.               |
+-------------------+-------------+------------------------------------------------------------------------+
| Center            | 178 to 288  | Merge leaves and tree, group arbiters, region control, pass-through    |
|                   |             | stage 2, and at its south end the AHB slave, the crossings and the     |
|                   |             | clock entry.                                                           |
+-------------------+-------------+------------------------------------------------------------------------+
| East macro group  | 288 to 436  | Banks 2 and 3 of regions A, B and C, three pin channels.               |
+-------------------+-------------+------------------------------------------------------------------------+
| East logic        | 436 to 463  | Filter builder and filter macros, release gate, index output,          |
|                   |             | pass-through stage 3, watermark input.                                 |
+-------------------+-------------+------------------------------------------------------------------------+

10.3 Macros
-----------

The run-buffer macros stand upright, so that their M4 supply stripes stay
horizontal, with their top edges on the north core edge. They form mirrored
pairs whose pin edges face a shared channel of 16 µm, wide enough for the channel logic
and its tap cells, and
pairs abut back to back, so a group is 6 × 16.72 + 3 × 16 = 148 µm wide. The
left macro of a pair is placed R180 and the right one MX, which brings
``clk``, ``ce_in``, ``we_in`` and ``addr_in`` to the south end of each macro,
next to the clock spine. Each channel holds its two banks' address registers,
write-data select and read gating. The filter macros stand upright in the east
logic, north of the south band, placed MX with their pins facing west and
their clock pins at the south end.

10.4 Pins and layers
--------------------

Pins are placed as listed below.

===================  ====================================================  ======
Edge                 Pins                                                  Layers
===================  ====================================================  ======
West                 ``row_*``, over the full height                       M4, M6
East                 ``pri_*``, ``idx_*``, ``wm_seq``                      M4, M6
South, x 200 to 265  clocks, resets, ``test_mode``, ``ahb_*``, ``scan_*``  M5, M7
North                none
===================  ====================================================  ======

Signals route on M1 to M7. The power grid uses the layers below, with the
block's supply pins on M9. Vias between M6 and M7 and between M8 and M9 use a
cut pitch that keeps the deck's via spacing.

======  ==========  =================================================================
Layer   Direction   Use
======  ==========  =================================================================
M1, M2  horizontal  rails along the standard-cell rows
M4      horizontal  macro supply stripes, inside the macros
M5      vertical    straps over the core and over each macro, reaching its M4 stripes
M6      horizontal  straps over the core and over each macro
M7      vertical    straps
M8      horizontal  straps, power only
M9      vertical    straps and supply pins, power only
======  ==========  =================================================================

Static IR drop is at most 2% per rail. The analysis adds 3.5 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_128x64`` (estimates),
45 mW in all. The block is one level, so the 2% is not shared out further
inside it.

10.5 Power grid
---------------

The grid is sized from the block's power at the workload, 105.3 mW (run 04,
an estimate, because 45 mW of it are the macro estimates of section 10.4).
At 0.7 V this is 150 mA on each rail. Sign-off feeds each rail over its M9
pins, so the whole budget of 2% (14 mV) lies between the M9 straps and the
supply pins of the cells and macros. The grid is sized for 1.8% (12.6 mV),
which leaves 1.4 mV for power added later.

The load is given below by kind. A filter macro draws more current than a
run-buffer macro from a fifth of its area, so the straps over the filter
macros are sized for them alone.

====================  =====  ===============  ============  =================
Load                  Count  Power each (mW)  Current (mA)  Density (µA/µm²)
====================  =====  ===============  ============  =================
Standard cells        all    15.4 in all      22 in all     0.6
fakeram_256x128       12     6.3              9.0 each      6.4
fakeregfile_128x64    2      7.0              10.0 each     35.6
====================  =====  ===============  ============  =================

The macro power is the Liberty figure at the workload (2.8 mW for a
run-buffer macro, 5.5 mW for a filter macro) with the estimate of section
10.4 added.

The straps are listed below. Each layer carries pairs of a ``VDD`` and a
``VSS`` strap, and the pitch is that of the pairs. Over a macro and its halo
the core's straps give way on the layers that the macro's own grid uses.

======  ===========  ============  ===========  ===========================================
Layer   Width (µm)   Spacing (µm)  Pitch (µm)   Placed
======  ===========  ============  ===========  ===========================================
M1, M2  0.018        n/a           0.54         rails along every standard-cell row
M5      0.120        0.072         5.40         over the core
M5      0.120        0.072         2.70         over every macro, across its M4 stripes
M6      0.288        0.096         5.40         over the core and over every macro
M7      0.544        0.128         10.80        over the core
M7      0.544        0.128         2.70         over the filter macros
M8      1.600        1.000         21.60        over the core, stopping short of the filter
                                                macros
M8      1.600        1.000         5.40         over the filter macros, six pairs on each
M9      1.600        1.000         10.80        over the whole block, as supply pins
======  ===========  ============  ===========  ===========================================

The M9 straps put every point of the block within 5.4 µm of a strap of each
rail. M8 over the core keeps a pitch of 21.6 µm, because M8 straps every
10.8 µm over the whole core slowed the clock tree by about 40 ps (run 03).
Over a filter macro that pitch gives one or two straps of each rail across
its 33.6 µm height, and the southern macro's 10 mA then ran along a single
M8 strap and three M7 straps to 13.5 mV (run 04). Six pairs of M8 straps on each
filter macro take that current in short paths to the M9 straps along the
macro's west edge (``VDD``) and east edge (``VSS``). Whether an M9 strap of
each rail crosses a filter macro follows from the M9 offset and the macro's
place, so the floorplan stops if a filter macro has no M8-to-M9 via on
either rail.

The share of the budget that each part of the grid takes is given below at
the worst point of each kind of load (run 08). Each share was found by
setting the resistance of that part and of every part above it to nearly
zero in the analysis, in turn from the top, so the shares add up to the
drop.

===========================  ==============  ==============  ===============  ===============
Part of the grid             Filter macro,   Filter macro,   Run-buffer       Cells at a
                             VDD (mV)        VSS (mV)        macro, VDD (mV)  channel edge,
                                                                              VDD (mV)
===========================  ==============  ==============  ===============  ===============
M8 and M9, vias down to M7   1.14            1.19            1.24             0.03
M5 to M7, vias down to M4    3.02            2.26            3.58             0.33
Macro M4 stripes             0.62            0.70            0.18             n/a
Rails and their via stacks   n/a             n/a             n/a              5.11
Total                        4.78            4.15            5.00             5.47
Share of the 14 mV budget    34%             30%             36%              39%
===========================  ==============  ==============  ===============  ===============

The cells at a channel edge are clock buffers at the west edge of the channel
between banks 2 and 3 of region C, where the core's M5 strap falls inside the
macro halo and the nearest M5 strap of each rail stands about 4.5 µm away on
one side only. Their drop lies in the M1 and M2 rails.

Sign-off gives 0.78% (5.47 mV) on ``VDD`` and 0.62% (4.32 mV) on ``VSS`` at
those clock buffers, and 4.8 mV and 4.2 mV at the filter macros (run 08,
estimates, since they rest on the macro power of section 10.4). On the
layout of release 1.1, at 106.0 mW, it gives 0.71% (5.00 mV) on ``VDD`` at
bank 0 of region A and 0.59% (4.15 mV) on ``VSS`` at a filter
macro (run 24).

10.6 Compact outline of release 1.2
-----------------------------------

The chip holds four instances of the block, one in each lane, between the
decompression engine to the north and the key-value merge engine to the
south. Release 1.2 is a derivative of release 1.1 in a smaller outline, made
by physical design alone: the same RTL and netlist, the same F = 10,
function, clocks, modes, port budgets and port groups, the same die height of
118.260 µm, the same pin edges and layers, and signals on M1 to M7. The
layout's settings choose the outline by one variable (``OUTLINE``): the
default, ``full``, is the outline of release 1.1 and builds as before, and
``compact`` is the derivative, with its own build folder and its own name in
sign-off, ``catfish_ixm-compact``. The target is a die of at most
45,386.9 µm², 80% of release 1.1's, and smaller is better.

10.6.1 Area budget
~~~~~~~~~~~~~~~~~~

Release 1.1's layout places little logic in its west and east columns and in
its channels. On its placed layout (run 28) the standard cells lie as below,
split at the macros' south edge (y = 33.1 µm). The columns run from the core's
edges to the macro groups, so the widths add up to the core's 477.576 µm, and
each share is of the region's core area, macros included (``make
cell-regions``; the east column's width and shares corrected in run 45).

=====================  ==========  ==================  ==================
Region                 Width (µm)  Cells above (µm²)   Cells below (µm²)
=====================  ==========  ==================  ==================
West column            32.5        158.9 (6%)          83.7 (8%)
West macro group       148.3       486.7 (4%)          1,183.2 (25%)
Center                 119.2       5,139.9 (51%)       1,962.5 (51%)
East macro group       148.3       808.5 (6%)          877.5 (18%)
East column            29.3        398.9 (16%)         72.0 (8%)
=====================  ==========  ==================  ==================

The derivative therefore narrows the columns to what their port strips and
the filter macros need, narrows the channels to what their pins and channel
logic need, and leaves the center the rest. The budget of the frozen outline
(core 321.624 × 116.100 µm, die 323.784 × 118.260 µm) is below, from its
floorplan (run 29).

+--------------------------------------------------+--------------+-----------------------------------------+
| Item                                             | Area (µm²)   | Basis                                   |
+==================================================+==============+=========================================+
| Core                                             | 37,340.5     | 321.624 × 116.100 µm                    |
+--------------------------------------------------+--------------+-----------------------------------------+
| 12 run-buffer macros, 16.72 × 84 µm              | 16,853.8     | as release 1.1                          |
+--------------------------------------------------+--------------+-----------------------------------------+
| 2 filter macros, 8.36 × 33.6 µm                  | 561.8        | as release 1.1                          |
+--------------------------------------------------+--------------+-----------------------------------------+
| Macro halos, 0.8 µm in x and 1.08 µm in y        | 1,463.4      | the same in both outlines               |
+--------------------------------------------------+--------------+-----------------------------------------+
| Standard-cell rows                               | 18,461.5     | core less macros and halos              |
+--------------------------------------------------+--------------+-----------------------------------------+
| of which filter pin keep-out                     | 133.3        | 3 µm west of each filter macro          |
+--------------------------------------------------+--------------+-----------------------------------------+
| of which port strips                             | about 1,034  | 4.54 and 4.37 µm wide (run 28), at 40%  |
+--------------------------------------------------+--------------+-----------------------------------------+
| Cells at scan area after the floorplan           | 11,158.2     | every flop at its scan flop's area      |
+--------------------------------------------------+--------------+-----------------------------------------+
| Taps and end caps                                | 197.4        | 25 µm tap distance                      |
+--------------------------------------------------+--------------+-----------------------------------------+
| Room for the clock tree, timing and hold repair  | 1,193.6      | what release 1.1 added from its         |
|                                                  |              | floorplan to its final layout (run 24:  |
|                                                  |              | 11,386.9 to 12,580.5 µm²), 10.5%        |
+--------------------------------------------------+--------------+-----------------------------------------+
| Cells and taps at the end, planned               | 12,549.2     | 68.0% of the rows, 80.2% of the core    |
|                                                  |              | with the macros                         |
+--------------------------------------------------+--------------+-----------------------------------------+

At the floorplan the utilization is 77.05%, against 51.95% in release 1.1,
and the cells and taps fill 61.5% of the rows. The routed layout of run 30
ends at 12,578.4 µm² of cells, 2.1 µm² under release 1.1's, and 80.9%. The global placer's target
density is 0.75, above the rows' mean fill outside the port strips (about
63%), since a target at or under the mean leaves the placer no room to
spread. The same budget at the 80% target (core 381.618 µm) fills 45% of the
rows at the floorplan.

From release 1.4 the spare cells of section 10.7 add 109.1 µm² after the
floorplan, which takes the planned cells and taps at the end to 12,658.3 µm²,
68.6% of the rows and 80.5% of the core with the macros. The density of the
compact outline with the islands in is given by the global route of release
1.4's run.

10.6.2 Macro arrangement and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement of section 10.3 follows the data flow and is kept: the two
groups of three mirrored pairs stand upright with their top edges on the
north core edge, banks 0 and 1 of each region in the west group and banks 2
and 3 in the east group, with the merge tree between the groups.

- Fill. The sorting network and the fill pipeline lie in the south band,
  which runs under both groups. A pair's R180 and MX placement brings
  ``clk``, ``ce_in``, ``we_in``, ``addr_in`` and the write data
  (``wd_in``, the south half of the pin edge) to the channel's south end,
  where the fill bus arrives from the band.
- Leaf reads. The read data (``rd_out``) leaves on the north half of each
  pin edge and runs on M6 over the macros of its group to the merge leaves
  in the center, the shortest way from every bank to the tree.
- Pass-through. The 256-bit pass-through runs along the south band from the
  row pins on the west edge to the primary output on the east edge, under
  both groups, over the full length of the die.
- Filter and index output. The filter macros stand at the east core edge,
  pins facing west, beside the index output and its port strip.

10.6.3 Channel widths
~~~~~~~~~~~~~~~~~~~~~

Each channel takes the pin edges of two macros: 2 × 267 pins on M4 at a
pitch of 0.288 µm. Every pin is reached from the channel by an M5 via next to
it, and its wire leaves either along the channel on M3, M5 or M7 or over its
own macro on M6. M6 has 15.6 tracks per µm of height over a macro, 4.5 tracks
for each pin, so the pins need no track along the channel to leave it. On
release 1.1's routed layout (run 28) the wires over the macros took 7% to
50% of M6, and those along a 16 µm channel, at its south end, 8% to 54% of
the 1,027 vertical tracks there. In the frozen outline's 8 µm channels they
take 11% to 66% of the 513 tracks, and 15% to 59% of M6 over the macros
(run 30). The channel logic (address registers,
write-data select, read gating) came to 5 to 357 µm² a channel.

The channel is therefore sized for its logic and the halos: 8 µm, less the
two halos of 0.8 µm, leaves 6.4 µm × 84 µm = 538 µm² of rows, which holds the
largest channel logic of release 1.1 at 66%, and 513 vertical tracks (222 on
M3, 166 on M5, 125 on M7) before the router's reserve. A group is then
6 × 16.72 + 3 × 8 = 124.3 µm wide.

10.6.4 Columns and center
~~~~~~~~~~~~~~~~~~~~~~~~~

- West column, 8 µm: the row port strip (4.54 µm in run 28), the halo of the
  first macro (0.8 µm) and 2.7 µm for the row pins' buffers.
- East column, 19 µm: the filter macros (8.36 µm), their pin keep-out
  (3.0 µm) and halo (0.8 µm), the east port strip (4.37 µm in run 28) and
  2.5 µm beside it.
- Center, the rest: 46 µm at the frozen outline. The merge tree spreads from
  it into the south band and the channels.

10.6.5 Clock trunk
~~~~~~~~~~~~~~~~~~

The trunk of section 11 is built the same way: it starts at the clock pin at
mid-south (the south pins move with the narrower core, to 140 to 185 µm)
and runs along the south band at y = 16 µm to four taps, one for each of
four equal columns of the core, 80.4 µm wide in place of 119.4 µm, at the
middle of the column's registers. The paths to the end taps are 53 to 60 µm
shorter, and no edge is longer than the 150 µm at which a pair of repeaters
is added. Release 1.2
had eight taps on 40.2 µm columns (section 11).

10.6.6 Power grid
~~~~~~~~~~~~~~~~~

The grid of section 10.5 carries over strap for strap: the same layers,
widths and pitches over the core and over every macro, and the six pairs of
M8 straps over each filter macro (run 08). Only the M9 offset may change,
since the filter macros stand at the east core edge and the M9 pairs come at
a pitch of 10.8 µm from the west core edge. Where a rail's M9 strap would
overlap a filter macro by less than 0.5 µm, the floorplan sets the offset so
that one pair stands centred on the filter column. At the frozen outline the
settings' offset of 2.0 µm already feeds both macros on each rail.

10.6.7 Trial outlines
~~~~~~~~~~~~~~~~~~~~~

Each outline was judged at placement and global route (run 29), with the
columns of section 10.6.4, and with 12 µm channels at 80%, 10 µm at 75% and
8 µm below. The placed slack is the worst setup slack of the clk group after
placement, with ideal clocks, at the slow corner with scan, clock gates, the
late derate and the setup uncertainty. The reset bound from ``rst_n`` through
the reset copies (section 9.2) is repaired in the later stages, and
release 1.1 placed it at -436.3 ps too. The routed share is the share of the
die that asks for more than detailed routing can fill; the edges are those
over the router's adjusted capacity once the repaired design is routed again,
each with free tracks left in every outline.

+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| Share  | Die width | Die area    | Center  | Floor- | Placed clk  | Over   | Edges over  | Outcome                      |
| of 1.1 | (µm)      | (µm²)       | (µm)    | plan   | slack (ps)  | 100%   | adjusted    |                              |
+========+===========+=============+=========+========+=============+========+=============+==============================+
| 100%   | 479.736   | 56,733.6    | 119.2   | 51.95% | -48.9       | 8.3%   | 1           | release 1.1 (run 28)         |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 80%    | 383.778   | 45,385.6    | 82.0    | 64.97% | -20.4       | 9.6%   | 1           | closes                       |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 75%    | 359.802   | 42,550.2    | 70.0    | 69.31% | -44.7       | 8.1%   | 25          | closes                       |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 70%    | 335.772   | 39,708.4    | 58.0    | 74.30% | -30.6       | 9.0%   | 3           | closes                       |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 67.5%  | 323.784   | 38,290.7    | 46.0    | 77.05% | -30.6       | 12.3%  | 9           | frozen                       |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 65%    | 311.796   | 36,873.0    | 34.0    | 80.03% | -98.4       | 13.6%  | 54          | placed timing 9.8% of the    |
|        |           |             |         |        |             |        |             | period short                 |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+
| 60%    | 287.820   | 34,037.6    | 10.0    | 86.73% | -195.2      | 26.9%  | 971         | placed timing and routing    |
|        |           |             |         |        |             |        |             | fail                         |
+--------+-----------+-------------+---------+--------+-------------+--------+-------------+------------------------------+

The frozen outline is the smallest whose global route leaves no gcell edge
short of tracks and whose placed timing lies within 5% of the period. At 65%
the center is 34 µm wide, so the merge tree spreads over the south band and
the channels: the worst placed path runs from a leaf's head register to a
level-0 node through a wire that the placer stretched, with slews of 110 to
190 ps at its last cells, 98.4 ps short. The 8 µm channels there are at their
tracks in the congestion map, and 54 edges stay over the adjusted capacity
after repair. At 60% the center is gone (10 µm), the die asks for more than
detailed routing can fill over 27% of its area, and placed timing misses by
195.2 ps.

The trial outlines of ``flow/outlines`` (80% to 60%) are kept for ``make
trial``, and only the frozen compact outline is signed off.

10.7 Spare cells
----------------

From release 1.4 the layout holds spare cells, so that a late logic fix can
be made by a change of the metal layers alone. They stand in eleven islands
of 77 cells, each beside the logic whose fixes it serves, and both outlines
place the same islands by the same rules.

Each island holds the mix below, all RVT cells. The gates serve a change in
a control or handshake path, the three-input and complex gates and the XOR
also a decode change in the register block, the flops a register bit, and
the buffers a hold fix (``BUFx2``) or a slew fix (``BUFx4f``, ``INVx4``).

========================  =====  ==========
Cell                      Count  Area (µm²)
========================  =====  ==========
``DFFHQNx1_ASAP7_75t_R``  8      2.333
``NAND3x1_ASAP7_75t_R``   4      0.642
``NOR3x1_ASAP7_75t_R``    4      0.642
``AOI22x1_ASAP7_75t_R``   4      0.583
``OAI22x1_ASAP7_75t_R``   4      0.583
``XOR2x1_ASAP7_75t_R``    3      0.525
``AO22x1_ASAP7_75t_R``    2      0.262
``OA21x2_ASAP7_75t_R``    4      0.408
``AO21x1_ASAP7_75t_R``    4      0.350
``NAND2x1_ASAP7_75t_R``   8      0.700
``NOR2x1_ASAP7_75t_R``    8      0.700
``AND2x2_ASAP7_75t_R``    3      0.262
``OR2x2_ASAP7_75t_R``     3      0.262
``INVx2_ASAP7_75t_R``     8      0.467
``BUFx2_ASAP7_75t_R``     4      0.292
``BUFx4f_ASAP7_75t_R``    4      0.467
``INVx4_ASAP7_75t_R``     2      0.175
Island                    77     9.652
========================  =====  ==========

An island is 7.02 µm (130 sites) wide and six rows high, and each row
begins with a ``TIELOx1_ASAP7_75t_R`` (0.044 µm²), so an island takes
9.914 µm² with its six ties. The eleven islands hold 847 cells and 66 ties
in 109.1 µm². The routed standard cells of
release 1.3 take about 12,570 µm² (run 39's design area of 29,988 µm² less
the 17,415.6 µm² of macros), of which 1% is 126 µm², so the islands come to
0.87%. The spare report of release 1.4 gives the counts and areas as placed
in each outline.

The islands and their targets are listed below. Each target is computed by
query from the macros and the core, so it follows either outline.

+---------------------+------------------------------+------------------------------------------------+
| Island              | Logic served                 | Target                                         |
+=====================+==============================+================================================+
| ``row_input``       | Row input                    | West column, halfway between the core's west   |
|                     |                              | edge and the first macro, at the core's        |
|                     |                              | mid-height                                     |
+---------------------+------------------------------+------------------------------------------------+
| ``column0`` to      | Channel logic of each        | The pair's centre in x, 6 µm below the macros' |
| ``column5``         | mirrored pair of run-buffer  | south halo, in the south band and clear of the |
|                     | banks, which share a pin     | clock trunk at y = 16 µm                       |
|                     | channel                      |                                                |
+---------------------+------------------------------+------------------------------------------------+
| ``merge``           | Merge tree                   | Centre of the center region in x, at the       |
|                     |                              | macros' mid-height                             |
+---------------------+------------------------------+------------------------------------------------+
| ``registers``       | Register block               | Centre of the center region in x, 8 µm above   |
|                     |                              | the core's south edge                          |
+---------------------+------------------------------+------------------------------------------------+
| ``filter``          | Filter builder               | 4 µm west of the filter macros' pin keep-out,  |
|                     |                              | at the middle of the filter stack              |
+---------------------+------------------------------+------------------------------------------------+
| ``ports``           | East port registers          | East column, halfway between the last          |
|                     |                              | run-buffer macro and the core's east edge, and |
|                     |                              | halfway between the core's south edge and the  |
|                     |                              | filter stack                                   |
+---------------------+------------------------------+------------------------------------------------+

Each island is packed into adjacent rows at the free spot nearest its
target, outside the macro halos, fixed cells, blockages and the port strips,
which are placement regions that the legalizer keeps for the port registers.
Each island keeps out those placed after it, and the placement stops if an
island finds no room near its target. A target that falls inside one of
these, as the row-input and filter targets of the compact outline do, sends
its island to the nearest free rows that the search reaches, and the
placement stage prints the place and target of every island. An island takes
placement sites only, so the clock trunk and the signals route over it.

Every spare input is tied low to the tie of its own island row. A tie drives
6 to 43 inputs, 164 in an island, and the outputs are left open. The kit's
Liberty gives ``TIELOx1_ASAP7_75t_R`` no timing arc and no capacitance
limit, and the constraints set no fanout limit, so the timer holds a tie net
to no limit, and the net never switches. A metal change that uses a spare
must take that spare's inputs off the tie net of its row and leave the net
whole for the others. The router lays a tie net along its row from input to
input, so only the vias and stubs of the used spare's own inputs may be
removed, because a cut in the wire beside them would leave the inputs beyond
it floating.

The spares are added after synthesis, by the placement stage before the
first placement, so synthesis never sees them. Spares and ties are FIRM, so
neither the legalizer nor the ECO stage's legalization moves them. The
gates, buffers, ties and tie nets are also marked do-not-touch, so the repair
steps neither resize, buffer nor split them, and the scan reorder's removal
of unloaded buffers skips them. The flops are not marked, because the clock
tree stage moves their clock pins and a do-not-touch cell refuses that. They
lie on no timing path (D is constant and QN open), so repair has nothing to
change on them.

A spare flop has D tied low and QN open. Up to the clock tree its clock pin
is on ``clk``, so the placement stage's
``check_setup -unconstrained_endpoints`` sees it as a clocked register. A
flop with a tied clock would be an unclocked register to the timer.
Sign-off's constrained check runs ``check_setup``, and on release 1.3's
layout a trial flop with a tied clock gave one unclocked register pin, where
one on ``clk`` with D tied gave no warning. The clock tree stage takes the
88 spare flops off ``clk`` before it builds the trunk and the local trees,
because as sinks they would stretch the local trees out to the islands (a
first build put the clk flops' mean 39 ps later, run 48). Once the tree
stands, each spare flop is hung on the leaf net of its nearest flop that
runs on ``clk`` with no clock gate on the way, so it arrives with the flops
beside it. Clock-gate inputs, the macros' delay chains and ``hclk`` are
never taken. The clock schedule check judges the spare flops apart from the
schedule's sinks and fails unless each runs on ``clk`` within half the
window of the clk flops' target (run 48: 275.6 to 303.4 ps and 290.6 to
323.3 ps). The spare flops are plain flops outside the scan
chains (section 14). A register that a metal change adds is therefore not
scanned, which is a weakness of the scheme: the test patterns can neither
load nor observe it.

No spare has an observable output, so the placed and routed netlists are
expected to stay equivalent to the synthesized netlist and to the RTL. The
project's equivalence step covers the placed netlist, and sign-off's
equivalence and RTL checks are to confirm it on release 1.4's routed
layouts. The leakage of the spares, estimated from the kit's Liberty, is
given by the power report of release 1.4. Section 15 gives how the spares
are counted against the targets.

11. Clock plan and schedule
===========================

``clk`` enters mid-south. A root buffer beside the clock port drives a
binary trunk of two inverter levels laid along the south band on M6 and M7
with double spacing, ending in four taps, one for each 119.4 µm column of the
core. Each tap stands at the middle of its column's registers, and each node
above it at the middle of the registers below that node. The trunk is then
shortest to the middle columns, which hold most of the registers and have the
deepest local trees, and longest to the sparse ends. Releases 1.1 and 1.2
had eight taps on four inverter levels. With the narrower columns, every
clock gate whose registers crossed a column edge was copied, and the copies
and the trees ahead of them took 0.9 mW of the workload's power (1.1 mW on
the compact outline), which four columns save (run 37). The root is a buffer where the
levels below it hold an even count of inverters and an inverter otherwise, so
every tap sees the clock's own sense. Each trunk stage, the root included,
takes the smallest cell of its kind that holds the slew at the inputs it
drives to 55 ps at the slow corner, or the largest where none does. An edge
longer than 150 µm gets a pair of repeaters, which keeps the clock's sense on
every path. M6 and M7 allow only widths of 0.032, 0.160 and 0.288 µm and up,
and the router tapers a double-width rule back to the minimum at every pin.
At the minimum width the two inverter levels of release 1.1's outline drove
122 µm edges to 83 and 69 ps with the largest inverter (run 39), so from
release 1.4 the trunk takes 0.160 µm with double spacing. The levels then
drive 53 and 59 ps, and the compact outline's 45 and 52 ps (run 48). The one
edge still 4 ps over the target is bound by the wire's own capacitance, and
a repeater pair on an edge of that length came out later than the bare wire
(run 37). The wider wire adds 16 and 14 ps to the flops' mean latency once
extracted.

Each tap drives a local tree for its column, with the clock gates inside the
local trees. A clock gate whose registers spread over several columns is
copied into each of them, so that every tap drives its own column only. A
column whose flops end earlier than the deepest column gets small buffers
ahead of its local tree, as long as its latest flop stays no later than the
latest flop of the block, so that evening out the columns never adds to the
insertion delay. The macro clock pins are left off the tree during clock tree
synthesis and hung afterwards on the tap of their column, through a chain of
small buffers that gives their scheduled latency and ends in the pin's own
clock gate (section 11.1). ``hclk`` has its own small
tree at mid-south. The trunk inverters, the tree buffers and the macros'
clock gates are SLVT, and only the delay cells that even out the columns and
the macro chains are LVT. An LVT tree came out 20 to 40 ps deeper or
shallower in a column as the placement moved, which took the insertion over
its cap, and SLVT takes about 30 ps off every sink (run 11).

The schedule below is at the slow corner with the late derate, measured from
the clock port. From release 1.4 it is derived from the four-tap tree as
built with the trunk at 0.160 µm and the spare flops hung on it, for each
outline (run 48), because the wider trunk moved the flops' mean latency by
16 and 14 ps from release 1.3's schedules (clk 265 and 280 ps, runs 39
and 40).

+----------------------------------------+-------------+-------------+------------------------------------------+
| Sink class                             | Release     | Compact     | Basis                                    |
|                                        | 1.1's       | outline     |                                          |
|                                        | outline     | (ps)        |                                          |
|                                        | (ps)        |             |                                          |
+========================================+=============+=============+==========================================+
| clk flops                              | 281         | 294         | Mean of the tree as built (280.9 and     |
|                                        |             |             | 294.1 ps). A window centred here ends at |
|                                        |             |             | 321 and 334 ps, under the cap.           |
+----------------------------------------+-------------+-------------+------------------------------------------+
| clk port registers, a subset of the    | 281         | 294         | Within 30 ps of the mean arrival of the  |
| clk flops                              |             |             | clk flops, because the port budgets      |
|                                        |             |             | count from that mean.                    |
+----------------------------------------+-------------+-------------+------------------------------------------+
| Run-buffer and filter macro clock pins | 231         | 244         | The clk flops' target less the macros'   |
|                                        |             |             | internal clock delay. The Liberty gives  |
|                                        |             |             | none, so it is taken as their 50 ps hold |
|                                        |             |             | window (estimate).                       |
+----------------------------------------+-------------+-------------+------------------------------------------+
| hclk flops                             | As built    | As built    | Mean of the tree as built. No path times |
|                                        |             |             | hclk against clk, and the bus budgets    |
|                                        |             |             | count from the mean arrival, so padding  |
|                                        |             |             | the short tree would buy nothing.        |
+----------------------------------------+-------------+-------------+------------------------------------------+

Release 1.1 had the plan's 290 ps for the clk flops and 240 ps for the macro
pins, and the compact outline of release 1.2 (section 10.6), whose trunk
paths to the end taps are 53 to 60 µm shorter, had 270 and 220 ps from its
tree as built (run 30). The window and the cap are the same for both
outlines.

The macros are clocked early by their internal delay, so that their internal
edge lines up with the flops and the read return of the refill path gains that
time. Every sink must lie within an 80 ps window about its class's target,
counted as the largest less the smallest deviation from target over all sinks
of one clock, macro pins included. No latency may exceed 350 ps. The project's
own script measures both on the routed tree, and the hand-off lists the
measured latency at each SRAM clock pin and port register.

11.1 Macro clock gates
----------------------

From release 1.3 every macro clock pin is gated by its own access, because
the Liberty models charge the macros' clock energy on every edge whether or
not they are accessed, and that was 43.0 mW of the workload's power in
release 1.2 (run 35). Each SRAM wrapper places an ``ixm_clock_gate`` in front
of each clock pin of its macro, enabled by the same signal that enables the
access at that pin, as listed below. Outside reset and shift a macro
is therefore clocked in the cycles in which it is accessed and in no other,
and it holds its read data in between, as it already did with its clock
running. Both outlines of section 10 are built so, each with its own schedule
of section 11.

+-----------------------------------+-----------+-----------------------------+-----------------------------------+
| Gate                              | Pin       | Enable                      | Source of the enable              |
+===================================+===========+=============================+===================================+
| ``u_run_buffer.g_region[r]``      | ``clk``   | ``bank_enable``             | Channel register of the bank,     |
| ``.g_bank[b].u_sram.u_clock_gate``|           | (``ce_in``)                 | loaded one cycle ahead with the   |
|                                   |           |                             | OR of the bank's fill, write-back |
|                                   |           |                             | and read                          |
+-----------------------------------+-----------+-----------------------------+-----------------------------------+
| ``u_filter_build.g_macro[m]``     | ``wclk``  | ``write_enable``            | Clear, build write or drain       |
| ``.u_filter.u_write_gate``        |           | (``wen_in``)                | write, from the clear counter,    |
|                                   |           |                             | the set register and the drain    |
|                                   |           |                             | state through two gate levels     |
+-----------------------------------+-----------+-----------------------------+-----------------------------------+
| ``u_filter_build.g_macro[m]``     | ``rclk``  | ``drain_write``             | Drain issue of macro m, from the  |
| ``.u_filter.u_read_gate``         |           | (``ren_in``)                | drain state and the beat queue    |
|                                   |           |                             | count. The same signal writes the |
|                                   |           |                             | block back to zero at that edge.  |
+-----------------------------------+-----------+-----------------------------+-----------------------------------+

The gate latches its enable while its clock is low, so the enable must be
stable from the gate's setup time before the rising edge that it passes until
its hold time after. Every enable above is valid in the cycle ahead of the
access, exactly as the macro's own enable pin already had to be, so the
gating adds no cycle to any path. In particular the refill read keeps its four
cycles (section 5.7): the grant loads the bank's channel register with
``bank_enable`` and the address at one edge, and the gate passes the next edge
to the macro, which reads at that edge as before. The role of a region does
not enter the enable. A bank that is filled in one cycle, written back in
pass 1 or read by a leaf in the next has each access in its own
``bank_enable``, so a region that changes role between passes never sees an
edge without an access, or an access without an edge.

As for every gate, reset forces the macro gates open (section 9.2), so the
macros see a running clock while their enables are cleared. In shift
``scan_en`` opens every gate, as before the change. In capture the gates
follow their enables, which come from scan flops, and the macros stay black
boxes to the test patterns.

The clock tree treats a gate as the last cell ahead of its macro pin. The
gate is placed beside the pin, in place of the hook buffer of release 1.2, and
hung on the tap of its column through a chain of delay buffers, whose
length is tuned against the flops' mean latency as built, so that the pin
keeps its lead on them. The read and write
gates of a filter macro hang on one chain, because the drain reads a block and
writes it at the same edge. Two chains tuned apart could put the two pins up
to the 80 ps window apart, and the macro model gives no timing between them.
The macro clock pins keep their lead of 50 ps on the flops, and their
latency counts the gate's own delay. The flow swaps the gate for
the SLVT cell of drive 4 as it hangs it, so that it holds the slew at the pin
as the hook buffer did.

The enables have ample setup time at SS. ``bank_enable`` is a flop beside its
macro, and the gate sees the next edge about 80 ps ahead of the flops (the
macro lead and the gate's own delay). With 60 ps of clock-to-output and wire,
45 ps of gate setup, 30 ps of uncertainty and about 20 ps of OCV on the clock
paths below their common point, the enable has a slack of about 765 ps.
The filter enables add two gate levels to that path. The refill path
does not pass through a gate's enable, because the read address and the bank
enable are registered together. At FF the enable is launched after the gate's
edge by the macro lead at that corner, less any part of the 80 ps window
that puts a pin late. Hold is left to sign-off, and ``make gate-report``
gives each gate's setup slack at SS and hold slack at FF. On the layouts of
release 1.3 the worst setup slack is 210.8 ps on release 1.1's outline and
268.6 ps on the compact one, and the worst hold slack 124.3 and 131.7 ps
(runs 39 and 40). The worst path into an enable is not the access but the
unit's reset, which forces the gate open through the reset's buffer tree.

12. Timing of the known risks
=============================

The paths below bind the design, at the slow corner with 5% OCV and 30 ps
setup uncertainty. The figures are the plan's estimates, and those that use
the macros' timing rest on the abstract SRAM model.

+----------------------------------------------+--------------+----------------------------------------------+
| Path                                         | Estimate     | Treatment                                    |
+==============================================+==============+==============================================+
| Merge node compare-and-select: compare of    | 650 to 750   | One cycle, by requirement. Comparator as a   |
| {end, tag, entry[127:1]} (132 bits at F = 9  | ps           | log tree in LVT, SLVT where needed.          |
| to 16, 131 at F = 8) and select of the       |              |                                              |
| 133-bit word                                 |              |                                              |
+----------------------------------------------+--------------+----------------------------------------------+
| Refill read return: early macro clock, 218   | 520 ps       | One cycle of the four.                       |
| ps access, group select, up to 260 µm, leaf  | (estimate)   |                                              |
| write                                        |              |                                              |
+----------------------------------------------+--------------+----------------------------------------------+
| Refill address: arbiter to the channel       | 450 ps       | One cycle of the four.                       |
| register, up to 260 µm                       |              |                                              |
+----------------------------------------------+--------------+----------------------------------------------+
| Pass-through hop, 220 µm, buffered           | 200 ps       | Registers at the west edge, the center and   |
|                                              |              | the east edge.                               |
+----------------------------------------------+--------------+----------------------------------------------+
| Fill path to the far east bank, 430 µm       | 2 cycles     | Two register stages, not latency-bound.      |
+----------------------------------------------+--------------+----------------------------------------------+
| Watermark input, 450 ps budget               | registered   | Register at the east edge, coverage compare  |
|                                              |              | in the next cycle.                           |
+----------------------------------------------+--------------+----------------------------------------------+

Every output port is driven from flops through little logic, every input port
reaches flops through little logic, and no path runs from an input port to an
output port, so that the port budgets hold. The one exception is ``rst_n``,
which lowers the output valids and ``row_ready`` through the reset, bounded at
1.0 ns. ``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata`` come from registers
only. For this reason a write to a slot register, whose check needs the write
data, takes one wait state (the interface description, section 6).

13. Size
========

The fan-in F is the parameter ``MERGE_FANIN`` of the package ``ixm_pkg``, and
every integer from 8 to 16 is legal. A build may set it through the macro
``IXM_MERGE_FANIN``, and the default is 10. CI also builds the testbench at
F = 8 and F = 16 and runs four of its runs there, outside sign-off, which
runs the bench at F = 10 only (run 20). test=short_runs fails at F = 8,
because two FLUSHes behind a full entry path join with the row between them,
which its vectors cannot foresee, so it is not in CI. The sizes that follow
from F are listed below.

=================  ====================================  =======
Constant           Value                                 F = 10
=================  ====================================  =======
``RUN_ENTRIES``    4F²                                   400
``TREE_LEVELS``    ceil(log2 F)                          4
``SEGMENT_BITS``   ceil(log2 F)                          4
``FILTER_BLOCKS``  B, the power of two at or above F²/2  64
``BLOCK_BITS``     log2 B                                6
``COUNT_BITS``     11                                    11
=================  ====================================  =======

F is set after the first synthesis to the value whose cell count comes nearest
50,000. Run 01 (fan-in selection) synthesized the complete RTL at F = 16 and
then at the values next to 50,000 that the count pointed to. Its counts are
total cells of the netlist, macros included, as listed below.

==  ===========  ===========
F   Cells        From 50,000
==  ===========  ===========
16  64,016       +14,016
11  53,396       +3,396
10  51,121       +1,121
9   48,850       -1,150
==  ===========  ===========

F = 10 lies nearest 50,000 and is built. The RTL was then retimed for
1.0 GHz, each change named in its commit: the AHB response and read data are
registered, each merge node has a head and a tail register and compares as a
balanced tree, the leaf requests, ranks and head words are registered, and the
filter hash takes a registered key and two registered half parities per bit.
These registers raised F = 10 to 60,747 cells after synthesis (60,733
standard cells and the 14 macros), so the block is planned at about 61,000
cells, 21% above the requirements' 50,000. The
count is what the logic needs at 1.0 GHz, and it was neither padded nor cut
toward 50,000. Every unit and all 14 macros stay in the design at any F.

14. Test
========

The design has full scan in 16 chains balanced within one flop. Every flop is a
scan flop except the 17 synchronizer stages of the four instances of
``ixm_reset_sync`` (section 9.2), which need an asynchronous reset, and the
88 spare flops of section 10.7, which stand outside the chains. Flops are
swapped after the floorplan and stitched by
location after the first global placement, and the chains start and end
mid-south at ``scan_in`` and ``scan_out``. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to zero.

The ``hclk`` flops form one segment of a chain. A lockup latch stands at each
point where a chain passes between the clocks, clocked so that it holds the
data for the later of the two. With the trees as built (section 11) the ``hclk``
flops are clocked about 175 ps before the ``clk`` flops, so without the latch
at the point where the chain leaves the ``hclk`` segment the shift would miss
hold by well over 100 ps. Clock gates take ``scan_en`` as test enable, so all are open in
shift, the macros' gates included, and no chain ends on a synchronizer's first
stage.

Shift runs at 100 MHz on both clock ports. The project's own scripts simulate a
shift through every chain and check, in a four-state simulation, that no
control output is unknown after reset.

15. Sign-off
============

The design is signed off as one level, ``catfish_ixm``, by the sign-off
command, in the three modes of section 9.1 at the SS, TT and FF corners with
extracted parasitics and 5% OCV. Setup uncertainty is 30 ps and hold
uncertainty 8 ps. The exit criteria of the requirements are the targets below,
at SS, 0.63 V and 100 C, with hold also at FF. The whole sign-off gave
SIGNOFF PASS on the layout of release 1.1 (run 24), at the release bars too
(run 26), and on its rebuild from a clean checkout (run 27).

+------------------------------+----------------------------------------------------+------------------------+
| Target                       | Limit                                              | Measured by            |
+==============================+====================================================+========================+
| clk and hclk                 | 1.0 GHz and 500 MHz met in func and capture, 100   | Sign-off timing        |
|                              | MHz in shift                                       |                        |
+------------------------------+----------------------------------------------------+------------------------+
| Port budgets                 | As in the interface description, section 2         | Sign-off timing        |
+------------------------------+----------------------------------------------------+------------------------+
| SLVT share                   | At most 32% of cells, LVT unrestricted             | Project script         |
+------------------------------+----------------------------------------------------+------------------------+
| Insertion delay              | At most 350 ps to every flop and SRAM clock pin    | Project script         |
+------------------------------+----------------------------------------------------+------------------------+
| Skew                         | Within 80 ps of the schedule, SRAM pins included   | Project script         |
+------------------------------+----------------------------------------------------+------------------------+
| Hold buffers                 | Under 10% of standard-cell area                    | Project script         |
+------------------------------+----------------------------------------------------+------------------------+
| Static IR drop               | At most 2% per rail, macro power as in section     | Sign-off layout        |
|                              | 10.4 (estimates)                                   |                        |
+------------------------------+----------------------------------------------------+------------------------+
| Sustained workload           | At least 400 entries per 1,000 cycles (figure      | Testbench workload run |
|                              | bench_entries_per_kcycle), with runs and filters   |                        |
|                              | matching the reference model                       |                        |
+------------------------------+----------------------------------------------------+------------------------+
| Utilization at the floorplan | 52%, flops at their scan equivalent's area         | Floorplan check in CI  |
+------------------------------+----------------------------------------------------+------------------------+
| Scan                         | Shift through every chain                          | Project script         |
+------------------------------+----------------------------------------------------+------------------------+
| Reset                        | No control output unknown after reset              | Project script,        |
|                              |                                                    | four-state simulation  |
+------------------------------+----------------------------------------------------+------------------------+
| DRC and LVS                  | No class of error beyond a stock ASAP7 block's     | Sign-off decks         |
+------------------------------+----------------------------------------------------+------------------------+
| Power on the workload        | At most 80 mW (figure power_mw), at least 25%      | Sign-off power, a goal |
|                              | under release 1.2's 106.9 mW, an estimate          | of the configuration   |
+------------------------------+----------------------------------------------------+------------------------+

From release 1.4 the cell count, the SLVT share and the hold-buffer share
count the spare cells of section 10.7 apart, each report giving the logic and
the spares separately, and the hold-buffer share is of the logic's cell area.

The testbench is self-checking and compares every beat on ``pri_*`` and
``idx_*`` with the reference model. Its workload run measures the rate over
whole runs in steady state and gives the activity for power. It gave 466
entries per 1,000 cycles at F = 10 in the sign-off bench of run 24
(section 8.2). Figures that rest
on the abstract SRAM model (macro timing, the macro clock schedule and the
macro power in the IR analysis) stay marked as estimates in the sign-off
results.

From release 1.4 ``make bench`` runs the whole design in four states, the
merge nodes included, because every end marker that a leaf offers carries a
zero payload (section 5.9). Before, joined end markers gave an unknown end
bit in four states, and the bench ran the merge nodes in two (run 15). The
own check ``check-node`` proves that an end marker's payload changes no
output of a node, at F = 10 in the functional mode, from a reset. It does
not start from a scan load, and section 5.9 gives the one-cycle argument for
that case. The leaf and run-buffer halves of that argument rest on reading
the RTL.

The joins case reaches closes that join behind a full entry path and in one
cycle, the latter seen only through the flags of a sweep of 32 race gaps
(run 20). The reference model still refuses a beat taken while a close
waits, other than the old-version beat that the close waits for.

The DRC deck runs on 116 of the die's 576 windows a run, drawn with more
weight where the wires are dense. Six draws checked 316 windows with no
judged marker. The 260 left lie over the macro groups and in their
channels, half of them over a macro, and were not checked (run 25). On the
compact die the deck runs on 80 of 396 windows a run. Six draws checked 235
windows with no judged marker, and of the 161 left, 144 lie at least half
over a macro and were not checked (run 31).

The project's equivalence step ends INCONCLUSIVE on the routed netlist,
because the clock tree's gate copies leave 6,779 registers without a partner
(run 16). ``make signoff`` no longer runs it, as sign-off's equiv and rtl
checks compare the routed netlist, and CI runs it on the placed netlist.
