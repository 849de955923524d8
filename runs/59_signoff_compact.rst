=====================================================================
Run 59: Compact outline with the input ports' hold margin
=====================================================================

The layout of run 57 was repaired again from its routed database with the
input ports' hold margin of run 58 (commit fc6acde), and signed off::

   make final OUTLINE=compact THREADS=4
   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact --record -j 8
   make own-checks crossing-report-bad OUTLINE=compact RUN=59 THREADS=4
   make handoff model-check OUTLINE=compact RUN=59 THREADS=4

The repair's first round resized 20 cells and inserted 215 hold buffers,
and the ports' round found 118 endpoints under the margin, resized 66 cells
and inserted 491 hold buffers. The routed DEF has sha256 715e45c9... Global
routing ended with 98 edges over capacity, all with tracks left.

Sign-off
========

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, in 51 min, with the own checks
running beside it at 4 threads. The record was written to
``runs/signoff.csv`` in place of run 50's rows. The console lines are in
``59_signoff_report_excerpt.txt``.

=================================  ==========================  ==========================
Figure                             Release 1.4 (run 50)        This run
=================================  ==========================  ==========================
Setup, SS / TT / FF                +56.9 / +166.9 / +222.5 ps  +61.1 / +175.3 / +225.0 ps
Hold, SS / TT / FF                 +34.9 / +22.6 / +13.3 ps    +37.2 / +22.2 / +12.4 ps
Shift setup, SS                    +4,549 ps                   +4,646 ps
Power, workload (estimate)         67.43 mW                    66.81 mW
IR drop VDD / VSS (estimate)       1.01% / 0.90%               1.00% / 0.81%
Cell area, no fill or taps         12,587.8 µm²                12,573.7 µm²
Utilization at the end             80.9%                       80.8%
Wire length                        1.059 m                     1.029 m
clk flops' mean latency            294.1 ps                    284.6 ps
Synthesized cells                  60,920                      60,950
SLVT share (check-cells)           9.54% of logic cells        9.55% of 72,948 logic cells
Hold buffers (check-cells)         1.00% of logic cell area    1.29% of logic cell area
Insertion (check-clock)            328.4 ps                    311.4 ps
Skew clk / hclk (check-clock)      54.6 / 7.5 ps               48.9 / 4.9 ps
Gate enables, setup SS / hold FF   +237.5 / +130.3 ps          +207.2 / +128.6 ps
=================================  ==========================  ==========================

The worst hold path at FF runs between two spare data registers of the row
input. The worst drop lies at the same cluster of clock buffers east of
bank 2 of region 0 as in run 50 (x = 198 µm, y = 51.6 µm). The mutants
check gave 29 of 30 (96.7%, 93.3% by the bench alone) and 19 of 20 (95%),
with survivors 20 and 97, and the workload ran at 466 entries per 1,000
cycles. Coverage is 100% of lines and 97.1% of branches. The deck ran on
the sign-off's draw of 80 of the die's 396 windows.

Crossing paths
==============

``make crossing-report OUTLINE=compact`` on this layout, at SS against
1.0 ns: configuration words into ``clk`` +556.9 ps (56 endpoints, worst
arrival 412.1 ps), other paths into ``clk`` +805.2 ps, status words into
``hclk`` +333.1 ps and other paths into ``hclk`` +777.4 ps. Release 1.4's
compact layout read +629.0 and +783.5 ps into ``clk`` against the same
bound (run 57). ``make crossing-report-bad OUTLINE=compact`` failed on all
56 word endpoints, as it must.

Own checks
==========

Every own check passed: the floorplan check (17 of 17, the farthest logic
cell 90.0 µm from an island), the cell counts, the clock schedule (clk
flops at 262.5 to 311.4 ps, mean 284.6, against 294 ps; the 88 spare flops
at 269.9 to 306.6 ps), the scan shift through all 16 chains, the
four-state reset check, the capture runs (0 unknown cycles), the macro
gate checks, the tree's known-control check, the port beat comparison (12
of 12 runs, 93,362 records), the gate report and the crossing report. The
model check passed within 0.8 ps at SS and 0.4 ps at FF in every mode.
