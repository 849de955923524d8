===============================================================
Run 24: frozen outline, clear arcs timed, and recorded sign-off
===============================================================

Run 19 left two things before release 1.1: the die was 0.108 µm narrower
than the frozen outline, and ``runs/signoff.csv`` still held the figures of
release 1.0. This run pins the outline, rebuilds the layout at 8 threads,
and writes the record from a whole sign-off of that layout. The layout is
that of commit dd160f7 (``make THREADS=8 final``); the port report column of
commit 852d8a6 and the checks of later commits read the same layout.

1. Frozen outline
=================

``core_width`` in ``flow/settings.tcl`` was empty, so the floorplan derived
the width from the synthesized netlist. It is now 477.576 µm (commit
2b415d7), and the floorplan gives core 477.576 x 116.100 µm and die
479.736 x 118.260 µm, 430 rows, as in release 1.0. ``check-floorplan``
passes its outline item against the frozen width.

2. Port closure at the fall of rst_n
====================================

On the first layout of the frozen outline (commit 2b415d7) ``make
reset-order`` failed:

.. code-block:: text

   port          pin_ps budget_ps   late_ps    period margin_ps
   row_ready      469.0     400.0     155.4    1000.0     286.4
   pri_valid      661.2     500.0     155.4    1000.0      -5.8
   idx_valid      651.6     500.0     155.4    1000.0       3.8

The path report showed the cause. ``rst_n`` reached the ``pri_*`` and
``idx_*`` copies through a string of 13 slew repair buffers, and the last of
them, a BUFx2, drove the ten clear pins of both copies with an 89 ps slew,
which made clear to QN 152 ps. No layout stage timed the clear arcs, so
repair saw only slew on that net, and the closure delay followed the
placement: 507.6 and 579.5 ps in run 18, 661.2 and 651.6 ps here.

The layout stages now time the clear arcs (``sta_preset_clear_arcs_enabled``
in ``flow/setup.tcl``, commit dd160f7). The one-period bound on ``rst_n`` in
the shared constraints then reaches the ports through the copies, less each
output's budget, and repair holds it. The rebuilt layout gives:

.. code-block:: text

   Port closure at the fall of rst_n, slow corner, func.sdc
   port          pin_ps budget_ps   late_ps    period margin_ps
   row_ready      522.9     400.0     133.7    1000.0     210.9
   pri_valid      435.6     500.0     133.7    1000.0     198.1
   idx_valid      452.0     500.0     133.7    1000.0     181.7
   Port closure at the fall of rst_n, fast corner, func.sdc
   row_ready      302.2     400.0      67.8    1000.0     365.6
   pri_valid      259.1     500.0      67.8    1000.0     308.7
   idx_valid      271.6     500.0      67.8    1000.0     296.2

Each closure path now lies within one period less the output's budget
(row_ready 77.1 ps, pri_valid 64.4 ps and idx_valid 48.0 ps of slack at SS),
so the reading of the specification, section 9.2, that run 18 met only
through the measured order is met by the bound itself. Sign-off still does
not time through clear pins; ``make reset-order`` is the check.

3. Valid and ready outputs
==========================

``make port-report`` on this layout (slow corner for setup, fast for hold).
With the clear arcs timed, the worst path to each of these pins is
``rst_n``'s bound, so the report now also gives the worst path launched by
``clk`` (column "clk").

==========  ===========  ===========  ==========  =============
Output      Setup SS     clk SS       Hold FF     Max distance
            (ps)         (ps)         (ps)        (µm)
==========  ===========  ===========  ==========  =============
row_ready   77.1         335.8        34.3        2.2
pri_valid   64.4         233.7        59.2        13.8
idx_valid   48.0         240.2        62.9        13.8
==========  ===========  ===========  ==========  =============

Against release 1.0 (run 18's before figures: 82.8, 88.6 and 90.9 ps at SS,
310.9 to 351.0 µm) the paths launched by ``clk`` gain 145 to 253 ps, and the
registers and gates stand within 14 µm of their pins.

4. Own checks
=============

``make own-checks port-report reset-order THREADS=2`` on this layout, and
the RTL checks that joined the own checks later (``make check-reset-order
check-reset-ports-rtl check-reset-ports-early-rtl docs-check review-ports
review-descriptor review-ready-proof``), all passed. From their logs:

.. code-block:: text

   PASS  outline                core 477.576 x 116.100 um, aspect 4.11, frozen width 477.576
   SLVT cells         5686 of 73714, 7.71 % (limit 32 %)  PASS
   hold buffers       2730 cells named hold*, 235.2 um2, 1.87 % of cell area (limit under 10 %)  PASS
   class       sinks   target      min      max     mean
   clk_flop    19505    290.0    284.8    318.9    298.5
   clk_macro      16    240.0    222.1    250.4    238.8
   hclk_flop     257     78.0     76.1     79.9     78.3
   insertion          318.9 ps at u_filter_build.half_bank$_DFF_P_/CLK (limit 350 ps)  PASS
   skew clk           46.8 ps over 19521 sinks (limit 80 ps)  PASS
   skew hclk          3.8 ps over 257 sinks (limit 80 ps)  PASS
   scan_shift: PASS: 16 chains
   reset_xcheck: PASS: no unknown control output after reset

The ``hclk`` target is taken from the tree as built (78.3 ps mean here).
The routed forms of the reset port cases on this layout are given in
section 6.

5. Sign-off with the record written
===================================

``signoff run signoff/catfish_ixm.toml --record -j 6 --out
build/check/record2`` on this layout took 59 minutes 7 s and ended:

.. code-block:: text

   SIGNOFF PASS catfish_ixm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (commit 1f6636d), which the record check of
later runs compares with. Its figures:

========================================  ===================
Figure                                    Run 24
========================================  ===================
Setup slack, SS, TT, FF (ps)              +39.9, +187.1, +247.0
Hold slack, SS, TT, FF (ps)               +37.9, +22.1, +12.3
Shift setup slack, SS (ps)                +4,511
Static drop, worst rail                   0.714%
Power at the workload (estimate)          106.0 mW
Cells after synthesis                     60,482
Cell area                                 12,580.5 µm²
Wire length                               1.024 m
Rate at the workload                      466
Mutants caught, all and control           96.7%, 95.0%
Die area                                  56,733.6 µm²
DRC markers judged                        0 (116 of 576 windows)
========================================  ===================

Hold at FF is 1.4 ps below release 1.0's 13.7 ps.

6. Routed reset cases
=====================

Run 21 ran the routed forms of the reset port cases on the netlist of commit
2b415d7's layout. ``make check-reset-ports-routed THREADS=4`` on this layout, 41 minutes 53 s:

.. code-block:: text

   reset ports, routed: row_sweep passed, 84 s
   reset ports, routed: early_release passed, 118 s
   reset ports, routed: random_start:8 passed, 32 s
   reset ports, routed: 24 passed, 0 failed

Every case of run 21 passes on the routed netlist of this layout too.

7. Unchecked
============

- An earlier sign-off of commit 2b415d7's layout was stopped after 23 of its
  checks had passed, when the closure delays above made that layout void;
  its figures are not used.
- The hand-off views and the model check were not rebuilt in the working
  tree on this layout; the clean sign-off does both.
