=====================================================================
Run 61: Release 1.1's outline with the late registers' hold margin
=====================================================================

Run 58 passed with +0.8 ps of hold at FF. Sign-off found 101 registers with
under 10 ps at FF in some mode: 88 stage-2 spare registers of the
pass-through, 9 spare registers and one head register of the row input,
two registers of the run buffer and ``u_release.watermark[21]``. The
layout's own timing read the worst of them at +25.4 ps. The routed repair
now gives the registers of a list a hold margin of 30 ps of their own, as
a larger hold uncertainty at their clock pins. The list is written from a
sign-off by ``scripts/eco_hold_list.py`` (commit 1248631)::

   python3 scripts/eco_hold_list.py build/signoff/catfish_ixm 0.010 58 flow/eco_hold_full.txt
   make final THREADS=4
   signoff run signoff/catfish_ixm.toml --record -j 8
   make own-checks crossing-report-bad RUN=61 THREADS=4
   make handoff model-check RUN=61 THREADS=4

The list's round found 198 endpoints under the margin (the registers' data
and scan inputs), resized 18 cells and inserted 322 hold buffers. The
layout's own timing then read the worst of the listed paths at +59.9 ps.
The routed DEF has sha256 9e109622... The compact outline has no list, and
its layout came out byte for byte that of run 59 (sha256 715e45c9...).

Sign-off
========

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, in 41 min, with the own checks and the
hand-off running beside it at 4 threads. The record was written to
``runs/signoff.csv`` in place of run 58's rows. The console lines are in
``61_signoff_report_excerpt.txt``.

=================================  ==========================  ==========================
Figure                             Run 58                      This run
=================================  ==========================  ==========================
Setup, SS / TT / FF                +52.0 / +183.7 / +247.6 ps  +52.0 / +183.3 / +247.6 ps
Hold, SS / TT / FF                 +36.4 / +22.9 / +0.8 ps     +36.4 / +22.9 / +7.2 ps
Shift setup, SS                    +4,542 ps                   +4,542 ps
Power, workload (estimate)         66.81 mW                    66.82 mW
IR drop VDD / VSS (estimate)       0.47% / 0.46%               0.47% / 0.46%
Cell area, no fill or taps         12,557.4 µm²                12,585.5 µm²
Utilization at the end             54.5%                       54.5%
Wire length                        1.041 m                     1.041 m
SLVT share (check-cells)           6.71% of logic cells        6.68% of 73,355 logic cells
Hold buffers (check-cells)         1.54% of logic cell area    1.76% of logic cell area
Insertion (check-clock)            303.7 ps                    303.7 ps
Skew clk / hclk (check-clock)      49.2 / 5.4 ps               49.2 / 5.4 ps
Gate enables, setup SS / hold FF   +231.2 / +122.4 ps          +231.2 / +122.4 ps
=================================  ==========================  ==========================

The worst hold path at FF now ends at the address pins of the SRAM of
region 1, bank 1 (+7.2 ps, from ``bank_address[2]``), whose timing rests on
the kit's abstract SRAM model and is an estimate. The worst listed
register, ``u_row_input.spare_data[196]``, has +25.9 ps in ``func``. The mutants check gave
29 of 30 (96.7%, 93.3% by the bench alone) and 19 of 20 (95%), with
survivors 20 and 97, and the workload ran at 466 entries per 1,000 cycles.
Coverage is 100% of lines and 97.1% of branches. The deck ran on the
sign-off's draw of 116 of the die's 576 windows.

The list holds what one sign-off found. A new layout of this outline needs
a new list, from its own sign-off, before its repair can be trusted to
cover the late registers.

Crossing paths
==============

``make crossing-report`` on this layout, at SS against 1.0 ns:
configuration words into ``clk`` +698.3 ps (56 endpoints, worst arrival
267.7 ps), other paths into ``clk`` +796.4 ps, status words into ``hclk``
+490.1 ps and other paths into ``hclk`` +789.4 ps. ``make
crossing-report-bad`` failed on all 56 word endpoints, as it must.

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
