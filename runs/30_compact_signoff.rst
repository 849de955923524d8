=======================================================
Run 30: the compact outline closed, and its sign-off
=======================================================

The frozen compact outline of run 29 (``flow/outlines/compact.tcl``, commit
ad6d787) was laid out to GDS and judged by a whole sign-off with the same
configuration as release 1.1, under its own name::

   make final OUTLINE=compact THREADS=8
   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --record -j 8 --out build/check/compact_record

The routed DEF (sha256 c5717c89a7d4348224f20da192fc1184d4e2a28820dd1db8b9f73c814ea81b60)
is the same at 4 and 8 threads, and the same as that of the trial built as
``compact67``. Commit de61c52 later adds the compact outline's clock targets
to its file; they change no stage's result, only the schedule that the own
check measures against (run 33).

1. Layout
=========

Floorplan: core 321.624 x 116.100 µm, die 323.784 x 118.260 µm
(38,290.7 µm², 67.49% of release 1.1's), 430 rows, 77.05% utilization with
6,771 taps. Global route: total overflow 10 tracks after the router's
passes; after the repair 9 gcell edges over the adjusted capacity by 9
tracks, all with free tracks; 12.3% of the die asks for more than detailed
routing can fill (up to 121%). Detailed route: 0 violations. The ECO stage
on the routed database repaired one net's slew with one buffer and added
8 hold buffers for its 5 ps margin, and routed again with 0 violations.
The flow's own timing at the end: setup +35.0 ps, hold +13.4 ps.

``make channel-usage OUTLINE=compact``: the 8 µm channels carry 11% to 66%
of their 513 vertical tracks, and M6 over the macros 15% to 59% of its
tracks (release 1.1: 1% to 54% of 1,027, and 7% to 50%, run 28).

.. image:: layout_compact.png
   :alt: Routed layout of the compact outline with its clock wires

2. Sign-off
===========

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (the record was written, not
compared), in 3,509 s, at the first whole run on this layout. No check
failed, so no class of violation was left to burn down; the layout needed
no change after its first route. ``30_signoff_report_excerpt.txt`` holds the
console output. ``runs/signoff.csv`` now holds the 15 figures of
``catfish_ixm-compact`` beside release 1.1's, which stay as they were.

An earlier sign-off of the same layout with ``--only slack,electrical,clocks``
(``--out build/check/c67_slack``) passed all three, in 4,553 s.

3. Against release 1.1
======================

Release 1.1's figures are those of run 24; the compact outline's are this
run's sign-off unless a project check is named.

=================================  ==========================  ==========================
Figure                             Release 1.1 (run 24)        Compact (run 30)
=================================  ==========================  ==========================
Die                                479.736 x 118.260 µm,       323.784 x 118.260 µm,
                                   56,733.6 µm²                38,290.7 µm² (67.49%)
Utilization, floorplan / final     51.95% / 54.5%              77.05% / 80.9%
Cell area, no fill or taps         12,580.5 µm²                12,578.4 µm²
Wire length                        1.024 m                     0.989 m
Setup, SS / TT / FF                +39.9 / +187.1 / +247.0 ps  +49.0 / +176.6 / +227.4 ps
Hold, SS / TT / FF                 +37.9 / +22.1 / +12.3 ps    +33.8 / +20.7 / +13.1 ps
Shift setup, SS                    +4,511 ps                   +4,615 ps
Power, workload (estimate)         106.0 mW                    106.9 mW
IR drop VDD / VSS (estimate)       0.71% / 0.59%               0.71% / 0.82%
SLVT share (check-cells)           7.71%                       6.99%
Hold buffers (check-cells)         1.87% of cell area          0.93% of cell area
Insertion (check-clock)            318.9 ps                    294.2 ps
Skew clk / hclk (check-clock)      46.8 / 3.8 ps               48.4 / 3.7 ps
clk flops' mean latency            298.5 ps                    268.1 ps
hclk flops' mean latency           78.3 ps                     101.2 ps
Reset order margin, SS             181.7 ps                    194.1 ps
=================================  ==========================  ==========================

The worst setup path at SS runs inside the entry builder
(``u_entry_build.g_queue[0].item[184]`` to ``max_relative[11]``); the worst
hold at FF is a scan shift path in the row input. The VSS drop's worst point
is ``clock_macro_0``, a macro clock hook buffer at (306.5, 81.5) µm in the
east group's last channel, 5.74 mV; VDD's is bank 3 of region B, 4.99 mV.

The valid and ready outputs (``make port-report OUTLINE=compact``, the
layout tool's flat timing with the clear arcs timed):

=============  ======================  ======================  ==============
Output         SS setup, overall and   FF hold (ps)            Distance to
               from clk (ps)                                   pin (µm)
=============  ======================  ======================  ==============
``row_ready``  +166.3 (+319.1)         +36.7 (1.1: +34.3)      6.1 (1.1: 2.2)
``pri_valid``  +108.3 (+240.0)         +53.6 (1.1: +59.2)      17.3 (1.1: 13.8)
``idx_valid``  +78.9 (+218.5)          +32.7 (1.1: +62.9)      22.9 (1.1: 13.8)
=============  ======================  ======================  ==============

Release 1.1's overall figures were +77.1, +64.4 and +48.0 ps, bound by
``rst_n`` through the reset copies (335.8, 233.7 and 240.2 ps from clk).
``make reset-order OUTLINE=compact`` gives margins of 281.5, 223.4 and
194.1 ps at SS and 415.3, 331.3 and 302.0 ps at FF.

4. Own checks on this layout
============================

Run on the layout before commit de61c52, each in its own folder
(``build/checks-compact``):

- ``check-floorplan``: 11 of 11 pass; outline aspect 2.77 within the
  outline's bounds of 2.5 to 3.0, utilization 77.05% against its 77%.
- ``check-cells``: utilization 80.9%, SLVT 5,053 of 72,312 cells (6.99%),
  1,383 hold buffers of 117.3 µm² (0.93%).
- ``check-clock`` against release 1.1's targets: insertion 294.2 ps, skew
  48.4 ps (clk) and 3.7 ps (hclk). The clk flops came out at 245.8 to
  294.2 ps, mean 268.1, and the macro pins at 207.5 to 225.7 ps, mean
  217.2; commit de61c52 sets the compact targets from them (clk 270, macro
  220), which moves every deviation alike and leaves the skew as it is.
- ``check-scan``: 16 chains of 1,234 flops shift through, PASS.
- ``reset-order`` and ``port-report``: above.

The four-state reset check, the model check and the other own checks run in
the clean run of the compact outline (run 33).
