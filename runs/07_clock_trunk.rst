=================================================
Run 07: clock trunk from the register placement
=================================================

The clock tree of run 04 reached 348.4 ps at the latest clk flop, 1.6 ps under
the 350 ps cap, so the first ECO or a rebuild elsewhere could fail it. Run 07
rebuilds the trunk and the evening out of the columns. The latest clk sink is
now 307.4 ps on the routed, extracted layout at the slow corner with the late
derate, and the schedule of the specification, section 11, stands unchanged.

Cause
=====

The trunk of run 04 was a balanced H-tree of four inverters with its root in
the middle of the core, so every tap lay 209 µm of wire from the root. On the
routed layout of run 04 it reached the taps at 160 to 166 ps, as below.

================================  ===========  ===========================
Trunk stage, run 04 (routed)      Delay (ps)   Slew at its end (ps)
================================  ===========  ===========================
Port driver into the root         29           63 (CKINVDCx20 input)
Root inverter                     20           56
Root net, 242 µm to level 1       31           104 to 108
Level 1 inverter                  30           54 to 55
Level 1 net, 120 µm               13           63 to 67
Level 2 inverter                  18           36 to 38
Level 2 net, 59 µm, and tap       18 to 23     16 to 37
================================  ===========  ===========================

The root drove 242 µm of minimum-width wire (3.3 kΩ, 33 fF) into two
CKINVDCx20 inputs of 11.5 fF each, and the slow edge at level 1 cost that
inverter another 10 ps. The columns were 60 µm wide, and their taps carried 1,
1,228, 2,766, 5,899, 5,951, 1,760, 938 and 959 registers. The two middle
columns had the deepest local trees (148 to 165 ps from the tap at the clock
stage), yet their taps were as far from the root as those at the ends. The
evening out added a BUFx2 to a column once it was 0.6 of a step behind the
deepest mean, and the macro chains were hung on the taps after it, which
loaded taps 1, 6 and 7 with 70 to 144 µm nets. Column 7 then ended at
348.2 ps, 11 ps after the deepest column (337.1 ps).

Fix
===

Commit 685f607 changes ``flow/cts.tcl`` and the clock-tree settings.

- The root inverter stands beside the clock port, and every node of the trunk
  at the middle of the registers below it, each tap at the middle of its
  column's registers. The trunk is then 88 and 107 µm long to the two middle
  columns and 205 to 210 µm to the ends, whose local trees are 30 to 50 ps
  shallower.
- Each trunk stage takes the smallest inverter that holds the slew at every
  input it drives to 55 ps, from the taps up. The root and the east level-1
  inverter stay at CKINVDCx20 and drive 67 and 73 ps at the clock stage, 66 ps
  each routed.
- An edge longer than 150 µm gets a pair of repeaters, to keep the clock's
  sense. No edge of this placement is that long. With a 75 µm rule, pairs on
  the 76 and 104 µm edges to the end columns made the east taps 12 ps later
  than the bare wire (the middle taps came 13 ps earlier, as the root and
  level 1 drove less), and the east columns set the insertion delay.
- The macro chains are hung before the trunk is sized and the columns evened
  out. A column gets a delay buffer only while its mean stays no later than
  the deepest column's and its latest flop no later than the latest of all.
  Run 07 placed one.
- ``build/pnr/reports/3_cts.rpt`` lists the latency by sink class.

Four other builds of the clock stage were tried and dropped, each on the
placement of run 04 and judged with estimated wires.

=====================================================  ==========================
Tried                                                  Latest clk flop (ps)
=====================================================  ==========================
Columns of equal register count, at most 80 µm wide    372.5 (80 µm trees
                                                       171 to 181 ps deep)
Balanced trunk, root buffer, one repeater each side,   366.3 (1,319 copies,
clock gates copied by the tree builder                 middle trees to 190 ps)
The same without copied gates                          335.2
Nodes at the register middles, repeater pairs at       331.9
75 µm, evening out not capped
=====================================================  ==========================

Results
=======

The trunk now reaches the middle taps at 128 and 130 ps and the others at 131
to 157 ps (routed). The figures below are by sink class at the slow corner with
the late derate, from the clock port. The clock stage is read from
``3_cts.rpt`` with wires estimated from the placement, and the routed figures
come from ``make check-clock``. The run 04 clock-stage figures were read the
same way from its ``3_cts.odb``.

======================  ======  ================  ================  ================  ================
Sink class              Target  Run 04, clock     Run 07, clock     Run 04, routed    Run 07, routed
                        (ps)    stage (ps)        stage (ps)        c78d08b (ps)      685f607 (ps)
======================  ======  ================  ================  ================  ================
clk flops               290     324.5 to 355.8,   286.0 to 319.1,   309.7 to 348.4,   278.6 to 307.4,
                                mean 334.7        mean 299.1        mean 324.5        mean 292.7
SRAM clock pins         240     275.6 to 294.8,   242.0 to 263.1,   263.4 to 280.9,   236.8 to 251.4,
                                mean 285.2        mean 255.1        mean 271.7        mean 243.7
hclk flops              150     109.3 to 115.3,   119.1 to 126.1,   107.5 to 113.7,   115.7 to 123.7,
                                mean 111.9        mean 121.3        mean 110.7        mean 118.6
Insertion               350     355.8             319.1             348.4             307.4
clk window              80      31.3              33.1              38.7              28.8
hclk window             80      6.0               7.0               6.2               8.0
======================  ======  ================  ================  ================  ================

The clk flops sit 2.7 ps late of their target on average, and the macros lead
them by 49 ps against the scheduled 50 ps, so the schedule is kept. The
routed check reads::

    insertion          307.4 ps at u_run_buffer.g_run[0].stored_meta[63]$_DFF_P_/CLK (limit 350 ps)  PASS
    skew clk           28.8 ps over 19504 sinks, deviation -11.4 at u_pass_through.g_stage[2].main_data[130]$_DFF_P_/CLK to +17.4 at u_run_buffer.g_run[0].stored_meta[63]$_DFF_P_/CLK (limit 80 ps)  PASS
    skew hclk          8.0 ps over 257 sinks, deviation -34.3 at u_ahb_regs.idle_limit[3]$_SDFFE_PP0P_/CLK to -26.3 at u_config_cdc.u_ack_sync.stage2$_SDFF_PP0_/CLK (limit 80 ps)  PASS

The sign-off command's slack, clocks and electrical checks ran on this layout
(``--only slack,clocks,electrical``). The worst slacks by mode and corner are
given below, where run 04 had +57.2 ps of setup at the slow corner and
+14.3 ps of hold at the fast one.

=========  =================  =================  =================
Mode       SS setup / hold    TT setup / hold    FF setup / hold
           (ps)               (ps)               (ps)
=========  =================  =================  =================
func       +44.0 / +38.6      +159.5 / +22.8     +206.3 / +13.3
capture    +44.0 / +38.6      +159.5 / +22.8     +206.3 / +13.3
shift      +4,553.7 / +38.6   +4,716.4 / +22.8   +4,802.3 / +13.3
=========  =================  =================  =================

All three checks passed (slack 63 of 63 items, clocks 24 of 24, electrical
19 of 19, ``SIGNOFF PARTIAL`` as ``--only`` leaves the rest out). In the
clocks check the clk port registers lie within 13.4 to 19.4 ps of the mean
arrival in the func and capture modes (at most 50 ps), and the worst
clock-pin slew at the typical corner is 28.2 ps (at most 60 ps). The
project's cell check (``make check-cells``) counts 1,821 hold buffers of
145.6 µm², 1.16% of the cell area, where run 05 counted 1.55%, and 5.88% SLVT
cells.

The worst setup path is now from ``idx_ready`` into the enable of the clock
gate ``u_index_out.u_main_gate.u_icg`` at the east end. The gate's clock pin
sees the edge at 193 ps, about 100 ps before the mean flop arrival that the
port budget counts from.

Unchecked
=========

- The whole sign-off was not run. Equivalence, DRC, LVS, IR drop and the
  testbench on the netlist were not run on this layout, and of the project's
  own checks only the clock and cell checks were.
- The root and the east level-1 inverter miss the 55 ps trunk slew at the
  largest inverter. The root is an inverter of 11.5 fF input, so the port's
  driver still takes 29 ps, and a root buffer would need one repeater on every
  edge of a level to keep the clock's sense.
- The tree was built on the placement of run 04 only. With the port registers
  at the west and east edges, the end columns gain registers, and the trunk
  and the evening out follow them, but the figures above were not measured on
  such a placement or on another power grid.
- The setup slack at the slow corner fell from +57.2 to +44.0 ps.
- The macro latencies rest on the abstract SRAM model and are estimates.
