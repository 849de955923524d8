==========================================================
Run 04: clock tree to the schedule, hold stage, final run
==========================================================

The clock tree of run 03 reached 409 ps at the far clk flops, against the
350 ps cap of the schedule. About 126 clock gates drive clk flops, some over
500 flops spread across up to 240 µm, and every sink had been given to the
tap of its clock gate's column, so one tap carried 8,269 sinks and another
none. The deep trees were six to eight levels, and the delay buffers that even
out the columns then made every column as late as the deepest. The trunk's
double-width rule was also never built: M6 and M7 allow widths of 0.032,
0.160 and 0.288 µm and up, so the router tapered all 726 µm of the trunk.

Each clock gate is now copied into every further column that holds its
registers (157 copies), each tap drives its own column, the local trees are
clustered at 30 registers within 50 µm, and the trunk keeps the minimum
width with double spacing (commit d89b9ec). A hold stage on the routed,
extracted design follows the router (commit 0de9470).

The figures below come from the project's clock-schedule script on the
routed, extracted layout at the slow corner with the late derate.

================  ============  ============  ==========================
Sink class        Target (ps)   Run 03 (ps)   Run 04, commit c78d08b (ps)
================  ============  ============  ==========================
clk flops         290           351 to 409    310 to 348, mean 325
SRAM clock pins   240           314 to 328    263 to 281
hclk flops        150           118 to 126    108 to 114
Insertion         350 at most   409, fails    348.4, passes
clk window        80 at most    57.7          38.7
hclk window       80 at most    8.5           6.2
================  ============  ============  ==========================

The insertion passes with 1.6 ps in hand. The trunk takes about 170 ps to
the taps with a 110 ps slew at its second level, and the deepest column is
padded by lightly loaded buffers that the tree builder adds. Both are where
the next cut would come from. The clk flops sit 35 ps late of their target
on average and the SRAM pins 32 ps late, so the macros lead the flops by
53 ps, near the scheduled 50 ps.

The measured latency at each SRAM clock pin is given below, as written to
the hand-off table (``build/checks/clock/clock_schedule.rpt``), which also
lists every port register.

=================================================  ============  =========
SRAM clock pin                                     Latency (ps)  Deviation
=================================================  ============  =========
u_run_buffer.g_region[0].g_bank[0] clk             269.3         +29.3
u_run_buffer.g_region[0].g_bank[1] clk             269.6         +29.6
u_run_buffer.g_region[0].g_bank[2] clk             264.3         +24.3
u_run_buffer.g_region[0].g_bank[3] clk             263.4         +23.4
u_run_buffer.g_region[1].g_bank[0] clk             268.2         +28.2
u_run_buffer.g_region[1].g_bank[1] clk             270.0         +30.0
u_run_buffer.g_region[1].g_bank[2] clk             274.1         +34.1
u_run_buffer.g_region[1].g_bank[3] clk             274.0         +34.0
u_run_buffer.g_region[2].g_bank[0] clk             280.9         +40.9
u_run_buffer.g_region[2].g_bank[1] clk             267.7         +27.7
u_run_buffer.g_region[2].g_bank[2] clk             272.6         +32.6
u_run_buffer.g_region[2].g_bank[3] clk             272.4         +32.4
u_filter_build.g_macro[0] rclk, wclk               278.3, 278.2  +38.3
u_filter_build.g_macro[1] rclk, wclk               272.5, 272.5  +32.5
=================================================  ============  =========

The whole sign-off then ran on a frozen copy of this layout
(``-D layout=build/snap3``, recorded in ``runs/signoff.csv``). Its verdict
and figures are in the run table.
