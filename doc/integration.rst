=================================
Catfish-IXM Integration Notes
=================================

1. Block
========

Catfish-IXM is the secondary-index maintenance engine of the storage offload
chip. One instance sits in each of the four compaction lanes, between the
compaction merge unit at its west edge and the write path at its east edge.
The fabric's AHB-Lite port, the clocks, the resets and the scan ports enter at
the middle of the south edge. The function is given in the specification and
everything seen at the ports in the interface description.

The block is one flat hard macro in ASAP7 at 1.0 GHz, named ``catfish_ixm``
as level, top module and sign-off configuration. It holds 12
``fakeram_256x128`` and 2 ``fakeregfile_128x64`` macros and 60,482 standard
cells after synthesis, at merge-tree fan-in F = 10.

Every figure below comes from the layout that the whole sign-off judged in
run 24 (the layout of commit dd160f7), which a clean checkout of release 1.1
rebuilds and signs off in run 27. Figures that rest on the kit's
abstract SRAM models are estimates (section 9).

2. Outline, pins and supplies
=============================

The outline is listed below.

====================  ====================================  ======
Item                  Value                                 Run
====================  ====================================  ======
Die                   479.736 × 118.260 µm (56,733.6 µm²)   11
Core                  477.576 × 116.100 µm, 1.08 µm margin  11
Utilization           51.96% at the floorplan               11
Signal layers         M1 to M7                              11
Supply layers         M8 and M9, pins on M9                 11
====================  ====================================  ======

The pins stand on three edges, at the die's edge, as listed below by
interface. Spans are along the edge, in µm from the die's south-west corner.

===============================  ======  =====  ============  =======
Pins                             Edge    Count  Layers        Span
===============================  ======  =====  ============  =======
``row_data``, ``row_valid``,     west    258    M4, M6        y 1.3 to
``row_ready``                                                 116.9
``pri_data``, ``pri_valid``,     east    258    M4, M6        y 1.2 to
``pri_ready``                                                 73.1
``idx_data``, ``idx_kind``,      east    133    M6            y 73.4 to
``idx_last``, ``idx_valid``,                                  110.4
``idx_ready``
``wm_seq``                       east    24     M6            y 110.6 to
                                                              117.1
``ahb_*``                        south   87     M5, M7        x 207.6 to
                                                              239.3
``hclk``, ``clk``                south   2      M7            x 239.7,
                                                              240.9
``rst_n``, ``test_mode``         south   2      M5, M7        x 242.4,
                                                              243.3
``scan_en``, ``scan_in``,        south   33     M5, M7        x 244.2 to
``scan_out``                                                  274.0
===============================  ======  =====  ============  =======

The north edge has no pins, so that the run-buffer macros can stand on it.
The LEF abstract covers the whole die with obstructions on M1 to M9, so the
chip routes nothing across the block and joins it only at its pins.

``VDD`` and ``VSS`` are on M9, as the block's own vertical straps of 1.6 µm,
each rail at a 10.8 µm pitch, over the full core height (y 1.07 to
117.19 µm). Sign-off counts 44 ``VDD`` and 45 ``VSS`` pin shapes (run 24). The chip's grid must join every strap of
both rails, from bumps or its own straps, because the block's drop figure
takes each strap as a source. The grid inside the block is sized in the
specification, section 10.5.

3. Hand-off views
=================

One make target, ``make handoff``, builds every view from a clean checkout
into ``build/handoff``, and ``make handoff RUN=N`` names the run in the clock
schedule. Nothing generated is committed. The views other than the timing
models are listed below.

==========================================  ==================================================
File in ``build/handoff``                   Content
==========================================  ==================================================
``catfish_ixm.gds``                         GDS of the routed layout. The two SRAM cells stay
                                            empty, because the kit has no layout for them.
``catfish_ixm.lef``                         LEF abstract: pins, obstructions, M9 supply pins
``catfish_ixm.v``                           Routed netlist, without fill cells
``catfish_ixm.def``                         Routed layout
``catfish_ixm.spef``                        Parasitics extracted from the routed layout
``catfish_ixm_func.sdc``,                   Constraints of each mode as the timer applies
``catfish_ixm_capture.sdc``,                them at SS, port drivers and loads included
``catfish_ixm_shift.sdc``
``catfish_ixm_clock_schedule.rpt``          Clock schedule: target, measured latency and
                                            deviation at each SRAM clock pin and port
                                            register, with run and commit
==========================================  ==================================================

The timing models are Liberty files of one cell, ``catfish_ixm``, one file
for each mode and corner as listed below. Each library is named as its file
without the suffix, and a chip timer reads the file of the mode and corner
that it times.

===========  =================================  =================================
Mode         SS                                 FF
===========  =================================  =================================
``func``     ``catfish_ixm_func_slow.lib``      ``catfish_ixm_func_fast.lib``
``capture``  ``catfish_ixm_capture_slow.lib``   ``catfish_ixm_capture_fast.lib``
``shift``    ``catfish_ixm_shift_slow.lib``     ``catfish_ixm_shift_fast.lib``
===========  =================================  =================================

Each model is written in a layout session of its own with only its corner
loaded, because a second corner would lend the fast model the slow
clock-to-output times and hide hold misses at the chip. It is written from
its mode's constraints without the port drivers, which would otherwise count
into every arc. The session stops when a second corner is loaded or a driver
is left in the applied constraints, and ``make views-bad`` shows both stops.
Two inputs of one gate that carry one signal are timed one by one, as the
sign-off timer times them.

``make model-check`` compares each model with flat timing of the routed block
in its mode at its corner, by port group. The groups are the data ports by
prefix and direction, the scan inputs, the scan outputs, ``scan_en`` and
``rst_n``. Every group's worst setup and hold slack through the model must lie
within 5 ps of the reference, which is flat timing without the removal of
clock reconvergence pessimism and with ``rst_n`` timed as an input at 0 ps of
``clk`` in place of its bound. A Liberty arc can neither take credit for a
clock path shared inside the block nor leave out the clock latency inside it.
A group without a constrained path, such as ``scan_en`` under case analysis
or the hold of ``rst_n``, passes only where neither side has one. ``make
model-check-bad`` judges the shift mode with the ``func`` model and the slow
corner with the fast model, and must see both fail.

On the release 1.1 layout every model lies within 0.7 ps of the reference
(``make model-check`` on the layout of run 24), as listed below. The outputs
of the models are up to 28.2 ps worse than flat timing with the credit
(``scan_out``; 12.2 ps on the data outputs), which is the safe side.

===========  ======  ===========================  ======================
Mode         Corner  Largest difference from the  Outputs, model less
                     reference (ps)               flat timing (ps)
===========  ======  ===========================  ======================
``func``     SS      -0.7                         -28.2
``func``     FF      -0.4                         -16.0
``capture``  SS      -0.6                         -28.2
``capture``  FF      -0.4                         -16.0
``shift``    SS      -0.6                         -28.2
``shift``    FF      -0.4                         -16.0
===========  ======  ===========================  ======================

In the ``capture`` mode the model check cannot tell the ``shift`` model from
the ``capture`` model, because the two time alike there (run 17).

4. Clocks and schedule
======================

The clocks are listed below. Both enter mid-south on M7.

==========  ========  ==========================  ======================================
Clock       Period    Modes                       Use
==========  ========  ==========================  ======================================
``clk``     1.0 ns    ``func``, ``capture``       core clock, every unit but the bus
``hclk``    2.0 ns    ``func``, ``capture``       AHB-Lite register slave, asynchronous
``clk``,    10 ns     ``shift``                   scan shift, one source for both
``hclk``
==========  ========  ==========================  ======================================

The schedule gives each sink class a target latency from the clock port at SS
with the late derate (the specification, section 11). The SRAM clock pins are
scheduled 50 ps ahead of the flops, so that the read data leaves the macro
early in the cycle. The measured latencies of run 24 are summarized below by
sink class and by port group. The SRAM figures rest on the kit's abstract
SRAM model and are estimates.

=========================  =====  =====  ===========  ===========  ===========  ===========
Sink class or port group   Clock  Sinks  Target (ps)  Min (ps)     Max (ps)     Mean (ps)
=========================  =====  =====  ===========  ===========  ===========  ===========
clk flops                  clk    19505  290          284.8        318.9        298.5
SRAM clock pins            clk    16     240          222.1        250.4        238.8
hclk flops                 hclk   257    78           76.1         79.9         78.3
``row_*`` inputs           clk    518    290          290.1        300.0        292.8
``row_*`` outputs          clk    2      290          298.1        298.1        298.1
``pri_*`` inputs           clk    2      290          308.2        310.7        309.4
``pri_*`` outputs          clk    258    290          305.2        308.3        306.7
``idx_*`` inputs           clk    51     290          304.6        313.1        307.7
``idx_*`` outputs          clk    132    290          307.9        312.4        309.3
``wm_seq``                 clk    24     290          309.1        313.3        311.7
``ahb_*`` inputs           hclk   87     78           76.1         79.3         78.2
``ahb_*`` outputs          hclk   34     78           76.7         79.0         78.0
=========================  =====  =====  ===========  ===========  ===========  ===========

Insertion is at most 318.9 ps against the 350 ps cap, and every sink lies
within 46.8 ps (``clk``) and 3.8 ps (``hclk``) of one offset from its target,
against a window of 80 ps (run 24). The ``hclk`` target is the mean of its
tree as built, because no path times ``hclk`` against ``clk`` and the bus
budgets count from the mean arrival (the specification, section 11). The
schedule view lists every SRAM clock pin and port register.

5. Port timing
==============

The port budgets below are the external delay on each side of the port,
counted from the mean clock arrival at the block's port registers. They apply
in the ``func`` and ``capture`` modes. In the ``shift`` mode every port is
held to 30% of the 10 ns period. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF in the block's own
constraints.

===========  =====  =====  ============  ===========  ==========
Ports        Edge   Clock  Budget (ps)   Setup slack  Hold slack
                                         at SS (ps)   at FF (ps)
===========  =====  =====  ============  ===========  ==========
``row_*``    west   clk    400           +77.1        +19.2
``pri_*``    east   clk    500           +64.4        +29.0
``idx_*``    east   clk    500           +48.0        +29.0
``wm_seq``   east   clk    450           +202.5       +27.9
``ahb_*``    south  hclk   1,000         +448.5       +11.6
===========  =====  =====  ============  ===========  ==========

The slacks are the worst of each group's inputs and outputs in the layout
tool's flat timing (``make port-report`` on the layout of run 24), with the
parasitics that the flow extracts and the clear pins' arcs timed. The worst
setup slack of ``row_*``, ``pri_*`` and ``idx_*`` is that of ``rst_n``'s
one-period bound through the reset copies to ``row_ready``, ``pri_valid``
and ``idx_valid``; the worst paths launched by ``clk`` to those three pins
have 335.8, 233.7 and 240.2 ps. The first and last register of every
``row_*``, ``pri_*``, ``idx_*`` and ``wm_seq`` port stands in a strip along
the port's edge, and the register, reset copy and gate behind each of
``row_ready``, ``pri_valid`` and ``idx_valid`` stand within 14 µm of its pin,
so this timing does not depend on the inside of the block. The mean distance
from pin to register is 18 to 36 µm for the buses and ``wm_seq`` (run 24).

The Liberty models give the same slack as the flat timing within 0.7 ps on
every group at both corners, once clock reconvergence pessimism is left out of
the flat timing (section 3). With it, the flat timing of outputs is up to
28.2 ps better, because it credits the clock trunk shared by
the launching register and the reference of the budgets, which lies inside
the block. The model is pessimistic by that amount and never optimistic.

At the chip's level the budgets become plain delays. An input delay is the
budget plus the mean clock arrival of the port registers (late for setup,
early for hold), and an output delay is the budget less it (early for setup,
late for hold). At SS these arrivals are the means of section 4 and are listed per
register in the schedule view. The
model's arcs carry no on-chip derate, so the chip must put its own cell
derate (5% in the block's constraints) on the instance.

The one path from an input to an output is the reset, because ``rst_n``
lowers ``row_ready``, ``pri_valid`` and ``idx_valid`` at once, and it is
bounded at 1.0 ns.

That bound leaves out the clock latency inside the block, which a Liberty arc
cannot do. The models' arcs from ``rst_n`` count from the block's ``clk`` pin
and hold the insertion delay, so the chip must time ``rst_n`` at the block as
an input against ``clk``. A bound of the block's form put on the model's pin
reads up to 242.7 ps optimistic at SS (run 17).

6. Resets
=========

Both resets are active low. Both clocks must run while either reset is
asserted, and ``hclk`` must run for the ``clk`` domain to take rows after its
reset. Either clock may stop outside a reset, with the effect on status reads
that the interface description, section 2.3, gives. The two resets are listed below with what each does alone.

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

The minimum lengths are derived in the specification, section 9.2. While
``rst_n`` is asserted no ``clk`` port takes a transfer: ``row_ready``,
``pri_valid`` and ``idx_valid`` are low, so a beat of the merge unit waits on
``row_*`` and the write path sees no beat on ``pri_*`` or ``idx_*``. The rows
of a run in progress may already have left on ``pri_*``, and their index
entries are lost, so the write path must not wait for them after a ``clk``
reset. While ``ahb_resetn`` is asserted ``ahb_readyout`` is high with OKAY and
no transfer is taken.

7. Write path and neighbours
============================

The write path must cover every row with ``wm_seq`` within 1,142 ``clk``
cycles of the row's acceptance on ``row_*``. This is the watermark lag limit
at the built F = 10 (the specification, section 8.2). A longer lag slows the
row input through ``row_ready`` and never reorders or drops anything.
``wm_seq`` is sampled on every ``clk`` edge and may move by any amount in any
cycle. At this lag the testbench's workload gave 466 entries per 1,000
cycles in the sign-off bench of run 24, against the rated 400.

``row_*``, ``pri_*`` and ``idx_*`` are valid/ready interfaces. Once valid is 1
it stays 1 with its data until the beat is transferred, and the merge unit must
keep this rule on ``row_*``. A ready may fall at any time and only delays
beats. After a ``clk`` reset ``row_ready`` stays low until the first
configuration word has arrived from the register side.

A write to ``SLOT0`` or ``SLOT1`` takes one wait state, in which
``ahb_readyout`` is low, ``ahb_resp`` is OKAY and the write data is sampled.
OKAY follows, or the two-cycle ERROR response when the slot check refuses the
write. Every other transfer has no wait state, and a transfer of the wrong size
or alignment gets the two-cycle ERROR. ``ahb_readyout``, ``ahb_resp`` and
``ahb_rdata`` come from registers only. A configuration write reaches the
``clk`` domain at most 40 ``clk`` cycles after its data phase ends, and
``STATUS.CONFIG_BUSY`` stays 1 until the word's handshake has completed
(interface description, section 5.2).

``test_mode`` is static, 0 in the functional mode and 1 in the capture and
shift modes. ``scan_en`` selects the shift. The 16 scan chains of 1,233 or
1,234 flops are stitched in layout, so ``scan_in`` is unused and ``scan_out``
tied to zero in the RTL. One chain starts with the ``hclk`` flops and passes
to ``clk`` flops through a lockup latch, and the tester drives both clocks
from one source in shift.

8. Power and IR drop
====================

The block's power at the testbench's workload, at the signed-off period and
with the extracted parasitics, is 106.0 mW (run 24), an estimate because
the macros' share is taken from the requirements. The IR analysis adds the
macro power below, as the kit's SRAM models give none.

==========================  =====  ===================  ==========
Macro                       Count  Each (mW, estimate)  Total (mW)
==========================  =====  ===================  ==========
``fakeram_256x128``         12     3.5                  42.0
``fakeregfile_128x64``      2      1.5                  3.0
Total                                                   45.0
==========================  =====  ===================  ==========

The static drop inside the block, from its M9 straps to the cell rails, is
0.71% on ``VDD`` and 0.59% on ``VSS`` of the 0.7 V supply (run 24),
against the block's limit of 2% per rail. This is the share of the chip's
drop budget that the block uses. The chip's own grid and bumps come on top,
up to the M9 straps.

9. Estimates and open items
===========================

The figures below rest on the kit's abstract SRAM models and stay estimates in
every result, sign-off included:

* the macros' timing, and with it the refill read return and the SRAM clock
  pins' schedule,
* the power of the block and the macro power in the IR analysis (section 8).

Hold at FF has 12.3 ps of slack on the layout of release 1.1 (run 24), and
13.5 and 13.6 ps on release 1.3's layouts of the two outlines (runs 39 and
40), 1.8 ps on release 1.4's layout of release 1.1's outline (run 49,
section 12.3), and 7.2 and 12.4 ps on the present layouts of the two
outlines (runs 61 and 59, section 13.2). A chip-level analysis can read hold inside a block a few
picoseconds worse than the block alone, so the chip should keep that margin.

Every other open item and narrow pass of the release is explained in the
section of the specification, the design review or these notes that owns it.

10. Release 1.2: the compact outline
====================================

Release 1.2 adds a second outline of the same block, 67.5% of release 1.1's
die area at the same height, for the chip's lanes. It has the same RTL and
netlist, function, clocks, modes, port budgets, port groups, pin edges and
layers, and the same resets and neighbour rules (sections 5 to 7). Its
figures come from the layout that the whole sign-off judged in run 30
(``catfish_ixm-compact``), which the clean run of release 1.2 rebuilds in
run 33. The specification, section 10.6, gives its floorplan. Sections 1 to
9 hold for it but where this section says otherwise.

10.1 Outline and pins
---------------------

====================  ====================================  ======
Item                  Value                                 Run
====================  ====================================  ======
Die                   323.784 × 118.260 µm (38,290.7 µm²)   30
Core                  321.624 × 116.100 µm, 1.08 µm margin  30
Utilization           77.05% at the floorplan               30
Signal layers         M1 to M7                              30
Supply layers         M8 and M9, pins on M9                 30
====================  ====================================  ======

The west and east pins stand at the same heights as in release 1.1, on the
new east edge at x 323.7 µm. The south pins keep their order and move west
with the narrower core, as listed below (x in µm from the die's south-west
corner, run 30).

===============================  ======  =====  ============  ==================
Pins                             Edge    Count  Layers        Span
===============================  ======  =====  ============  ==================
``row_*``                        west    258    M4, M6        y 1.3 to 116.9
``pri_*``                        east    258    M4, M6        y 1.2 to 73.1
``idx_*``                        east    133    M6            y 73.4 to 110.4
``wm_seq``                       east    24     M6            y 110.6 to 117.1
``ahb_*``                        south   87     M5, M7        x 140.1 to 161.2
``hclk``, ``clk``                south   2      M7            x 161.4, 162.6
``rst_n``, ``test_mode``         south   2      M5, M7        x 163.9, 164.5
``scan_en``, ``scan_in``,        south   33     M5, M7        x 165.1 to 184.9
``scan_out``
===============================  ======  =====  ============  ==================

``VDD`` and ``VSS`` are on M9 as in release 1.1, each rail at a 10.8 µm
pitch from the same offset; sign-off counts 30 pin shapes of each rail
(run 30). The LEF abstract again covers the whole die with obstructions on
M1 to M9.

10.2 Views
----------

``make handoff OUTLINE=compact RUN=N`` builds the same views as section 3
into ``build/handoff-compact``, with the same names; ``make model-check
OUTLINE=compact`` compares its six timing models with flat timing. Every
model lies within 0.6 ps of the reference at SS and 0.3 ps at FF, and its
outputs are up to 29.4 ps worse than flat timing with the credit at SS and
8.6 ps at FF, the safe side (run 33).

10.3 Clocks and schedule
------------------------

The tree is built as in release 1.1 over a core 156 µm narrower, and the
schedule is derived from it: 270 ps for the clk flops and port registers,
220 ps for the SRAM clock pins, and the mean of the hclk tree as built,
101.2 ps, for the hclk flops (the specification, section 11). The chip
balances its clocks to these targets for this outline, 20 ps earlier for clk
and 23 ps later for hclk than for release 1.1. On the layout of run 30 the
clk flops lie at 245.8 to 294.2 ps (mean 268.1), the SRAM clock pins at
207.5 to 225.7 ps (mean 217.2) and the hclk flops at 99.2 to 102.9 ps;
insertion is at most 294.2 ps, and the skew against the schedule 48.4 ps
(clk) and 3.7 ps (hclk), against 80 ps.

10.4 Port timing
----------------

The budgets of section 5 hold unchanged. The worst slack of each group in
the layout tool's flat timing (``make port-report OUTLINE=compact``, run 30):

===========  =====  =====  ============  ===========  ==========
Ports        Edge   Clock  Budget (ps)   Setup slack  Hold slack
                                         at SS (ps)   at FF (ps)
===========  =====  =====  ============  ===========  ==========
``row_*``    west   clk    400           +166.3       +13.7
``pri_*``    east   clk    500           +108.3       +28.2
``idx_*``    east   clk    500           +78.9        +26.0
``wm_seq``   east   clk    450           +259.2       +21.9
``ahb_*``    south  hclk   1,000         +460.9       +11.7
===========  =====  =====  ============  ===========  ==========

As in release 1.1, the worst setup slack of ``row_*``, ``pri_*`` and
``idx_*`` is ``rst_n``'s one-period bound through the reset copies; the
worst paths launched by ``clk`` to ``row_ready``, ``pri_valid`` and
``idx_valid`` have 319.1, 240.0 and 218.5 ps, and their register, copy and
gate stand within 23 µm of the pin.

10.5 Power and IR drop
----------------------

Power at the workload is 106.9 mW (run 30, an estimate as in section 8).
The static drop inside the block is 0.71% on ``VDD`` and 0.82% on ``VSS``
(run 30), against 2% per rail; the ``VSS`` figure is at a macro clock buffer
in the east group's last channel.

10.6 What differs from release 1.1
----------------------------------

* The die is 155.952 µm narrower; the west and east pins keep their heights,
  and the south pins move 67.5 to 89.0 µm west.
* The clock schedule's targets (section 10.3); the chip's clock balance for
  this outline follows them.
* 30 M9 pin shapes of each rail in place of 44 and 45.
* Setup slack at SS +49.0 ps (release 1.1 +39.9), hold at FF +13.1 ps
  (+12.3), hold at SS +33.8 ps (+37.9) (run 30).
* The inside of the block: 8 µm channels in place of 16, a 46 µm center in
  place of 119, and 80.9% utilization at the end against 54.5%.

The compact outline is the denser layout, with 80.9% utilization at the
end, 12.3% of its die asking for more than detailed routing can fill at
global route, and its 8 µm channels at up to 66% of their tracks (runs 29
and 30).
It routed with no violation, and any change of logic should be judged there
first. Its hold at FF is +13.1 ps, and its ``VSS`` drop of 0.82% lies at a
macro clock buffer in a channel (run 30).

11. Release 1.3: macro clock gates
==================================

Release 1.3 gates every macro clock pin by its own access and builds the
``clk`` trunk with four taps (the specification, sections 11 and 11.1), in
both outlines. Function, ports, port timing budgets, pins, outlines and
F = 10 are those of releases 1.1 and 1.2, and every bench run gives the same
beats at the ports, cycle by cycle, as the RTL of release 1.2 (run 38). The
figures of this section come from the sign-offs of runs 39 (release 1.1's
outline) and 40 (compact outline), whose layouts fresh clones rebuilt byte
for byte and signed off in runs 41 and 42, and which passed at the release
bars in runs 44 and 43. Sections 1 to 10 hold but where this section says
otherwise.

11.1 Power
----------

The workload's power by group is listed below for both outlines, before
(run 35) and after the change, from ``make power-breakdown`` on each
sign-off's power results.

================================  ===========  ===========  ===========  ===========
Group (mW)                        Full, 1.2    Full, 1.3    Compact,     Compact,
                                                            1.2          1.3
================================  ===========  ===========  ===========  ===========
Macro clock pins                  43.040       5.218        43.040       5.218
Other macro pins                  0.141        0.151        0.122        0.118
Macro leakage                     1.805        1.805        1.805        1.805
Macro power of the limits         45.000       45.000       45.000       45.000
Clock network                     6.173        4.443        7.487        5.172
Registers                         5.303        5.271        5.307        5.310
Logic                             4.355        4.272        4.038        4.019
Standard-cell leakage             0.152        0.118        0.145        0.129
Total (power_mw)                  105.968      66.276       106.943      66.771
================================  ===========  ===========  ===========  ===========

The macro clock gates take 37.8 mW off each outline, and the four-tap trunk
a further 0.9 mW on release 1.1's outline and 1.1 mW on the compact one
(runs 36 and 37). At the workload a run-buffer bank is clocked in 8 to 17%
of the cycles, a filter macro's write clock in 21 to 24% and its read clock
in 3% (run 35).

The figures rest on the kit's abstract macro models and are estimates:

* The macros' Liberty charges 1.345 pJ on every edge at a clock pin, whether
  or not the macro is accessed. A real macro's saving from a stopped clock
  depends on its own internal clock gating, and may be smaller.
* Sign-off adds the macro power of the limits (3.5 mW for each run-buffer
  macro, 1.5 mW for each filter macro, given for the IR analysis) to every
  macro instance on top of its Liberty power, so 45.0 mW of every total is
  fixed, and the macros are counted twice.
* The activity comes from the workload run without cell delays, so glitch
  power is left out, and sign-off leaves out the energy of the macros' bus
  input pins (0.38 mW at these toggle rates, run 35).

11.2 Clocks and schedule
------------------------

Each macro clock pin is driven by its own clock gate, placed beside the pin
at the end of the pin's delay chain. The chip sees no change at the clock
ports. The schedule of each outline is derived anew from its tree as built,
as listed below, and the hand-off schedule gives the measured latency at
every SRAM clock pin and port register.

=========================  ======================  ======================
Sink class (ps, SS)        Release 1.1's outline   Compact outline
=========================  ======================  ======================
clk flops and port         265 (264.6 as built)    280 (280.0 as built)
registers
SRAM clock pins            215 (211.3 as built)    230 (226.3 as built)
hclk flops                 as built (92.5)         as built (101.2)
Insertion, at most         285.8                   316.9
Skew clk / hclk            39.0 / 5.7              57.0 / 5.4
=========================  ======================  ======================

On the compact outline the four-tap tree is deeper, with insertion 316.9 ps
and skew 57.0 ps against 294.2 and 48.4 ps in release 1.2 (run 37).

11.3 Port timing and IR drop
----------------------------

The budgets of section 5 hold unchanged. The worst slack of each group in
the layout tool's flat timing (``make port-report``, runs 39 and 40) is
listed below, setup at SS and hold at FF. As before, the worst setup of
``row_*``, ``pri_*`` and ``idx_*`` outputs is ``rst_n``'s one-period bound
through the reset copies.

===========  =====  ============  ==============  ==============  ==============  ==============
Ports        Clock  Budget (ps)   Full, setup     Full, hold      Compact,        Compact,
                                  (ps)            (ps)            setup (ps)      hold (ps)
===========  =====  ============  ==============  ==============  ==============  ==============
``row_*``    clk    400           +72.1           +28.3           +191.8          +21.1
``pri_*``    clk    500           +97.1           +36.9           +67.6           +37.6
``idx_*``    clk    500           +66.8           +39.7           +54.8           +35.1
``wm_seq``   clk    450           +178.6          +46.8           +244.1          +19.7
``ahb_*``    hclk   1,000         +456.5          +11.1           +434.3          +12.8
===========  =====  ============  ==============  ==============  ==============  ==============

The static drop inside the block is 0.65% on ``VDD`` and 0.63% on ``VSS``
on release 1.1's outline, and 0.68% and 0.67% on the compact one (runs 39
and 40), against 2% per rail. The worst points lie at clock tree buffers,
but for the compact outline's ``VDD``, which lies at a logic cell.

12. Release 1.4: four states and spare cells
============================================

Release 1.4 gives every end marker of the merge tree a zero payload, so that
the block is known in four-state simulation from its first reset edge, and
places spare cells for metal-only changes in both outlines (the
specification, sections 5.9 and 10.7). Function, ports, port timing budgets,
pins, outlines, F = 10 and the macro clock gates are those of release 1.3,
and every bench run gives the same beats at the ports, cycle by cycle, as
release 1.3's RTL (run 47). The figures of this section come from the
sign-offs of runs 49 (release 1.1's outline) and 50 (compact outline),
whose layouts fresh clones rebuilt byte for byte and signed off in runs 51
and 52, and which passed at the release bars in runs 53 and 54. Sections 1
to 11 hold but where this section says otherwise.

12.1 Spare cells
----------------

Each outline holds eleven islands of 77 spare cells, 847 cells and 66 tie
cells in all (109.1 µm², 0.87% of the cell area). Every island holds the same
mix, listed below, in six rows of 7.02 µm.

==========================================  =======  ====================================================
Cells                                       Count    Meant for
==========================================  =======  ====================================================
``DFFHQNx1``                                8        A register bit, on ``clk``, outside the scan chains
``NAND2x1``, ``NOR2x1``, ``INVx2``          8 each   A gate in a control or handshake path
``NAND3x1``, ``NOR3x1``, ``AOI22x1``,       4 each   A decode change in the register block or a wider
``OAI22x1``, ``AO21x1``, ``OA21x2``                  gate
``XOR2x1``, ``AND2x2``, ``OR2x2``           3 each   A compare or a polarity change
``AO22x1``, ``INVx4``                       2 each   A select, a stronger inverter
``BUFx2``, ``BUFx4f``                       4 each   A hold fix, a slew fix
==========================================  =======  ====================================================

The islands are named by the logic they serve: ``row_input`` in the west
column, ``column0`` to ``column5`` in the south band below each mirrored pair
of run-buffer banks, ``merge`` in the center at the macros' mid-height,
``registers`` at the center of the south edge beside the register block,
``filter`` west of the filter macros and ``ports`` in the east column below
them. Their places on each outline are listed in run 48, and ``make
spare-report`` prints them for any DEF. No logic cell lies more than 90.1 µm
from an island on either outline.

A metal-only change may use any spare. Every spare input is tied low to the
tie cell at the west end of its row, which feeds the inputs of that row
alone, so a change must cut only the used spare's own vias and stubs from
the tie net and leave the net in one piece for the others. Every spare
output is open. The spare flops run on the leaf net of their nearest ``clk``
flop, within 40 ps of the clk flops' target (make check-clock), with D tied
low. A register that a change adds from a spare flop is not scanned, and its
timing must be closed in the change as for any new path. Spares and ties are
FIRM, named ``spare_<island>_NN`` and ``spare_<island>_tie<row>``, and the
gates, buffers and ties are marked do-not-touch in the database.

12.2 Four states, reset and test mode
-------------------------------------

From the first edge of the logic's reset, every head register
of the merge tree holds a known word, and the pops, valid bits and ready
outputs are known from then on, in reset, in the functional mode and in
``capture``. One reset edge is enough. The capture run of the synthesized and
both routed netlists (``review-capture``, ``review-capture-routed``), with
``test_mode`` high, ``scan_en`` low and a power-up reset of one ``clk``
cycle, gives no unknown at ``row_ready``, ``pri_valid`` or ``idx_valid`` in
any of its 9,971 cycles. The slot data registers still hold unknown values
after reset until their first read returns, and after a scan load the
patterns must treat the macros' read data as unknown, as for any block with
SRAM (the specification, section 5.9).

12.3 Clocks, port timing and power
----------------------------------

The trunk wire is 0.160 µm wide in place of 0.032 µm, which brings the
trunk's slew near its 55 ps target and moves the flops' mean latency by 16
and 14 ps. The schedule of each outline is derived anew from its tree as
built, as listed below.

=========================  ======================  ======================
Sink class (ps, SS)        Release 1.1's outline   Compact outline
=========================  ======================  ======================
clk flops and port         281 (280.9 as built)    294 (294.1 as built)
registers
SRAM clock pins            231 (232.1 as built)    244 (234.9 as built)
hclk flops                 as built (82.6)         as built (105.2)
Insertion, at most         303.6                   328.4
Skew clk / hclk            39.4 / 5.1              54.6 / 7.5
=========================  ======================  ======================

The budgets of section 5 hold unchanged. The worst slack of each group in
the layout tool's flat timing (``make port-report``, runs 49 and 50) is
listed below, setup at SS and hold at FF.

===========  =====  ============  ==============  ==============  ==============  ==============
Ports        Clock  Budget (ps)   Full, setup     Full, hold      Compact,        Compact,
                                  (ps)            (ps)            setup (ps)      hold (ps)
===========  =====  ============  ==============  ==============  ==============  ==============
``row_*``    clk    400           +94.8           +12.5           +85.9           +21.4
``pri_*``    clk    500           +104.2          +19.8           +65.3           +25.5
``idx_*``    clk    500           +72.2           +17.2           +58.5           +29.1
``wm_seq``   clk    450           +261.4          +22.9           +240.2          +12.7
``ahb_*``    hclk   1,000         +446.3          +8.5            +455.7          +11.2
===========  =====  ============  ==============  ==============  ==============  ==============

Sign-off's hold at FF is +1.8 ps on release 1.1's outline (run 49), from
``idx_ready`` to a register on the east tap, which the wider trunk makes
50 ps later than the flops' mean at FF. The chip should keep that margin
in mind where it times ``idx_ready`` at FF.

The workload's power is 66.6 mW on release 1.1's outline and 67.4 mW on
the compact one (runs 49 and 50), against 66.3 and 66.8 mW in release 1.3,
estimates on the same terms as section 11.1. The static drop inside the
block is 0.55% on ``VDD`` and 0.61% on ``VSS`` on release 1.1's outline, and
1.01% and 0.90% on the compact one, against 2% per rail.

The compact outline's drop was traced on run 50's files, and release 1.3's
on run 40's. Its worst point on both rails (0.6929 V on ``VDD``, 6.3 mV on
``VSS``) lies at x = 197.0 to 198.7 µm, y = 51.0 to 56.2 µm, at the west
ends of the rows east of bank 2 of region 0. There the tree builder set the
root, two branch and seven leaf buffers of the trunk tap nearest the merge
tree's center, and the first buffers of three gate columns, all
``BUFx12f`` or ``BUFx6f`` in SLVT, within 12 µm of one another. Release
1.3's worst point (0.6952 V, run 40) lay 11 µm lower at the same row ends,
under a gate of the merge tree. The rise follows that cluster of clock
buffers, which switch every cycle, and not a change in the grid. Spreading
the cluster was not tried.

The compact outline's SLVT share rose from 6.78% (run 40) to 9.54% (run 50)
with more timing repair: the layout holds 7,641 repair buffers (``rebuffer``) against
7,082, 1,295 remapped cells against 965 and 1,583 leaf clock buffers
against 1,376, while hold buffers fell from 1,538 to 1,372, and setup at SS
ended at +56.9 ps against +38.2 ps. Of run 50's 6,948 SLVT logic cells,
1,785 are clock buffers, 1,941 repair buffers, 563 remapped cells and 2,197
synthesized cells that repair resized. The runs do not separate how much of
the extra repair comes from the islands and how much from the wider trunk.

13. Crossing bound and the present layouts
==========================================

The layouts handed off now are those of runs 61 (release 1.1's outline) and
59 (compact outline). They follow release 1.4 with one change of
constraints: every crossing path into ``clk`` is held to one ``clk``
period, 1.0 ns, as the paths into ``hclk`` already were (the
specification, section 9.4). Function, ports, budgets, pins, outlines and
the schedule's targets are those of section 12, and sections 1 to 12 hold
but where this section says otherwise.

13.1 Crossings
--------------

The configuration words and the requests, acknowledges and resets into
``clk`` are bounded at 1.0 ns with clock latency ignored and have no hold
check. The SDC of each mode in the hand-off carries these bounds, and the
chip should keep them as they are. The worst slack of each group at SS
(``make crossing-report``) is listed below.

===============================================  ==============  ==============
Crossing paths (slack at SS against 1.0 ns)      Full (ps)       Compact (ps)
===============================================  ==============  ==============
Configuration words into ``clk``, 56 endpoints   +698.3          +556.9
Requests, acknowledges and resets into ``clk``   +796.4          +805.2
Status words into ``hclk``, 97 endpoints         +490.1          +333.1
Requests, acknowledges and resets into ``hclk``  +789.4          +777.4
===============================================  ==============  ==============

13.2 Clocks, port timing and power
----------------------------------

The schedule's targets are those of section 12.3. The trees as built are
listed below (make check-clock, runs 61 and 59).

=========================  ======================  ======================
Sink class (ps, SS)        Release 1.1's outline   Compact outline
=========================  ======================  ======================
clk flops and port         281 (281.2 as built)    294 (284.6 as built)
registers
SRAM clock pins            231 (233.6 as built)    244 (231.0 as built)
hclk flops                 as built (93.2)         as built (91.4)
Insertion, at most         303.7                   311.4
Skew clk / hclk            49.2 / 5.4              48.9 / 4.9
=========================  ======================  ======================

The worst slack of each port group in the layout tool's flat timing
(``make port-report``), setup at SS and hold at FF, is listed below. The
routed repair gives the input ports a hold margin of 20 ps of their own.

===========  =====  ============  ==============  ==============  ==============  ==============
Ports        Clock  Budget (ps)   Full, setup     Full, hold      Compact,        Compact,
                                  (ps)            (ps)            setup (ps)      hold (ps)
===========  =====  ============  ==============  ==============  ==============  ==============
``row_*``    clk    400           +78.2           +20.5           +101.9          +21.6
``pri_*``    clk    500           +71.4           +47.4           +88.7           +31.1
``idx_*``    clk    500           +52.4           +41.7           +88.1           +37.0
``wm_seq``   clk    450           +221.4          +31.2           +264.1          +13.8
``ahb_*``    hclk   1,000         +413.6          +27.6           +417.7          +25.4
===========  =====  ============  ==============  ==============  ==============  ==============

Sign-off's extraction reads the three clock trunk nets, drawn 0.160 µm
wide by their non-default rule, at about 3.1 times the resistance that the
layout's extraction gives them, while every other net agrees within 1%. It
therefore puts the east tap about 29 ps later at FF than the layout's own
timing does, and the routed repair alone left +0.8 ps of hold at FF on
release 1.1's outline (run 58). The repair now also gives the registers
that a sign-off found under 10 ps a margin of 30 ps of their own, from a
list kept for each outline (101 registers on release 1.1's outline, none on
the compact one). Sign-off's hold at FF is then +7.2 ps on release 1.1's
outline, at the address pins of one SRAM, an estimate (run 61), and
+12.4 ps on the compact outline (run 59). A new layout needs a new list from
its own sign-off. The chip should keep the chip-level margin of section 9.

The workload's power is 66.8 mW on both outlines (runs 61 and 59), an
estimate on the same terms as section 11.1. The static drop inside the
block is 0.47% on ``VDD`` and 0.46% on ``VSS`` on release 1.1's outline, and
1.00% and 0.81% on the compact one, whose worst point lies at the cluster
of clock buffers of section 12.3, against 2% per rail.
