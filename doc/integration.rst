=================================
Catfish-IXM Integration Notes
=================================

1. Block
========

Catfish-IXM is the secondary-index maintenance engine of the storage offload
chip. One instance sits in each of the four compaction lanes, between the
compaction merge unit at its west edge and the write path at its east edge.
The fabric's AHB-Lite port, the clocks, the resets and the scan ports enter at
the middle of the south edge.

The block is one flat level in ASAP7 at 1.0 GHz. The level, its top module and
its sign-off configuration are all named ``catfish_ixm``. It contains 12
``fakeram_256x128`` and 2 ``fakeregfile_128x64`` macros and is built at
merge-tree fan-in F = 10. The first synthesis at F = 10 gave 51,121 cells,
macros included (run 01, fan-in selection). The function is given in the
specification and everything seen at the ports in the interface description.

The block is signed off: the whole sign-off gave SIGNOFF PASS on the layout
of commit c78d08b (run 04), and the project's own checks pass on it (run 05).
The README lists the narrow passes and the known weaknesses. Every figure that
rests on the kit's abstract SRAM models is an estimate (section 7).

2. Hand-off views
=================

The views are written by the make targets of the project, with the layout
stages in ``build/pnr``. They are listed below with their paths as the
Makefile and the layout make include define them.

+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| View                 | Path                                       | Make target     | Notes                                  |
+======================+============================================+=================+========================================+
| GDS                  | ``build/pnr/catfish_ixm.gds``              | ``final``       | The two SRAM cells are empty, because  |
|                      |                                            |                 | the kit has no layout for them.        |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| Netlist              | ``build/pnr/catfish_ixm.v``                | ``final``       | Routed netlist without fill cells.     |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| DEF                  | ``build/pnr/catfish_ixm.def``              | ``final``       | Routed layout.                         |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| SPEF                 | ``build/pnr/catfish_ixm.spef``             | ``final``       | Written by the finishing stage beside  |
|                      |                                            |                 | the netlist.                           |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| LEF abstract         | ``build/pnr/views/catfish_ixm.lef``        | ``views``       | Pins, obstructions and M9 supply pins. |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| Liberty timing model | ``build/pnr/views/catfish_ixm_slow.lib``,  | ``views``       | One session for each corner, from an   |
| of the ports         | ``build/pnr/views/catfish_ixm_fast.lib``   |                 | SDC without the driving cells.         |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| SDC per mode         | ``constraints/func.sdc``,                  | none            | Kept in the repository and used as     |
|                      | ``constraints/capture.sdc``,               |                 | they stand by sign-off, one file for   |
|                      | ``constraints/shift.sdc``                  |                 | each mode.                             |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+
| Clock schedule       | ``build/checks/clock/clock_schedule.rpt``  | ``check-clock`` | Measured latency, target and deviation |
|                      |                                            |                 | at each SRAM clock pin and port        |
|                      |                                            |                 | register.                              |
+----------------------+--------------------------------------------+-----------------+----------------------------------------+

The clock schedule is written by the project's clock-schedule script, which
also lists every clock sink in ``build/checks/clock/clock_latency.tsv``. It
measures the routed netlist with its SPEF once ``final`` has run, and the
synthesized netlist with ideal clocks before that, so only a run after
``final`` gives the hand-off figures. On the layout of run 04 the SRAM clock
pins measured 263 to 281 ps against their 240 ps target and the clk flops 310
to 348 ps against 290 ps, within the 80 ps window and under the 350 ps cap.
Run 04's record lists the latency at each SRAM clock pin.

3. Outline and pins
===================

The run-buffer macros stand along the north edge, and a band of logic with the
clock spine runs along the south edge (the specification, section 10). The
plan's estimate of the core is about 463 × 116 µm. The floorplan keeps the core
height of 116 µm and sizes the width from the synthesized netlist at 52%
utilization. The outline frozen at F = 10 is a die of 479.736 × 118.260 µm
with a core of 477.576 × 116.100 µm, at 51.96% utilization at the floorplan
(run 04).

The pins stand on the edges listed below.

===================  ======================================================  ======
Edge                 Pins                                                    Layers
===================  ======================================================  ======
West                 ``row_*``, over the full height                         M4, M6
East                 ``pri_*``, ``idx_*``, ``wm_seq``                        M4, M6
South, x 200 to 265  clocks, resets, ``test_mode``, ``ahb_*``, ``scan_*``    M5, M7
North                none
===================  ======================================================  ======

The south span is given at a core width of 463 µm and scales with the width.
Signals route on M1 to M7, and M8 and M9 carry power only.

4. Power
========

The supply pins ``VDD`` and ``VSS`` are on M9, along the block's vertical M9
straps. The grid runs from the M1 and M2 rails up through straps on M5 to M9
(the specification, section 10.4). Static IR drop is at most 2% per rail, and
the whole 2% is spent inside the block.

The IR analysis adds the macro power below. The kit's SRAM models give no
power, so these figures are estimates.

==========================  =====  ===================  ==========
Macro                       Count  Each (mW, estimate)  Total (mW)
==========================  =====  ===================  ==========
``fakeram_256x128``         12     3.5                  42.0
``fakeregfile_128x64``      2      1.5                  3.0
Total                                                   45.0
==========================  =====  ===================  ==========

The activity for the standard-cell power comes from the testbench's workload
run. No power figure of a run is recorded yet.

5. Port timing
==============

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, asynchronous to each other,
and both at 100 MHz in the shift mode. The port budgets below are the external
delay, counted from the mean clock arrival at the port registers, and apply in
the ``func`` and ``capture`` modes. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

===========  =====  =====  ============
Ports        Edge   Clock  Budget
===========  =====  =====  ============
``row_*``    west   clk    400 ps
``pri_*``    east   clk    500 ps
``idx_*``    east   clk    500 ps
``wm_seq``   east   clk    450 ps
``ahb_*``    south  hclk   1.0 ns
``scan_*``   south  both   30% of 10 ns
===========  =====  =====  ============

In the shift mode every port is held to 30% of the 10 ns period. Every output
is driven from a register through little logic and every input reaches a
register through little logic. The one path from an input to an output is the
reset, because ``rst_n`` lowers ``row_ready``, ``pri_valid`` and ``idx_valid``
at once, and it is bounded at 1.0 ns. The scheduled latency of the port
registers is 290 ps (the specification, section 11).

6. Requirements on the neighbours
=================================

6.1 Write path
--------------

The write path must cover every row with ``wm_seq`` within 1,142 ``clk``
cycles of the row's acceptance on ``row_*``. This is the watermark lag limit at
the built F = 10 (the specification, section 8.2). A longer lag slows the row
input through ``row_ready`` and never reorders or drops anything. ``wm_seq`` is
sampled on every ``clk`` edge and may move by any amount in any cycle. At this
lag the testbench's workload gave 466 entries per 1,000 cycles in the sign-off
bench run at commit 4142be8, against the rated 400.

6.2 Row input and outputs
-------------------------

``row_*``, ``pri_*`` and ``idx_*`` are valid/ready interfaces. Once valid is 1
it stays 1 with its data until the beat is transferred, and the merge unit must
keep this rule on ``row_*``. A ready may fall at any time and only delays
beats. After a ``clk`` reset ``row_ready`` stays low until the first
configuration word has arrived from the register side.

6.3 Resets
----------

Both resets are active low. Both clocks must run while either reset is
asserted, and ``hclk`` must run for the ``clk`` domain to take rows after its
reset. The two resets are listed below with what each does alone.

+----------------+--------------------+--------------------------------+------------------------------------------+
| Reset          | Minimum length     | Timing                         | Alone                                    |
+================+====================+================================+==========================================+
| ``rst_n``      | 16 ``clk`` cycles  | Asserted asynchronously,       | Empties the ``clk`` domain. Runs in      |
|                |                    | released on a ``clk`` edge     | progress and rows in the pipelines are   |
|                |                    | inside the block.              | lost, the counters clear and the filter  |
|                |                    |                                | macros are cleared (128 cycles). The     |
|                |                    |                                | registers keep their values and the      |
|                |                    |                                | configuration is sent again.             |
+----------------+--------------------+--------------------------------+------------------------------------------+
| ``ahb_resetn`` | 4 ``hclk`` cycles  | Synchronous to ``hclk``. The   | Returns the registers to their reset     |
|                |                    | bus outputs take their reset   | values (slots disabled, IDLE 0). The     |
|                |                    | values from the first ``hclk`` | ``clk`` domain keeps running until the   |
|                |                    | edge that samples it low.      | resent word arrives, which disables the  |
|                |                    |                                | slots and closes the run in progress.    |
+----------------+--------------------+--------------------------------+------------------------------------------+

The minimum lengths are derived in the specification, section 9.2, and
include the register that each domain puts on its own reset before it crosses
to the other clock.

6.4 Register bus
----------------

A write to ``SLOT0`` or ``SLOT1`` takes one wait state, in which
``ahb_readyout`` is low, ``ahb_resp`` is OKAY and the write data is sampled.
OKAY follows, or the two-cycle ERROR response when the slot check refuses the
write. Every other transfer has no wait state, and a transfer of the wrong size
or alignment gets the two-cycle ERROR. ``ahb_readyout``, ``ahb_resp`` and
``ahb_rdata`` come from registers only. A configuration write reaches the
``clk`` domain at most 40 ``clk`` cycles after its data phase ends, which
``STATUS.CONFIG_BUSY`` shows.

6.5 Test
--------

``test_mode`` is static, 0 in the functional mode and 1 in the capture and
shift modes. ``scan_en`` selects the shift. The 16 scan chains are stitched in
layout, so ``scan_in`` is unused and ``scan_out`` tied to zero in the RTL.

7. Estimates and open items
===========================

The figures below rest on the kit's abstract SRAM models and stay estimates in
every result, sign-off included:

* the macros' timing, and with it the estimate of the refill read return,
* the macros' clock target of 240 ps, which takes their internal clock delay
  as their 50 ps hold window,
* the macro power in the IR analysis (section 4).

The synthesized netlist after the timing work on the RTL holds 60,733 cells
(run 04). The list of open sign-off items is empty, and the README lists the
narrow passes.
