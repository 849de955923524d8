=====================================================================
Run 57: Crossings into clk at one clk period, compact outline
=====================================================================

The compact outline was laid out with the crossing bound of run 56
(commit 49508aa) and checked::

   make final OUTLINE=compact THREADS=4
   make own-checks OUTLINE=compact RUN=57 THREADS=4

The layout's own last timing read +46.9 ps of setup and +12.5 ps of hold,
and global routing ended with 98 edges over capacity, all with tracks left,
against 201 for release 1.4's layout.

Crossing paths before and after
===============================

"Before" is release 1.4's compact layout, rebuilt byte for byte from commit
7284988 in a folder of its own (DEF sha256 7a655d5c..., run 50's), read
with the constraints of 49508aa. "After" is this run's layout. Both were
read by ``make crossing-report OUTLINE=compact``. Slacks are at SS against
1.0 ns, in ps. With the 2.0 ns bound each slack into ``clk`` is 1,000 ps
larger, since the bound is all that differs.

=========================  =========  ========================  ========================
Group                      Endpoints  Before                    After
=========================  =========  ========================  ========================
Configuration words        56         +629.0 (arrival 351.3)    +556.9 (arrival 412.1)
into ``clk``
Requests, acknowledges     4          +783.5 (arrival 192.0)    +804.6 (arrival 171.6)
and resets into ``clk``
Status words into          97         +434.6                    +333.1
``hclk``
Requests, acknowledges     4          +753.4                    +777.4
and resets into ``hclk``
=========================  =========  ========================  ========================

Own checks and sign-off
=======================

Every own check passed: the floorplan check (17 of 17), the cell counts
(SLVT 6,968 of 72,457 logic cells, 9.62%; hold buffers 0.99% of the logic
cell area), the clock schedule (insertion 311.4 ps, skew 48.9 ps on
``clk`` and 4.8 ps on ``hclk``), the scan shift through all 16 chains, the
four-state reset check, the capture runs (0 unknown cycles), the port beat
comparison (12 of 12 runs, 93,362 records), the gate report and the
crossing report.

The sign-off of this layout was started and then stopped after about two
minutes, without a verdict, once run 56 had shown the hold miss at the
east ports. The routed repair of run 58 changes this layout too, and run 59
signs off the result.
