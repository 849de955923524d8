=====================================================
Run 28: release 1.1's layout rebuilt, channel usage
=====================================================

The layout scripts now take the outline from one variable, ``OUTLINE``
(commit 06fb281), with release 1.1's figures in ``flow/outlines/full.tcl``,
the default. This run rebuilt release 1.1's layout from those scripts on this
machine (``make THREADS=8 final``, and again at 4 and 6 threads after the
commits up to 4c0b52e), and measured where its cells and wires lie, for the
budget of the compact outline (specification, section 10.6).

1. Rebuild
==========

Every rebuild gave the same routed DEF and netlist, at 4, 6 and 8 threads::

   8ec1d2c9270e80c798a2d979d6af6aa3e607b865c29ed15dff53da27804c594c  build/pnr/catfish_ixm.def
   63a1e7a59ab12556a2c9e9e751cb0d9fcb26197cbc33b1e1dddff1f9dbcb2b53  build/pnr/catfish_ixm.v

Floorplan: core 477.576 x 116.100 µm, die 479.736 x 118.260 µm, 430 rows,
51.95% utilization; 11,158.2 µm² of cells with 19,744 flops at scan area and
7,843 taps (228.7 µm²). Global route: 2 tracks of overflow at the end of the
first route, and after the repair 1 gcell edge over the adjusted capacity by
1 track, with free tracks; 8.3% of the die asks for more than detailed
routing can fill. Detailed route: 0 violations. Whether the sign-off figures
are still those of ``runs/signoff.csv`` is decided by the whole sign-off of
run 33.

2. Cells by region
==================

Standard-cell area of the placed design, split at the macros' south edge
(y = 33.1 µm), against the region's area above and below that edge:

=====================  ==========  ==================  ==================
Region                 Width (µm)  Cells above (µm²)   Cells below (µm²)
=====================  ==========  ==================  ==================
West column            32.5        158.9 (6%)          83.7 (8%)
West macro group       148.3       486.7 (4%)          1,183.2 (25%)
Center                 119.2       5,139.9 (51%)       1,962.5 (51%)
East macro group       148.3       808.5 (6%)          877.5 (18%)
East column            29.3        398.9 (16%)         72.0 (8%)
=====================  ==========  ==================  ==================

This table first gave the west column as 33.6 µm, from the die's edge, and
the east column as 50.6 µm, with shares of 9% and 4%. The widths then added
up to 500.0 µm against a core of 477.576 µm. Run 45 measured the same placed
layout again with ``make cell-regions``: the areas are as above, and the
columns, from the core's edges, are 32.5 and 29.3 µm.

The port strips are 4.54 µm (west, 521 registers and gates) and 4.37 µm
(east, 469) wide.

3. Channel usage
================

``make channel-usage`` on the routed layout counts the signal wires that
cross a line across each channel, at heights above the macros' south edge,
on the vertical layers M3, M5 and M7, against the tracks there, and the
horizontal wires that cross each run-buffer macro's centre line:

.. code-block:: text

   channel    x (um)    width  cells um2             h=1            h=20            h=42            h=64            h=82
   C0           50.3    16.00        5.1     81/1027   8%     86/1027   8%     12/1027   1%     17/1027   2%      8/1027   1%
   C1           99.7    16.00      192.9    451/1027  44%    297/1027  29%     44/1027   4%    202/1027  20%    338/1027  33%
   C2          149.2    16.00      256.5    348/1027  34%    269/1027  26%     48/1027   5%    129/1027  13%    209/1027  20%
   center      181.9   119.18     5192.2   1271/7654  17%   1640/7654  21%   2445/7654  32%   2355/7654  31%    848/7654  11%
   C3          317.8    16.00      230.3    374/1027  36%    275/1027  27%    121/1027  12%    214/1027  21%    225/1027  22%
   C4          367.2    16.00      356.7    551/1026  54%    377/1026  37%    190/1026  19%    544/1026  53%    332/1026  32%
   C5          416.7    16.00      210.0    129/1027  13%    163/1027  16%    112/1027  11%    256/1027  25%    283/1027  28%

   macro      x (um)              M4              M6
   R0           33.6      0/1750   0%     90/1312   7%
   R1           66.3      0/1750   0%    485/1312  37%
   R2           83.0      0/1750   0%    431/1312  33%
   R3          115.7      0/1750   0%    444/1312  34%
   R4          132.5      0/1750   0%    461/1312  35%
   R5          165.2      0/1750   0%    313/1312  24%
   R6          301.1      0/1750   0%    386/1312  29%
   R7          333.8      0/1750   0%    567/1312  43%
   R8          350.5      0/1750   0%    564/1312  43%
   R9          383.2      0/1750   0%    592/1312  45%
   R10         400.0      0/1750   0%    659/1312  50%
   R11         432.7      0/1750   0%    347/1312  26%

The pins' wires leave mostly over the macros on M6 (7% to 50% of its
tracks), and a channel's vertical tracks are at most 54% used, at the south
end of C4. The power straps
are not taken off the track counts.
