================================================
Run 29: trial outlines of the compact derivative
================================================

Release 1.2 is release 1.1's block in a smaller outline at the same height
(specification, section 10.6). This run judged six outlines at placement and
global route, each from its own file of ``flow/outlines`` and in its own
build folder::

   make trial OUTLINE=compact80 THREADS=4      # and compact75, compact70, compact65, compact60
   make trial OUTLINE=compact THREADS=4        # the frozen outline, first built as compact67

``make trial`` runs the floorplan, placement, clock tree and global-route
stages of the layout flow and then ``scripts/trial_report.py`` on their logs,
``scripts/congestion_map.py`` on the global route's guides
(``flow/route_guides.tcl``) and the placement picture. The commits are
06fb281 to 05480dc; the trial files 80, 75 and 70 ran before commit 86e418e,
which changes nothing on them (it reads a resized lockup latch, which only
the 67.5% outline had), and the frozen outline was first built as
``compact67`` with the same figures as ``compact.tcl`` (the same routed DEF,
sha256 c5717c89...).

1. Outlines
===========

Every outline has the height of release 1.1 and the columns of the
specification, section 10.6.4: 8 µm west, 19 µm east. The channels are
12 µm at 80%, 10 µm at 75% and 8 µm below; the center takes the rest. The
placer's target density follows the rows' mean fill: 0.60 up to 75%, then
0.70, 0.75, 0.80 and 0.90.

2. Figures
==========

Placed slack is the worst setup slack of the clk group after placement, with
ideal clocks, at the slow corner with scan, clock gates, the late derate and
the setup uncertainty (the layout's constraints). The reset bound
(``path delay``, ``rst_n`` through the reset copies) is repaired in the later
stages. Overflow is the global router's total in its final congestion report,
after its rip-up passes (the first routes overflowed by 38,578 to 112,001
tracks); beside it stand the die's share above what detailed routing can
fill, and the gcell edges over the adjusted capacity once the repaired
design is routed again (every one of them with free tracks left, so no edge
is short of tracks).

=======  ===========  =========  ==========  ===========  ===========  ========  =========  ===========  ============
Outline  Die width    Floorplan  Placed clk  Placed       Overflow     Over      Edges      Repaired     Repaired
         (µm)         util.      (ps)        reset bound  (tracks)     100%      over adj.  setup (ps)   hold (ps)
                                             (ps)
=======  ===========  =========  ==========  ===========  ===========  ========  =========  ===========  ============
100%     479.736      51.95%     -48.9       -436.3       2            8.3%      1          +7.21        +15.01
80%      383.778      64.97%     -20.4       -638.6       2            9.6%      1          +29.08       +15.01
75%      359.802      69.31%     -44.7       -590.7       6            8.1%      25         +36.45       +15.03
70%      335.772      74.30%     -30.6       -792.0       4            9.0%      3          +1.89        +15.05
67.5%    323.784      77.05%     -30.6       -728.9       10           12.3%     9          +22.75       +15.01
65%      311.796      80.03%     -98.4       -632.6       112          13.6%     54         +18.75       +15.04
60%      287.820      86.73%     -195.2      -572.4       913          26.9%     971        +2.20        +15.02
=======  ===========  =========  ==========  ===========  ===========  ========  =========  ===========  ============

The 100% row is release 1.1 (run 28). Share of gcell edges over 80% of their
tracks in the congestion map, by layer:

=======  =====  ======  ======  =====  ======  ======
Outline  M2     M3      M4      M5     M6      M7
=======  =====  ======  ======  =====  ======  ======
100%     0.75%  0.61%   4.51%   0.62%  9.28%   0.79%
80%      0.93%  1.23%   7.23%   1.23%  11.74%  2.32%
75%      1.19%  1.58%   8.92%   1.68%  10.51%  2.68%
70%      1.13%  1.73%   10.54%  2.06%  11.41%  3.47%
67.5%    1.78%  2.85%   13.76%  3.28%  14.35%  6.03%
65%      2.09%  4.93%   14.78%  4.38%  15.36%  6.62%
60%      3.00%  10.76%  25.25%  8.79%  24.02%  11.19%
=======  =====  ======  ======  =====  ======  ======

``29_trials/congestion_100.png``, ``congestion_80.png``, ``congestion_67.png``
and ``congestion_65.png`` are the maps of release 1.1, the target, the frozen
outline and the next smaller one: each gcell takes the colour of its worst
signal layer, from dark blue (empty) through green and yellow to red (at its
tracks), with the macros outlined in grey. The placement pictures and the
other maps are rebuilt by ``make trial``; they are not committed.

3. What limited each outline
============================

- 80% to 70%: nothing. Placed timing lies within 4.5% of the period and
  every edge over the adjusted capacity has free tracks. The placed slack
  does not fall as the die shrinks, since the macros' read data and the
  merge tree come closer; the spread between outlines (-20.4 to -44.7 ps)
  is that of one placement draw.
- 67.5%: the smallest outline that meets both criteria; frozen. The
  congestion is highest along the south band under the groups and at the
  channels' south ends, where the fill bus, the pass-through and the
  channel logic meet.
- 65%: placed timing misses by 98.4 ps (9.8% of the period). The center is
  34 µm wide, and the merge tree spreads over the band and the channels: the
  worst path runs from ``u_merge_tree.g_leaf[2]``'s head register to the
  level-0 node through a wire that the placer stretched, with slews of 110
  to 190 ps at its last cells. The 8 µm channels reach their tracks in the
  congestion map, and 54 edges stay over the adjusted capacity after repair.
- 60%: the center is 10 µm. 27% of the die asks for more than detailed
  routing can fill (up to 135%), 971 edges stay over the adjusted capacity,
  and placed timing misses by 195.2 ps.

The trial at 67.5% first stopped in the clock-tree stage: repair had resized
one lockup latch to ``DLLx2``, and the scan reorder, which matched only
``DLLx1``, found its chain broken. Commit 86e418e has the reorder and the
floorplan check take any drive of the latch.

