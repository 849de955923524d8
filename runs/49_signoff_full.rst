======================================================
Run 49: Release 1.4 on release 1.1's outline, sign-off
======================================================

Release 1.1's outline was laid out with the four-state leaf of run 47, the
spare islands and the wider trunk of run 48, and the spare flops hung on
their nearest ``clk`` flop's leaf (commit 1fe7bad), and judged by a whole
sign-off that wrote its figures to the record::

   make final THREADS=8
   signoff run signoff/catfish_ixm.toml --record -j 8

The schedule's targets were then derived from this tree (clk 281 and macro
231 ps). Because the settings changed, the own checks started at 22:40 made
the layout again at 2 threads while the sign-off ran, and wrote the same
files over the ones it read: the routed DEF (sha256 0cb23fef...), netlist
and SPEF came out byte for byte the same, as did a build at 4 threads in a
folder of its own, and the GDS differs only in the date of its header. The
own checks, the hand-off views and the model check ran on it with ``make
own-checks RUN=49`` and ``make handoff model-check RUN=49``, and all passed.

Sign-off
========

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` in 79 min, the record written to
``runs/signoff.csv`` in place of run 39's rows. The power goal of at most
80 mW passed. ``49_signoff_report_excerpt.txt`` holds the console lines.

Against release 1.3
===================

Release 1.3's figures are those of run 39, and the own checks' are marked.
The cell figures count the logic apart from the 913 spares and ties
(run 48).

=================================  ==========================  ==========================
Figure                             Release 1.3 (run 39)        Release 1.4 (run 49)
=================================  ==========================  ==========================
Setup, SS / TT / FF                +47.7 / +184.9 / +253.2 ps  +46.1 / +195.1 / +260.4 ps
Hold, SS / TT / FF                 +34.4 / +21.8 / +13.5 ps    +39.3 / +18.4 / +1.8 ps
Shift setup, SS                    +4,654 ps                   +4,554 ps
Power, workload (estimate)         66.28 mW                    66.59 mW
IR drop VDD / VSS (estimate)       0.65% / 0.63%               0.55% / 0.61%
Cell area, no fill or taps         12,439.4 µm²                12,495.7 µm²
Utilization at the end             54.3%                       54.4%
Wire length                        0.992 m                     1.023 m
Placed cells                       72,860                      73,301, 913 of them spares
SLVT share (check-cells)           6.34%                       6.31% of logic cells
Hold buffers (check-cells)         1.82% of cell area          1.17% of logic cell area
Insertion (check-clock)            285.8 ps                    303.6 ps
Skew clk / hclk (check-clock)      39.0 / 5.7 ps               39.4 / 5.1 ps
clk flops' mean latency            264.6 ps                    280.9 ps
Gate enables, setup SS / hold FF   +210.8 / +124.3 ps          +261.6 / +126.6 ps
=================================  ==========================  ==========================

The mutants check gave 29 of 30 (96.7%, 93.3% by the bench alone) and 19 of
20 (95%), with survivors 20 and 97 and mutant 16 proved equivalent, and the
workload ran at 466 entries per 1,000 cycles. Coverage is 100% of lines and 97.1% of
branches. The scan shift passes through all 16 chains, the capture run
gives no unknown port on the routed netlist (``review-capture-routed``),
and the model check passes within 0.6 ps at SS and 0.4 ps at FF.

The worst path into a leaf's head data register, read with the layout
tool's timer on this database at SS with the late derate, starts at the
leaf's head pointer and has 60.3 ps of slack, above the block's worst
46.1 ps. The worst node head word has 65.5 ps.

Hold at FF
==========

Hold at FF fell from +13.5 to +1.8 ps. The worst path runs from
``idx_ready`` to ``u_index_out.spare_valid``: the input's budget counts from
the clk flops' mean arrival, and that register sits on the east tap, which
the wider trunk makes 50 ps later than the mean at FF. The path passes and
the window holds, but the chip should read the block's hold margin at FF as
1.8 ps on this outline (the integration notes, section 12).

Not checked
===========

The DRC deck ran on the sign-off's own draw of 116 of 576 windows only. The
figures were made while the layout files were being rewritten with the same
content, as said above.
