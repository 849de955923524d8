=========================================================
Run 11: runs 06 to 09 together, SLVT tree, whole sign-off
=========================================================

Runs 06 to 09 each changed one part of the layout on the placement of run 04:
the shared constraints (run 06), the clock trunk and its column balancing
(run 07), the filter macros' grid (run 08) and the port registers in edge
strips (run 09). With the trunk of run 07 and the grid of run 08 together
(commit 53f1bcb) the tree missed its cap again. The grid moved the placement
by a few microns, and the local tree of column 6 (x 358 to 418 µm) came out
156 to 169 ps deep from its tap, where run 07 had built it 117 to 134 ps
deep. Column balancing then brought every other column to that depth.

.. code-block:: text

   Columns: 7 delay buffers, mean and latest flop of each 322.8/325.5 329.4/339.1 319.6/328.2
            328.3/340.2 333.4/335.6 344.4/351.6 331.2/338.7 ps
   insertion          356.7 ps at u_filter_build.g_beat[0].beat[18]$_DFF_P_/CLK (limit 350 ps)  FAIL

The deep column is built of fanout-one buffers stacked at the same place,
which the tree builder adds to balance the gated branches of a column
against its deepest one. Neither a bound on the builder's skew (25 ps) nor
switching off its waiting between trees changed the tree, and leaving the
gated branches unbalanced spread the columns from 335 to 356 ps mean. The
port strips of run 09 added on top gave another placement and 331.2 ps
routed, which passes the cap but not the 325 ps goal.

The depth of a local tree follows the placement by 20 to 40 ps, so the margin
has to come from the speed of every stage. The tree is now built of SLVT
cells (the trunk inverters, the tree buffers and the macros' hook buffers),
1,748 cells in all, with the delay cells of the balancing kept in LVT. This
takes about 30 ps off every clk sink, and the latencies come back to the
schedule (commit 320ad5a).

The figures below come from the project's clock-schedule script on the
routed, extracted layout at the slow corner with the late derate.

================  ===========  ===================  ===================  ===================
Sink class        Target (ps)  Run 04, c78d08b      LVT tree, runs 07    SLVT tree, 8655238
                                                    to 09                (run 11)
================  ===========  ===================  ===================  ===================
clk flops         290          309.7 to 348.4,      295.2 to 331.2,      268.1 to 307.9,
                               mean 324.5           mean 311.4           mean 290.4
SRAM clock pins   240          263.4 to 280.9,      242.9 to 268.6,      220.8 to 248.1,
                               mean 271.7           mean 256.5           mean 233.5
hclk flops        150          107.5 to 113.7,      117.2 to 121.4,      110.6 to 114.3,
                               mean 110.7           mean 119.3           mean 112.1
Insertion         350 at most  348.4                331.2                307.9
clk window        80 at most   38.7                 38.3                 39.8
hclk window       80 at most   6.2                  4.2                  3.7
================  ===========  ===================  ===================  ===================

The macros lead the clk flops by 56.9 ps on average, near the scheduled
50 ps. The SRAM figures rest on the kit's abstract SRAM model and are
estimates. The hclk flops stay early of their 150 ps target, inside the
window, because the hclk tree is short and hclk meets its 2 ns period by
far.

Whole sign-off
==============

The whole sign-off ran on a frozen copy of this layout::

    signoff run signoff/catfish_ixm.toml -D layout=build/snap4 \
      -D synth=build/snap4/synth.v --record -j 8

It gave SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures are in
``runs/signoff.csv`` and its verdict lines in
``runs/11_signoff_report_excerpt.txt``. The main figures are compared with
run 04 below.

=================================  ===================  ===================
Figure                             Run 04, c78d08b      Run 11, 8655238
=================================  ===================  ===================
Setup slack, SS, func and capture  +57.2 ps             +52.1 ps
Setup slack, TT and FF             +154.4, +197.1 ps    +182.0, +249.3 ps
Setup slack, shift, SS             +4,468.8 ps          +4,622.3 ps
Hold slack, FF and SS              +14.3, +28.1 ps      +13.7, +29.9 ps
Static drop, VDD and VSS           1.92%, 1.41%         0.73%, 0.68%
Power at the workload (estimate)   105.3 mW             105.9 mW
Rate at the workload               466 per 1,000        466 per 1,000
Cell area                          12,548 µm²           12,678 µm²
Wire length                        1.074 m              1.102 m
Router and deck DRC                0 and 0              0 and 0
Exceptions, excepted endpoints     35, 13,552           15, 13,456
=================================  ===================  ===================

The exceptions fall from 35 to 15 because sign-off counts an exception where
it is written, and the shared constraints (run 06) write each once for every
mode. The excepted endpoints fall by 96 with the new placement and its
buffers, the netlist of synthesis being the same; which endpoints left was
not traced. The static drop now peaks at the root buffer
of the east column's tree (x 450.8 µm), not at the filter macros.

Port groups
===========

The port groups of the final layout are compared below with run 04, from
``flow/port_report.tcl`` in the functional mode on the routed layout with the
flow's parasitics. Each entry gives run 04 (rebuilt at commit d3debdb) and
run 11. Distances are from each pin to each of its registers.

==========  ======  ===============  ===============  ===============  ===============  ===============  ===============
Group       Dir.    Setup SS (ps)    Hold SS (ps)     Setup FF (ps)    Hold FF (ps)     Max dist. (µm)   Mean dist. (µm)
==========  ======  ===============  ===============  ===============  ===============  ===============  ===============
``row_*``   in      98.1 / 202.3     76.1 / 84.2      288.2 / 370.8    28.0 / 25.9      287.6 / 104.7    125.3 / 17.1
``row_*``   out     103.1 / 82.8     272.4 / 147.0    303.7 / 305.7    139.2 / 78.3     288.3 / 104.5    286.3 / 103.6
``pri_*``   in      65.5 / 155.7     90.4 / 89.6      223.3 / 302.2    46.1 / 23.9      287.0 / 42.2     286.9 / 39.3
``pri_*``   out     63.6 / 88.6      96.2 / 109.5     238.7 / 259.5    39.8 / 39.8      404.7 / 39.9     253.8 / 12.3
``idx_*``   in      68.5 / 82.5      84.1 / 71.2      200.6 / 260.3    32.3 / 18.4      370.6 / 112.6    341.5 / 102.2
``idx_*``   out     102.5 / 90.9     93.2 / 131.4     249.8 / 259.5    30.2 / 45.1      72.5 / 53.6      26.0 / 23.1
``wm_*``    in      174.0 / 261.1    110.9 / 92.0     347.3 / 396.8    41.0 / 21.0      22.2 / 17.1      16.8 / 15.4
==========  ======  ===============  ===============  ===============  ===============  ===============  ===============

Unchecked
=========

- The final tree was judged at 8 threads only. At commit 53f1bcb a layout
  at 4 threads gave the same tree as at 8.
- The west and east strips hold the port registers, but the single ready and
  valid pins keep registers up to 113 µm away along the strip.
- ``pri_valid``, ``idx_valid`` and ``row_ready`` are gated with the
  synchronized reset after their last register (the specification, section
  9.2), so their worst path starts at the reset synchronizer at mid-south.
- The project's equivalence check of the routed netlist (``make
  equivalence``) ended INCONCLUSIVE at 2,650 s of its 3,600 s budget. Sign-off's
  equiv and rtl checks passed on it (run 14 gives the detail).
