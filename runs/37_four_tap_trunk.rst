==================================================
Run 37: Further recovery, the four-tap clock trunk
==================================================

With the macro clocks gated (run 36), the clock network is the largest share
of the workload's power that the layout can still change: 5.4 mW on release
1.1's outline and 6.2 mW on the compact one. Of it, 3.7 mW (4.4 mW) is in
the trunk and the trees ahead of the clock gates, which run on every edge.
The flow copies a clock gate into every further column that its registers
reach (the specification, section 11), and with eight columns of 59.7 µm
(40.2 µm on the compact outline) 126 gates were copied on release 1.1's
outline and 251 on the compact one. Each copy is a sink of the tree ahead of
the gates and the root of a tree of its own. Four columns halve the edges
that a gate's registers can cross.

Both outlines were laid out with ``clock_taps`` 4 as trial outlines
(``OUTLINE=full_taps4`` and ``compact_taps4``, each sourcing its outline's
file) and judged with ``signoff run ... --only power``. Commit 8c1521b then
made four taps the setting, and the rebuilt layouts of both outlines have the
same DEF, byte for byte, as the trials (sha256 9c12b6a1 and 25816cef). The
figures before are those of the eight-tap layouts of the same commit's RTL
and flow: run 36 for release 1.1's outline, and a ``--only power`` run on
the compact outline.

====================================  ===============  ===============  ===============  ===============
Figure                                Full, 8 taps     Full, 4 taps     Compact, 8 taps  Compact, 4 taps
====================================  ===============  ===============  ===============  ===============
Power, workload (mW)                  67.195           66.276           67.858           66.771
Clock network (mW)                    5.429            4.443            6.245            5.172
Ahead of the gates, cells and mW      405, 3.683       276, 2.836       460, 4.352       418, 3.404
Clock gate cells and mW               274, 0.590       239, 0.561       399, 0.846       277, 0.660
Behind the gates (mW)                 1.157            1.045            1.048            1.109
Gate copies                           126              91               251              129
clk flops at CTS, min / mean / max    271 / 285 / 313  252 / 270 / 294  237 / 255 / 272  262 / 276 / 292
Flow's setup / hold at the end (ps)   +54.8 / +14.3    +40.9 / +14.0    +21.7 / +13.5    +25.4 / +13.1
====================================  ===============  ===============  ===============  ===============

Four taps save 0.92 mW (1.4%) on release 1.1's outline and 1.09 mW (1.6%)
on the compact one, nearly all in the trunk and the trees ahead of the gates.
The trunk has two levels in place of four. On release 1.1's outline that
takes 15 ps off the flops' mean latency, while on the compact outline the
columns of 80.4 µm need deeper local trees and the mean rises by 20 ps. On
the routed layouts ``make check-clock`` gives the figures below, within the
350 ps cap and the 80 ps window.

=========================  ==================  ==================
Figure                     Full, 4 taps        Compact, 4 taps
=========================  ==================  ==================
clk flops, min / mean      247.5 / 264.6 ps    259.9 / 280.0 ps
SRAM clock pins, mean      211.3 ps            226.3 ps
Insertion                  285.8 ps            316.9 ps
Skew clk / hclk            39.0 / 5.7 ps       57.0 / 5.4 ps
=========================  ==================  ==================

Against release 1.2 the insertion falls by 33 ps on release 1.1's outline
and rises by 23 ps on the compact one, and the compact skew rises from 48.4
to 57.0 ps. On release 1.1's outline the two inverter levels of the trunk
drive edges of up to 122 µm and reach 83 and 69 ps of slew with the largest
inverter, against the 55 ps target of section 11. The whole sign-off of each
outline judges the change (runs 39 and 40).

Tried and left
==============

* Macro gates ahead of their delay chains. The chains ahead of the gates run
  on every edge, about 0.29 mW in all (run 35), and a gate at the head of its
  chain would stop them with its macro. It was left, because the two gates
  of a filter macro must share one chain (design review, G1), and because
  the bank chains' share is about 0.2 mW.
* The ungated registers of the leaves. Of the 1,378 registers outside any
  gate, 900 are the leaves' row, tag and next-in-stream registers, which load
  on a head pop and take 1.0 mW of clock pin power (run 35). The pop comes from the
  parent's compare-and-select in the same cycle, so a gate's enable would sit
  at the end of the path that the one-cycle rule binds. It was left for a
  saving of at most 0.9 mW.
* The threshold voltage of cells off the critical paths. The standard cells
  leak 0.13 mW in all, 0.12 mW of it in SLVT cells, which include the
  clock tree's by design (section 11). An ECO could recover under 0.1 mW, and was
  not tried.
