======================================================
Run 39: Release 1.3 on release 1.1's outline, sign-off
======================================================

Release 1.1's outline was laid out at commit 8c1521b, with the macro clock
gates and the four-tap trunk, and judged by a whole sign-off that wrote its
figures to the record::

   make final THREADS=6
   signoff run signoff/catfish_ixm.toml --record -j 8

The routed DEF (sha256 9c12b6a1...) is the same as the trial of run 37, and
the same again after the schedule's targets were derived from this tree
(commit 1240091). The own checks, the hand-off views and the model check ran
on it with ``make handoff own-checks model-check RUN=39``, and all passed.

Sign-off
========

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` in 55 min, the record written to
``runs/signoff.csv`` in place of run 24's rows. The power goal of at most
80 mW passed. ``39_signoff_report_excerpt.txt`` holds the console lines.

Against release 1.1
===================

Release 1.1's figures are those of runs 24 and 32, and the own checks' are
marked.

=================================  ==========================  ==========================
Figure                             Release 1.1 (run 24)        Release 1.3 (run 39)
=================================  ==========================  ==========================
Setup, SS / TT / FF                +39.9 / +187.1 / +247.0 ps  +47.7 / +184.9 / +253.2 ps
Hold, SS / TT / FF                 +37.9 / +22.1 / +12.3 ps    +34.4 / +21.8 / +13.5 ps
Shift setup, SS                    +4,511 ps                   +4,654 ps
Power, workload (estimate)         106.0 mW                    66.3 mW
IR drop VDD / VSS (estimate)       0.71% / 0.59%               0.65% / 0.63%
Cell area, no fill or taps         12,580.5 µm²                12,439.4 µm²
Utilization at the end             54.5%                       54.3%
Wire length                        1.024 m                     0.992 m
SLVT share (check-cells)           7.71%                       6.34%
Hold buffers (check-cells)         1.87% of cell area          1.82% of cell area
Insertion (check-clock)            318.9 ps                    285.8 ps
Skew clk / hclk (check-clock)      46.8 / 3.8 ps               39.0 / 5.7 ps
clk flops' mean latency            298.5 ps                    264.6 ps
Gate enables, setup SS / hold FF   n/a                         +210.8 / +124.3 ps
Reset order margin, SS             181.7 ps                    172.5 ps
=================================  ==========================  ==========================

The mutants check gave 29 of 30 (96.7%) and 19 of 20 (95%), as in run 38,
and the workload ran at 466 entries per 1,000 cycles. The scan shift passes
through all 16 chains, and no control output is unknown after reset in the
four-state run. The model check passes within 0.6 ps at SS and 0.3 ps at FF.

Power
=====

``make power-breakdown`` gives 66.276 mW: macro clock pins 5.218, other
macro pins 0.151, macro leakage 1.805, the macro power of the limits 45.000,
clock network 4.443, registers 5.271, logic 4.272 and standard-cell leakage
0.118 mW. Against release 1.2's 105.968 mW (run 35) that is 37.5% less.

Not checked
===========

The DRC deck ran on the sign-off's own draw of 116 of 576 windows only. The
seeds of run 25 were not run again on this layout.
