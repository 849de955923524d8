=====================================================================
Run 58: Release 1.1's outline with the input ports' hold margin
=====================================================================

The routed repair gives the input ports a hold margin of 20 ps of their
own, on top of the 5 ps that it keeps everywhere (commit fc6acde), after
run 56 had missed hold at FF at ``wm_seq[20]`` by 6.5 ps. The layout of
run 56 was repaired again from its routed database, and signed off::

   make final THREADS=4
   signoff run signoff/catfish_ixm.toml --record -j 8
   make own-checks crossing-report-bad RUN=58 THREADS=4
   make handoff model-check RUN=58 THREADS=4

The repair's first round resized 69 cells and inserted 141 hold buffers,
and the ports' round found 97 endpoints under the margin, resized 114
cells and inserted 353 hold buffers. The routed DEF has sha256
72e08780... The port report (``make port-report``) reads hold at FF of
+21.6 ps at ``wm_seq``, +42.0 ps at ``idx_ready`` and +18.0 ps at
``row_*``, and setup at SS of +52.0 ps at ``idx_ready``.

Sign-off
========

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, in 51 min, with the own checks and the
hand-off running beside it at 4 threads. The record was written to
``runs/signoff.csv`` in place of run 49's rows. The console lines are in
``58_signoff_report_excerpt.txt``.

=================================  ==========================  ==========================
Figure                             Release 1.4 (run 49)        This run
=================================  ==========================  ==========================
Setup, SS / TT / FF                +46.1 / +195.1 / +260.4 ps  +52.0 / +183.7 / +247.6 ps
Hold, SS / TT / FF                 +39.3 / +18.4 / +1.8 ps     +36.4 / +22.9 / +0.8 ps
Shift setup, SS                    +4,554 ps                   +4,542 ps
Power, workload (estimate)         66.59 mW                    66.81 mW
IR drop VDD / VSS (estimate)       0.55% / 0.61%               0.47% / 0.46%
Cell area, no fill or taps         12,495.7 µm²                12,557.4 µm²
Utilization at the end             54.4%                       54.5%
Wire length                        1.023 m                     1.041 m
Synthesized cells                  60,920                      60,950
SLVT share (check-cells)           6.31% of logic cells        6.71% of 73,033 logic cells
Hold buffers (check-cells)         1.17% of logic cell area    1.54% of logic cell area
Insertion (check-clock)            303.6 ps                    303.7 ps
Skew clk / hclk (check-clock)      39.4 / 5.1 ps               49.2 / 5.4 ps
Gate enables, setup SS / hold FF   +261.6 / +126.6 ps          +231.2 / +122.4 ps
=================================  ==========================  ==========================

The mutants check gave 29 of 30 (96.7%, 93.3% by the bench alone) and 19 of
20 (95%), with survivors 20 and 97, and the workload ran at 466 entries per
1,000 cycles. Coverage is 100% of lines and 97.1% of branches. The deck ran
on the sign-off's draw of 116 of the die's 576 windows.

Crossing paths
==============

``make crossing-report`` on this layout, at SS against 1.0 ns:
configuration words into ``clk`` +698.3 ps (56 endpoints, worst arrival
267.7 ps), other paths into ``clk`` +798.0 ps, status words into ``hclk``
+490.1 ps and other paths into ``hclk`` +789.4 ps. Release 1.4's layout
read +760.6 and +793.5 ps into ``clk`` against the same bound (run 56).
``make crossing-report-bad`` failed on all 56 word endpoints, as it must.

Hold at FF
==========

The worst hold path at FF, +0.8 ps, runs from
``u_pass_through.g_stage[1].main_data[147]`` to
``u_pass_through.g_stage[2].spare_data[147]``, into a register on the east
tap. The layout's own timing reads it at +25.4 ps. The gap comes from the
clock trunk: sign-off's extraction reads the three trunk nets, which are
drawn 0.160 µm wide by their non-default rule, at 1,962 to 1,982 Ω and
19.9 to 20.5 fF, where the layout's extraction reads 613 to 678 Ω and 29.5
to 34.4 fF. Other nets agree within 1%. Sign-off then puts the east tap
about 29 ps later at FF than the layout does (run 56), and the routed
repair, with its
5 ps margin, does not see the paths into that tap as narrow. Giving the
layout's extraction the cut layers' resistances did not change its
parasitics at all, so that was not pursued. The path passes, but the chip
should read the block's hold margin at FF as 0.8 ps on this outline.

Own checks
==========

Every own check passed: the floorplan check (17 of 17, the farthest logic
cell 90.1 µm from an island), the cell counts, the clock schedule (the 88
spare flops at 267.7 to 304.3 ps against 281 ± 40 ps), the scan shift
through all 16 chains, the four-state reset check, the capture runs (0
unknown cycles), the macro gate checks, the tree's known-control check, the
port beat comparison (12 of 12 runs, 93,362 records), the gate report and
the crossing report. The model check passed within 1.0 ps at SS and 0.4 ps
at FF in every mode.
