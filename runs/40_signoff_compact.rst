================================================
Run 40: Release 1.3's compact outline, sign-off
================================================

The compact outline was laid out at commit 8c1521b, with the macro clock
gates and the four-tap trunk, and judged by a whole sign-off that wrote its
figures to the record::

   make final THREADS=6 OUTLINE=compact
   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --record -j 8

The routed DEF (sha256 25816cef...) is the same as the trial of run 37, and
the same again after the schedule's targets were derived from this tree
(commit 20d0e2a). The own checks, the hand-off views and the model
check then ran on it with ``make handoff own-checks model-check
OUTLINE=compact RUN=40``, and all passed.

Sign-off
========

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` in 66 min, the record written to
``runs/signoff.csv`` in place of run 30's rows. The power goal of at most
80 mW passed. ``40_signoff_report_excerpt.txt`` holds the console lines.

Against release 1.2
===================

Release 1.2's figures are those of run 30, and the own checks' are marked.

=================================  ==========================  ==========================
Figure                             Release 1.2 (run 30)        Release 1.3 (run 40)
=================================  ==========================  ==========================
Setup, SS / TT / FF                +49.0 / +176.6 / +227.4 ps  +38.2 / +141.3 / +189.2 ps
Hold, SS / TT / FF                 +33.8 / +20.7 / +13.1 ps    +34.7 / +23.0 / +13.6 ps
Shift setup, SS                    +4,615 ps                   +4,575 ps
Power, workload (estimate)         106.9 mW                    66.8 mW
IR drop VDD / VSS (estimate)       0.71% / 0.82%               0.68% / 0.67%
Cell area, no fill or taps         12,578.4 µm²                12,416.7 µm²
Utilization at the end             80.9%                       80.4%
Wire length                        0.989 m                     0.961 m
SLVT share (check-cells)           6.99%                       6.78%
Hold buffers (check-cells)         0.93% of cell area          1.05% of cell area
Insertion (check-clock)            294.2 ps                    316.9 ps
Skew clk / hclk (check-clock)      48.4 / 3.7 ps               57.0 / 5.4 ps
clk flops' mean latency            268.1 ps                    280.0 ps
Gate enables, setup SS / hold FF   n/a                         +268.6 / +131.7 ps
Reset order margin, SS             194.1 ps                    327.5 ps
Model check, SS / FF               within 0.6 / 0.3 ps         within 0.9 / 0.3 ps
=================================  ==========================  ==========================

The worst setup path at SS is 10.8 ps closer than in release 1.2, and the
deeper four-tap tree takes the insertion 22.7 ps up, still 33 ps under the
cap. The scan shift passes through all 16 chains, and no control output is
unknown after reset in the four-state run.

Power
=====

``make power-breakdown`` gives 66.771 mW: macro clock pins 5.218, other
macro pins 0.118, macro leakage 1.805, the macro power of the limits 45.000,
clock network 5.172, registers 5.310, logic 4.019 and standard-cell leakage
0.129 mW. Against release 1.2's 106.943 mW (run 35) that is 37.6% less.

Not checked
===========

The DRC deck ran on the sign-off's own draw of windows only. The seeds of
run 31 were not run again on this layout.
