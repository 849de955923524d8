======================================================
Run 50: Release 1.4 on the compact outline, sign-off
======================================================

The compact outline was laid out from the same netlist and flow as run 49
and judged by a whole sign-off that wrote its figures to the record::

   make final THREADS=7 OUTLINE=compact
   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --record -j 8

After the schedule's targets were derived from this tree (clk 294 and macro
244 ps), a build at 4 threads in a folder of its own gave the same routed
DEF byte for byte, and that build is the one signed off. The own checks, the
hand-off views and the model check ran on it with ``make own-checks handoff
model-check OUTLINE=compact RUN=50``, and all passed.

Sign-off
========

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` in 75 min, the record written to
``runs/signoff.csv`` in place of run 40's rows. The power goal of at most
80 mW passed. ``50_signoff_report_excerpt.txt`` holds the console lines.

Against release 1.3
===================

Release 1.3's figures are those of run 40, and the own checks' are marked.

=================================  ==========================  ==========================
Figure                             Release 1.3 (run 40)        Release 1.4 (run 50)
=================================  ==========================  ==========================
Setup, SS / TT / FF                +38.2 / +141.3 / +189.2 ps  +56.9 / +166.9 / +222.5 ps
Hold, SS / TT / FF                 +34.7 / +23.0 / +13.6 ps    +34.9 / +22.6 / +13.3 ps
Shift setup, SS                    +4,575 ps                   +4,549 ps
Power, workload (estimate)         66.77 mW                    67.43 mW
IR drop VDD / VSS (estimate)       0.68% / 0.67%               1.01% / 0.90%
Cell area, no fill or taps         12,417 µm²                  12,587.8 µm²
Utilization at the end             80.9%                       80.9%
Placed cells                       n/a                         73,706, 913 of them spares
SLVT share (check-cells)           6.78%                       9.54% of logic cells
Hold buffers (check-cells)         1.05% of cell area          1.00% of logic cell area
Insertion (check-clock)            316.9 ps                    328.4 ps
Skew clk / hclk (check-clock)      57.0 / 5.4 ps               54.6 / 7.5 ps
clk flops' mean latency            280.0 ps                    294.1 ps
Gate enables, setup SS / hold FF   +268.6 / +131.7 ps          +237.5 / +130.3 ps
=================================  ==========================  ==========================

The mutants check gave 29 of 30 (96.7%, 93.3% by the bench alone) and 19 of
20 (95%), with survivors 20 and 97 and mutant 16 proved equivalent. The scan
shift passes through all 16 chains, the capture run gives no unknown port on
the routed netlist, and the model check passes within 0.9 ps at SS and
0.4 ps at FF.

The static drop rose to 1.01% on ``VDD``, within the 2% limit, at a leaf
buffer of the clock tree's third column. The SLVT share rose from 6.78% to
9.54%, because repair on this denser layout chose more SLVT cells; it stays
far under 32%. Neither was traced further in this run.

Not checked
===========

The DRC deck ran on the sign-off's own draw of 80 of 396 windows only.
