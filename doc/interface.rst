=====================================
Catfish-IXM Interface Description
=====================================

1. Design
=========

Catfish-IXM takes rows from the compaction merge unit on its west edge, passes
them on to the write path on its east edge, and sends sorted index runs with
their filters and descriptors on a second east-edge output. The write path
returns a sequence watermark, and the fabric configures the block over
AHB-Lite at the middle of the south edge. This description gives everything
that is seen at the ports and registers. The function behind them is in the
specification.

2. Ports
========

2.1 Port list
-------------

The ports are listed below. Every port is timed to the rising edge of its
clock. The budget is the external delay, counted from the mean clock arrival
at the port registers, and applies in the ``func`` and ``capture`` modes. In
the ``shift`` mode every port is held to 30% of the 10 ns period. Minimum
delays are zero, every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output sees 10 fF.

+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| Port         | Dir | Width | Clock | Edge  | Budget        | In reset                                 |
+==============+=====+=======+=======+=======+===============+==========================================+
| clk          | in  | 1     |       | south | clock, 1.0 ns |                                          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| hclk         | in  | 1     |       | south | clock, 2.0 ns |                                          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| rst_n        | in  | 1     | none  | south | asynchronous  | Active low, at least 16 clk cycles.      |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| test_mode    | in  | 1     | none  | south | static        | 0 in func, 1 in capture and shift.       |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| row_valid    | in  | 1     | clk   | west  | 400 ps        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| row_data     | in  | 256   | clk   | west  | 400 ps        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| row_ready    | out | 1     | clk   | west  | 400 ps        | Low, and stays low after a clk reset     |
|              |     |       |       |       |               | until the first configuration word has   |
|              |     |       |       |       |               | arrived.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| pri_valid    | out | 1     | clk   | east  | 500 ps        | Low.                                     |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| pri_data     | out | 256   | clk   | east  | 500 ps        | Meaningful only with pri_valid.          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| pri_ready    | in  | 1     | clk   | east  | 500 ps        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| idx_valid    | out | 1     | clk   | east  | 500 ps        | Low.                                     |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| idx_data     | out | 128   | clk   | east  | 500 ps        | Meaningful only with idx_valid.          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| idx_kind     | out | 2     | clk   | east  | 500 ps        | Meaningful only with idx_valid.          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| idx_last     | out | 1     | clk   | east  | 500 ps        | Meaningful only with idx_valid.          |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| idx_ready    | in  | 1     | clk   | east  | 500 ps        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| wm_seq       | in  | 24    | clk   | east  | 450 ps        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_resetn   | in  | 1     | hclk  | south | 1.0 ns        | Active low, at least 4 hclk cycles.      |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_sel      | in  | 1     | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_addr     | in  | 12    | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_trans    | in  | 2     | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_write    | in  | 1     | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_size     | in  | 3     | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_wdata    | in  | 32    | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_ready    | in  | 1     | hclk  | south | 1.0 ns        | Ignored.                                 |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_readyout | out | 1     | hclk  | south | 1.0 ns        | High.                                    |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_resp     | out | 1     | hclk  | south | 1.0 ns        | OKAY (0).                                |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| ahb_rdata    | out | 32    | hclk  | south | 1.0 ns        | All zero.                                |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| scan_en      | in  | 1     | both  | south | 30% of 10 ns  | 0 in func and capture. Also the clock    |
|              |     |       |       |       |               | gates' test enable.                      |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| scan_in      | in  | 16    | both  | south | 30% of 10 ns  | Chain inputs, unused in the RTL.         |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+
| scan_out     | out | 16    | both  | south | 30% of 10 ns  | Chain outputs, tied to zero in the RTL.  |
+--------------+-----+-------+-------+-------+---------------+------------------------------------------+

The "In reset" column gives the value while the logic behind the port is in
reset: the ``clk`` domain for ``row_*``, ``pri_*``, ``idx_*`` and ``wm_seq``,
and the ``hclk`` domain for ``ahb_*``. No port takes a transfer then. The
``ahb_*`` outputs take these values from the first ``hclk`` edge that samples
``ahb_resetn`` low (section 6.2). The AHB port names stand for the AHB-Lite
signals HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY, HREADYOUT, HRESP
(one bit) and HRDATA. ``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata`` come
from registers only, and ``ahb_rdata`` is 0 except in the data phase of a read
that gets OKAY. No path runs from an input port to an output port, except that
``rst_n`` lowers ``row_ready``, ``pri_valid`` and ``idx_valid`` at once
through the reset. Each of these three outputs is the AND of a register and
a reset copy of its own, both placed beside its pin, so its clock-to-output
path stays at its edge (specification, section 9.2).

2.2 Handshakes
--------------

``row_*``, ``pri_*`` and ``idx_*`` are valid/ready interfaces. A beat is
transferred on a rising ``clk`` edge at which valid and ready are both 1. Once
valid is 1 it stays 1, with its data (and on ``idx_*`` with ``idx_kind`` and
``idx_last``) unchanged, until the beat is transferred. The block obeys this on
``pri_*`` and ``idx_*``, and the merge unit must obey it on ``row_*``. A ready
may rise and fall at any time, and ``row_ready`` does not depend on
``row_valid`` in the same cycle. A ready held low anywhere only delays beats,
and nothing is dropped.

``wm_seq`` is sampled on every ``clk`` edge and may move by any amount in any
cycle. Its meaning is given in the specification, section 7.

2.3 Resets and modes
--------------------

``rst_n`` is asserted asynchronously and released inside the block on a
``clk`` edge. ``row_ready``, ``pri_valid`` and ``idx_valid`` fall in the
cycle in which ``rst_n`` falls, one ``clk`` edge or more before the logic
behind them takes its reset. Their reset copies release at the fifth ``clk``
edge after ``rst_n`` rises in the usual case, never before the logic behind
them. ``row_ready`` then stays low until the first configuration word has
arrived, and each valid until its first beat. ``ahb_resetn`` is synchronous to ``hclk`` and is used directly
as a synchronous reset. The ``hclk`` domain is reset from the first ``hclk``
edge that samples it low, and a transfer in the first ``hclk`` cycle after it
rises is taken. Both clocks
must run while either reset is asserted, and ``hclk`` must run for the ``clk``
domain to take rows after its reset. Either clock may stop outside a reset. A
status value read in the first 32 ``clk`` cycles after ``hclk`` restarts can
date from before the stop. The minimum lengths, and what a reset of
one domain alone does, are derived in the specification, section 9.
``test_mode`` and ``scan_en`` select the ``func``, ``capture`` and ``shift``
modes of the specification, section 9.1.

3. Row beats
============

Byte i of a beat is ``row_data[8i+7:8i]``. The header occupies the low 64 bits
as shown below, and bytes 8 to 31 hold columns.

======  ===========  ====================================
Bits    Field        Meaning
======  ===========  ====================================
23:0    sequence     sequence of the row
55:24   locator      row locator
56      OLD_FOLLOWS  an old-version beat follows this row
57      IS_OLD       this beat is an old version
63:58                ignored
255:64  columns      bytes 8 to 31
======  ===========  ====================================

A row (``IS_OLD`` = 0) leaves on ``pri_*`` unchanged and in order. An
old-version beat (``IS_OLD`` = 1) never leaves on ``pri_*``. Its sequence and
bit 56 are ignored. Pairing, the two error cases and the key encodings are
given in the specification, sections 3 and 4.

4. Index output
===============

4.1 Beat kinds
--------------

Each beat on ``idx_*`` carries its kind, as listed below.

========  ========  ==================================
idx_kind  idx_last  Beat
========  ========  ==================================
0         0         entry, in output form
1         0         filter beat, two 64-bit blocks
2         1         descriptor, the last beat of a run
3                   not used
========  ========  ==================================

A run of n entries leaves as n entry beats in sort order, then B/2 filter
beats in block order, then its descriptor. Runs leave in the order in which
they filled and never interleave. With F = ``MERGE_FANIN``, a run holds 1 to
4F² entries and B is given in the specification, section 6.1. The built design
has F = 10, so a run holds 1 to 400 entries and B is 64 (32 filter beats).

4.2 Entry
---------

An entry beat carries the fields below, with the sequence restored to the
value of the row.

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
127:121  index_id  index ID of the slot
120:57   key       encoded column value
56:25    locator   row locator (of the old-version beat for a delete marker)
24:1     sequence  sequence of the row (of the new row for a delete marker)
0        delete    1 for a delete marker
=======  ========  =========================================================

4.3 Filter beat
---------------

Filter beat k, for k = 0 to B/2 - 1, carries two blocks as below. Bit p of
a block is the filter bit at position p of that block.

======  ============
Bits    Field
======  ============
127:64  block 2k + 1
63:0    block 2k
======  ============

4.4 Descriptor
--------------

The descriptor carries the fields below.

=======  ======  ================================================================
Bits     Field   Meaning
=======  ======  ================================================================
127:112  run     run number, 0 for the first run after a clk reset, wraps at 2^16
111:101  count   entry count n, 1 to 4F²
100:93   blocks  B
92:69    oldest  oldest sequence of the run, in serial order
68:45    newest  newest sequence of the run, in serial order
44:40    fanin   F
39:3             zero
2        idle    closed by the idle threshold
1        config  closed by a configuration word or a FLUSH
0        full    closed because it held 4F² entries
=======  ======  ================================================================

Bit 0 is never set with another flag. Bits 1 and 2 are set together when a
configuration word and an idle close reach the same close (section 8).

5. Registers
============

5.1 Register map
----------------

The registers sit in a 4 KB window addressed by ``ahb_addr``, as listed below.
Every other address is unmapped. Reset values apply after ``ahb_resetn``,
except for the counters, which follow the ``clk`` domain.

+----------+----------+--------+-------------+------------------------------------+
| Address  | Name     | Access | Reset       | Contents                           |
+==========+==========+========+=============+====================================+
| 0x000    | ID       | RO     | 0x4958_0100 | Block identification.              |
+----------+----------+--------+-------------+------------------------------------+
| 0x004    | CTRL     | WO     |             | Commands. Reads 0.                 |
+----------+----------+--------+-------------+------------------------------------+
| 0x008    | IDLE     | RW     | 0           | Idle close threshold.              |
+----------+----------+--------+-------------+------------------------------------+
| 0x010    | SLOT0    | RW     | 0           | Column slot 0.                     |
+----------+----------+--------+-------------+------------------------------------+
| 0x014    | SLOT1    | RW     | 0           | Column slot 1.                     |
+----------+----------+--------+-------------+------------------------------------+
| 0x020    | STATUS   | RO     | see fields  | Handshake and clear state.         |
+----------+----------+--------+-------------+------------------------------------+
| 0x024    | RUNS     | RO     | 0           | Runs whose descriptor has left.    |
+----------+----------+--------+-------------+------------------------------------+
| 0x028    | ERRORS   | RO     | 0           | Pairing errors.                    |
+----------+----------+--------+-------------+------------------------------------+
| 0x02C    | ENTRIES  | RO     | 0           | Entries that have left.            |
+----------+----------+--------+-------------+------------------------------------+

5.2 Fields
----------

The fields of each register are listed below. Bits that are not listed read 0
and ignore writes.

+---------------+--------+--------------+------------------------------------------------------------+
| Register      | Bits   | Field        | Meaning                                                    |
+===============+========+==============+============================================================+
| CTRL          | 0      | FLUSH        | Writing 1 closes the run being filled at the next row      |
|               |        |              | boundary. Writing 0 does nothing.                          |
+---------------+--------+--------------+------------------------------------------------------------+
| IDLE          | 19:0   | THRESHOLD    | Closes the run after this many clk cycles of idle row      |
|               |        |              | input. 0 turns the idle close off.                         |
+---------------+--------+--------------+------------------------------------------------------------+
| SLOT0, SLOT1  | 31     | ENABLE       | 1 enables the slot.                                        |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 30:24  | INDEX_ID     | Index ID of the slot's entries.                            |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 20:16  | OFFSET       | Byte offset of the column in the beat, 0 to 31.            |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 9:8    | LENGTH       | Column length L: 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8.  |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 2:0    | TYPE         | 0 unsigned, 1 signed, 2 binary32, 3 binary64, 4 byte       |
|               |        |              | string.                                                    |
+---------------+--------+--------------+------------------------------------------------------------+
| STATUS        | 0      | CONFIG_BUSY  | 1 from an accepted configuration write, or from the end of |
|               |        |              | either reset, until the clk domain has taken the word that |
|               |        |              | carries it. It falls at most 48 clk cycles after the data  |
|               |        |              | phase or the reset ends.                                   |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 1      | CLK_RESET    | 1 while the clk domain is in reset.                        |
+---------------+--------+--------------+------------------------------------------------------------+
|               | 2      | CLEAR_DONE   | 1 once the filter clear after the last clk reset has       |
|               |        |              | ended.                                                     |
+---------------+--------+--------------+------------------------------------------------------------+
| RUNS          | 15:0   | COUNT        | Descriptors that have left on idx_*. Wraps.                |
+---------------+--------+--------------+------------------------------------------------------------+
| ERRORS        | 15:0   | COUNT        | Unpaired old-version beats plus flagged rows followed by a |
|               |        |              | row. Saturates at 0xFFFF. An error is counted when the     |
|               |        |              | beat that settles it leaves the skid buffer.               |
+---------------+--------+--------------+------------------------------------------------------------+
| ENTRIES       | 31:0   | COUNT        | Entry beats that have left on idx_*. Wraps.                |
+---------------+--------+--------------+------------------------------------------------------------+

5.3 Slot writes
---------------

A write to ``SLOT0`` or ``SLOT1`` is refused with an ERROR response, and the
slot keeps its value, when any of the following holds for the written value:

* OFFSET + L > 32
* TYPE > 4
* TYPE is binary32 and L is not 4
* TYPE is binary64 and L is not 8
* ENABLE is 1, the other slot is enabled, and INDEX_ID equals the other slot's

The rules apply whether or not the write enables the slot, except the last.
To swap the index IDs of two enabled slots, one slot must be disabled first.

Every accepted write of ``SLOT0``, ``SLOT1`` or ``IDLE``, and every write of
``CTRL`` with FLUSH set, sends a configuration word to the ``clk`` domain,
even when the value does not change. The word closes the run being filled at
the next row boundary (specification, section 5.8). A write reaches the
``clk`` domain at most 40 ``clk`` cycles after its data phase ends, and
``STATUS.CONFIG_BUSY`` stays 1 until the word's handshake has completed
(section 5.2).

6. Bus behaviour
================

6.1 Transfers
-------------

The slave is AHB-Lite with 32-bit data. A transfer is taken in its address
phase when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are all 1 (NONSEQ
or SEQ). IDLE and BUSY transfers take nothing and get OKAY with no wait state, and a
cycle with ``ahb_sel`` or ``ahb_ready`` low takes nothing.
Burst transfers are served as single transfers at their addresses. Write data
is sampled at the end of the first data-phase cycle, and a write takes effect
at the end of its data phase. The responses are listed below.

+--------------------------------------+----------------------------------+------------------------------+
| Transfer                             | Data phase                       | Effect                       |
+======================================+==================================+==============================+
| Size other than 32 bits (ahb_size    | ERROR, two cycles                | None.                        |
| not 3'b010), or ahb_addr[1:0] not 0  |                                  |                              |
+--------------------------------------+----------------------------------+------------------------------+
| Read of a mapped register            | OKAY, no wait state              | ahb_rdata holds the          |
|                                      |                                  | register.                    |
+--------------------------------------+----------------------------------+------------------------------+
| Read of an unmapped address          | OKAY, no wait state              | ahb_rdata is 0.              |
+--------------------------------------+----------------------------------+------------------------------+
| Write of IDLE or CTRL                | OKAY, no wait state              | As in section 5.             |
+--------------------------------------+----------------------------------+------------------------------+
| Write of SLOT0 or SLOT1              | One wait state, then OKAY or a   | As in section 5, or none     |
|                                      | two-cycle ERROR (section 5.3)    | after ERROR.                 |
+--------------------------------------+----------------------------------+------------------------------+
| Write of a read-only register or an  | OKAY, no wait state              | Ignored.                     |
| unmapped address                     |                                  |                              |
+--------------------------------------+----------------------------------+------------------------------+

The signals of each data-phase cycle are shown below.

==========  =====  ============  ========
Response    Cycle  ahb_readyout  ahb_resp
==========  =====  ============  ========
OKAY        1      1             0
Wait state  1      0             0
ERROR       1      0             1
ERROR       2      1             1
==========  =====  ============  ========

A slot write therefore takes two cycles when accepted and three when refused.
The wait state is needed because the slot check uses the write data, which
arrives within the data phase, while ``ahb_readyout`` must come from a
register to meet its budget. A transfer presented while ``ahb_readyout`` is 0
is not taken, because ``ahb_ready`` is then 0.

6.2 Reset
---------

The reset is synchronous. From the first ``hclk`` edge that samples
``ahb_resetn`` low, ``ahb_readyout`` is 1, ``ahb_resp`` is OKAY,
``ahb_rdata`` is 0 and no transfer is taken. In the cycle in which
``ahb_resetn`` falls the outputs still show the response of the previous edge.
A transfer whose data phase is cut by the reset has no effect. The first
transfer presented after ``ahb_resetn`` rises is taken, and it sees the reset
values. ``STATUS.CLK_RESET`` reads 1 in the first two ``hclk`` cycles after
the rise (section 7). During a ``clk`` reset alone the
bus works normally: writes are stored and sent to the ``clk`` domain once its
reset ends, ``STATUS.CLK_RESET`` reads 1, and the counters read 0.

7. Status lag
=============

``RUNS``, ``ERRORS``, ``ENTRIES`` and ``STATUS.CLEAR_DONE`` come from the
``clk`` domain in one status word, which is sent again as soon as the previous
one has been acknowledged. A value read on the bus is at most 32 ``clk``
cycles old at the end of its address phase, and two registers read one after
the other may come from different words. After an ``hclk`` reset alone these
fields read 0 until the first status word arrives, at most 32 ``clk`` cycles
after the reset ends. ``STATUS.CLK_RESET`` follows the ``clk`` reset
within three ``clk`` cycles and three ``hclk`` cycles (9 ns), because the ``clk``
domain registers its reset before it crosses. After an ``hclk`` reset it reads
1 for two ``hclk`` cycles, until its synchronizer has seen the ``clk``
domain. ``STATUS.CONFIG_BUSY`` belongs to the ``hclk``
domain and has no lag, so a read right after a configuration write returns
it as 1.

8. Requests that meet
=====================

The outcome wherever requests can meet on one address or resource is given
below. Where the order is free, the table says so.

+--------------------------------------+------------------------------------------------------------------+
| Case                                 | Outcome                                                          |
+======================================+==================================================================+
| Configuration write between a        | The new configuration applies from the row boundary after the    |
| flagged row and its old-version beat | old-version beat, or before the next row if a row comes instead. |
|                                      | The flagged row, and its old-version beat if one comes, are      |
|                                      | extracted under the old configuration, and the run closes at     |
|                                      | that boundary.                                                   |
+--------------------------------------+------------------------------------------------------------------+
| Configuration write during a run     | Rows accepted before the word arrives use the old configuration. |
|                                      | The run closes at the first row boundary after arrival, with     |
|                                      | flag bit 1, and the next run uses the new configuration. A new   |
|                                      | IDLE threshold applies from the arrival.                         |
+--------------------------------------+------------------------------------------------------------------+
| Several configuration writes close   | They may arrive as one word, which closes the run once. The clk  |
| together                             | domain then sees only the last values, and an intermediate       |
|                                      | configuration may never be used.                                 |
+--------------------------------------+------------------------------------------------------------------+
| FLUSH during a fill                  | The run being filled closes at the next row boundary, with flag  |
|                                      | bit 1. If it holds no entries nothing happens and no descriptor  |
|                                      | is sent.                                                         |
+--------------------------------------+------------------------------------------------------------------+
| FLUSH during a merge or while a run  | Merging and release are not affected. FLUSH closes only the run  |
| waits for the watermark              | being filled and never releases a run ahead of the watermark.    |
+--------------------------------------+------------------------------------------------------------------+
| FLUSH while a flagged row waits for  | The close waits for that beat or for the next row.               |
| its old-version beat                 |                                                                  |
+--------------------------------------+------------------------------------------------------------------+
| A full close and a configuration     | The run closes at its last entry with flag bit 0 alone. The      |
| word, FLUSH or idle close at the     | word or idle close then finds an empty run and does nothing, so  |
| same row boundary                    | no empty run and no second descriptor is made.                   |
+--------------------------------------+------------------------------------------------------------------+
| A configuration word or FLUSH and an | One run closes, with flag bits 1 and 2 set. With the skid buffer |
| idle close in one cycle              | empty and room in the entry path, a close takes effect in the    |
|                                      | cycle after its request arrives, so a request that arrives one   |
|                                      | cycle or more later starts a close of its own. That close takes  |
|                                      | the beats that the port took in between, or finds an empty run   |
|                                      | and does nothing, and the earlier run carries the flag of the    |
|                                      | earlier request alone (specification, section 5.8).              |
+--------------------------------------+------------------------------------------------------------------+
| A close request while another close  | It joins the waiting close, and one run closes with the flag of  |
| waits                                | each request. A close waits while a beat that the port took      |
|                                      | before the latest request is still in the skid buffer            |
|                                      | (``pri_ready`` low), while the entry path has no room (the fill  |
|                                      | has no region, as when three runs wait for the watermark), or    |
|                                      | while a flagged row waits for its old-version beat. Beats that   |
|                                      | the port takes between the two requests belong to the closing    |
|                                      | run and keep its configuration, so two FLUSHes with a row        |
|                                      | between them can close one run.                                  |
+--------------------------------------+------------------------------------------------------------------+
| Old-version beats while              | An old-version beat takes no place in the pass-through. The row  |
| ``pri_ready`` is low                 | input takes beats until the pass-through holds six rows, and the |
|                                      | skid buffer then holds two more beats of any kind. A flagged row |
|                                      | in the skid buffer has not been taken, so the idle counter runs. |
|                                      | When the last beat taken before ``pri_ready`` rises is a flagged |
|                                      | row, a waiting close also waits for its old-version beat, which  |
|                                      | joins the closing run under the old configuration.               |
+--------------------------------------+------------------------------------------------------------------+
| wm_seq moves in the cycle a run      | No effect on that run, whose newest sequence is fixed at the     |
| closes                               | close. Coverage is evaluated with the registered wm_seq of each  |
|                                      | cycle, and pass 2 starts in the first cycle in which all its     |
|                                      | conditions hold.                                                 |
+--------------------------------------+------------------------------------------------------------------+
| wm_seq moves back after covering a   | A pass 2 that has started goes on. A run that has not started    |
| run                                  | waits until it is covered again.                                 |
+--------------------------------------+------------------------------------------------------------------+
| AHB transfer during ahb_resetn       | Not taken. From the first hclk edge that samples ahb_resetn low, |
|                                      | ahb_readyout is 1, ahb_resp OKAY and ahb_rdata 0. In the cycle   |
|                                      | in which ahb_resetn falls the previous response still shows.     |
+--------------------------------------+------------------------------------------------------------------+
| AHB transfer in the first hclk cycle | Taken, with the reset values.                                    |
| after ahb_resetn                     |                                                                  |
+--------------------------------------+------------------------------------------------------------------+
| AHB transfer during rst_n alone      | Taken normally. Written configuration reaches the clk domain     |
|                                      | after its reset ends.                                            |
+--------------------------------------+------------------------------------------------------------------+
| rst_n during a configuration         | No part of the word is used. The whole configuration is sent     |
| transfer                             | again after the reset ends, and row_ready stays 0 until it       |
|                                      | arrives.                                                         |
+--------------------------------------+------------------------------------------------------------------+
| ahb_resetn during a configuration    | The clk domain keeps a whole configuration (the old one or the   |
| transfer                             | word in flight) until the word resent after the reset, with the  |
|                                      | slots disabled, arrives and closes the run.                      |
+--------------------------------------+------------------------------------------------------------------+
| Read directly after a write to the   | Returns the value that the write left, the new value or, after   |
| same register                        | an ERROR, the old one.                                           |
+--------------------------------------+------------------------------------------------------------------+
| Two merge leaves request one bank,   | Each group returns one word per cycle. The leaf with the fewest  |
| or one macro group, in one cycle     | filled slots is served first, ties going to the lowest leaf      |
|                                      | number, and each leaf's requests to a group are served in the    |
|                                      | order made. Only timing changes, never the output.               |
+--------------------------------------+------------------------------------------------------------------+
| Fill and merge on one macro, or      | Cannot happen. The fill and each pass own separate regions, and  |
| filter build and drain on one macro  | consecutive runs build their filters in different macros.        |
+--------------------------------------+------------------------------------------------------------------+
| A region frees while both the fill   | The fill takes it, unless it is the last free region and the     |
| and pass 1 want it                   | other two hold full runs, in which case pass 1 takes it          |
|                                      | (specification, section 5.3).                                    |
+--------------------------------------+------------------------------------------------------------------+
| Entries equal in index ID, key,      | Order free. This includes an insert and a delete marker equal in |
| locator and sequence                 | those fields.                                                    |
+--------------------------------------+------------------------------------------------------------------+
| Old-version beat after a row that    | Unpaired. It is dropped and counted in ERRORS.                   |
| has already paired                   |                                                                  |
+--------------------------------------+------------------------------------------------------------------+
