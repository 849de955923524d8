=====================================================
Run 13: hand-off views and the timing model checked
=====================================================

The hand-off views of the signed-off layout (commit c78d08b, unchanged since)
were scattered over ``build/pnr``, ``build/pnr/views`` and
``build/checks/clock``. The timing models were written from the
implementation constraints, which leave ``test_mode`` and ``scan_en`` free.
The only SDC among the views was that file as written again, so no mode's
constraints were handed off as applied. The timing model had never been
timed against the layout that it stands for.

``make handoff`` now builds every view into ``build/handoff`` (commit
89e6417). The models of the functional mode are written one corner a session
from the mode's constraint files without the port drivers, and each mode's
constraints are written by the timer after reading them, one session a mode.
The abstract's supply pins are checked for M9 shapes. The writer gave both
(44 VDD and 45 VSS straps), and the path that writes them from the layout's
straps was run once on a copy of the abstract with the VDD pin removed and
the VSS shapes moved to M8, where it wrote both pins with the same
rectangles. The clock schedule now names the run and the commit on every row
and adds summaries by sink class and port group (commit 0637888).

Timing model against flat timing
================================

``make model-check`` (commit 6b3827c) times the routed netlist with its SPEF
in the functional mode, then reads the abstract and the model under a small
top with the same clocks, drivers, loads, derates and port budgets, one
corner a session. A budget that counts from a reference pin inside the block
becomes a number at the top: the input delays get the pin's late clock
arrival added for setup and its early arrival for hold, and the output
delays have the early arrival taken off for setup and the late one for hold.
The arrivals used are listed below.

==========  ==============  =============  ==============  =============
Clock       SS late (ps)    SS early (ps)  FF late (ps)    FF early (ps)
==========  ==============  =============  ==============  =============
``clk``     321.1           251.8          207.5           164.5
``hclk``    109.4           90.1           61.1            50.8
==========  ==============  =============  ==============  =============

The worst slack of each port group at SS is given below, in ps. "No CRPR" is
flat timing with the removal of clock reconvergence pessimism turned off.

=========  =====  =======  =======  ==========  =======  ==========
Group      Check  Flat     Model    Difference  No CRPR  Difference
=========  =====  =======  =======  ==========  =======  ==========
ahb_in     setup  456.0    455.8    -0.2        456.0    -0.2
ahb_in     hold   45.9     45.2     -0.7        45.9     -0.7
idx_in     setup  71.9     68.1     -3.8        71.9     -3.8
idx_in     hold   80.8     79.9     -0.9        80.8     -0.9
pri_in     setup  68.9     69.2     +0.3        68.9     +0.3
pri_in     hold   87.1     86.1     -1.0        87.1     -1.0
row_in     setup  101.5    101.1    -0.4        101.5    -0.4
row_in     hold   72.8     72.6     -0.2        72.8     -0.2
wm_in      setup  177.4    177.8    +0.4        177.4    +0.4
wm_in      hold   107.6    106.7    -0.9        107.6    -0.9
ahb_out    setup  724.7    714.7    -10.0       715.8    -1.1
ahb_out    hold   105.6    97.1     -8.5        96.7     +0.4
idx_out    setup  114.2    84.3     -29.9       85.4     -1.1
idx_out    hold   111.6    83.2     -28.4       82.8     +0.4
pri_out    setup  50.1     34.9     -15.2       36.3     -1.4
pri_out    hold   122.2    85.8     -36.4       85.8     +0.0
row_out    setup  115.8    84.5     -31.3       86.0     -1.5
row_out    hold   237.5    224.5    -13.0       223.7    +0.8
=========  =====  =======  =======  ==========  =======  ==========

The same comparison at FF is given below, in ps.

=========  =====  =======  =======  ==========  =======  ==========
Group      Check  Flat     Model    Difference  No CRPR  Difference
=========  =====  =======  =======  ==========  =======  ==========
ahb_in     setup  726.4    726.3    -0.1        726.4    -0.1
ahb_in     hold   15.6     15.1     -0.5        15.6     -0.5
idx_in     setup  205.5    205.9    +0.4        205.5    +0.4
idx_in     hold   29.7     28.5     -1.2        29.7     -1.2
pri_in     setup  228.2    228.5    +0.3        228.2    +0.3
pri_in     hold   43.5     42.2     -1.3        43.5     -1.3
row_in     setup  293.1    292.4    -0.7        293.1    -0.7
row_in     hold   25.4     25.9     +0.5        25.4     +0.5
wm_in      setup  352.2    352.8    +0.6        352.2    +0.6
wm_in      hold   38.4     37.1     -1.3        38.4     -1.3
ahb_out    setup  855.1    850.2    -4.9        850.9    -0.7
ahb_out    hold   48.9     45.2     -3.7        44.8     +0.4
idx_out    setup  260.9    239.0    -21.9       240.4    -1.4
idx_out    hold   48.8     29.1     -19.7       28.3     +0.8
pri_out    setup  208.0    200.0    -8.0        201.2    -1.2
pri_out    hold   64.1     38.7     -25.4       37.9     +0.8
row_out    setup  325.2    292.8    -32.4       294.3    -1.5
row_out    hold   116.0    110.1    -5.9        109.2    +0.9
=========  =====  =======  =======  ==========  =======  ==========

Every input group agrees within 3.8 ps at SS and 1.3 ps at FF. The output
groups come out 4 to 36 ps worse in the model, and never better. In flat
timing an output path is launched by a register and captured at the
reference pin, and both clock paths share the trunk from the ``clk`` port,
so the timer removes the early and late spread of the shared part (13.8 ps
on the worst ``pri_out`` setup path and 36.5 ps on its hold path at SS). The
reference pin lies inside the block, so the model cannot carry that credit.
Against flat timing without it, every output group agrees within 1.5 ps.
The check therefore judges the model against flat timing without CRPR,
within 5 ps, and reports the credit beside it. The model stays pessimistic
by the credit, which is the safe side.

The model's delay arcs carry no on-chip variation of their own. With the
derates held at 1.0 on the block instance, the output arrivals at SS came
out about 30 ps early (``pri_data[108]`` at 655.5 ps against 685.5 ps flat),
and ``pri_out`` setup was 16 ps better than even flat timing with CRPR (66.3
against 50.1). The top must therefore give the block the same 5% early and
late cell derates as its other cells. The setup and hold arcs of the inputs
matched flat timing with those derates in place.

The check was seen to fail once on a bad input. ``make model-check-bad``
judges the slow corner with the fast model in place of the slow one, and 16
of the 18 groups fail, such as::

    row_out  setup  115.8  359.0  +243.2  86.0  +273.0  FAIL  row_ready

Before and after
================

The views before and after this run are compared below.

=========================  ========================================  ========================================
Item                       Before (commit d3debdb)                   After (commit 95bb100)
=========================  ========================================  ========================================
Folder                     ``build/pnr``, ``build/pnr/views``,       ``build/handoff``, one target
                           ``build/checks/clock``
Model constraints          implementation SDC, mode pins free        main mode (``func``) of the sign-off
                                                                     configuration, without port drivers
SDC per mode               none, the implementation SDC rewritten    ``func``, ``capture``, ``shift``, each
                                                                     written by the timer as applied
M9 supply pins             not checked                               checked, written from the straps if
                                                                     missing
Clock schedule             table without run or commit               run and commit on every row, summaries
                                                                     by sink class and port group
Model against flat timing  not compared                              within 3.8 ps (SS) and 1.5 ps (FF) of
                                                                     flat timing without CRPR
=========================  ========================================  ========================================

From a clean checkout (an archive of commit 95bb100), ``make THREADS=2
handoff RUN=13`` ran from synthesis to the last view in 8 minutes, and gave
the routed netlist, the DEF and the slow model byte for byte as in the
layout of run 04.

The clock schedule of the hand-off gives the figures of run 04 again: the
clk flops 309.7 to 348.4 ps (mean 324.5), the SRAM clock pins 263.4 to 280.9
ps (an estimate on the kit's abstract SRAM model) and the hclk flops 107.5
to 113.7 ps. Its summary of the port registers by group is given below, at
SS with the late derate.

=========  =====  =====  ===========  ========  ========  =========
Group      Clock  Sinks  Target (ps)  Min (ps)  Max (ps)  Mean (ps)
=========  =====  =====  ===========  ========  ========  =========
ahb_in     hclk   87     150          107.5     112.4     110.7
ahb_out    hclk   34     150          110.3     112.4     111.4
idx_in     clk    51     290          323.6     343.7     327.5
idx_out    clk    132    290          318.2     336.1     333.4
pri_in     clk    2      290          317.5     318.0     317.8
pri_out    clk    258    290          313.9     327.9     319.7
row_in     clk    517    290          319.9     329.7     324.5
row_out    clk    3      290          318.2     322.1     320.7
wm_in      clk    24     290          336.4     340.6     337.6
=========  =====  =====  ===========  ========  ========  =========

Every clk group lies within 19.2 ps of the clk flops' mean of 324.5 ps,
against the 30 ps of the specification's clock schedule, and every hclk
group within 3.2 ps of the hclk flops' mean of 110.7 ps.

On the layout of run 11
=======================

``make model-check`` ran again on the layout of run 11 (commit 8655238),
whose port registers stand in strips along their edges. The largest
differences, model less flat timing, are given below in ps.

=========================  ============  ============  ============  ============
Groups                     SS setup      SS hold       FF setup      FF hold
=========================  ============  ============  ============  ============
Inputs, every group        0.0           0.0           0.0           0.0
Outputs, with CRPR         -5.5          -19.0         -3.4          -16.8
Outputs, without CRPR      -0.7          -0.3          -0.5          -0.2
=========================  ============  ============  ============  ============

Every group agrees within 0.7 ps of flat timing without CRPR, against 3.8 ps
on the layout of run 04, and the inputs agree exactly. The model stays
pessimistic on outputs by the CRPR credit, up to 19.0 ps for hold, and is
never optimistic. ``make model-check-bad`` failed as before (run 12).

Unchecked
=========

- The timing models cover the functional mode only. The capture and shift
  modes have their constraints in the hand-off but no model.
- The constraints of each mode are written at the slow corner. Their
  reference pins were chosen there and may differ from the ones chosen at FF.
- The flat timing of the comparison is the layout tool's timer on the routed
  netlist and its SPEF. The sign-off command did not judge the views.
- A top that clocks the block with a tree of its own gets no CRPR credit on
  the block's output paths from the model, so it sees them up to 36 ps worse
  than flat timing of the whole chip would.
- The LEF obstructions and the GDS were written as before and were not
  compared with each other. Both SRAM cells of the GDS are empty, because the
  kit has no layout for them.
