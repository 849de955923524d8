===========================================================================
Run 56: Crossings into clk at one clk period, release 1.1's outline
===========================================================================

Every crossing path into ``clk`` was bounded at one ``clk`` period, 1.0 ns,
in place of one ``hclk`` period, 2.0 ns, as the specification states in its
section on crossings (commit 49508aa). The configuration words and the
requests, acknowledges and resets into ``clk`` take the bound in every mode
and in the handed-off SDC of each mode. Synthesis, the layout and sign-off
were run again on release 1.1's outline::

   make synth final THREADS=4
   signoff run signoff/catfish_ixm.toml --record -j 8
   make own-checks handoff model-check RUN=56 THREADS=4

Synthesis gave 60,964 cells, 30 more than with the 2.0 ns bound. The
routed DEF has sha256 cfeb3c2f... The layout's own last timing read +32.9 ps
of setup and +12.3 ps of hold.

Crossing paths before and after
===============================

``make crossing-report`` (commit 9d318bf) times each group of crossing
paths at SS in ``func`` on the routed layout and its extracted wires. It
gives the endpoint count, the longest required time (the bound less setup
and uncertainty, since the clock latency is ignored), and the worst slack
with its data arrival. It fails when a required time exceeds the ``clk``
period. ``make crossing-report-bad`` holds the configuration words to one
``hclk`` period again and must fail. It failed on both layouts below, on all
56 word endpoints.

"Before" is release 1.4's layout, rebuilt byte for byte from commit
7284988 in a folder of its own (DEF sha256 0cb23fef..., run 49's). It was
read once with the constraints of 7284988 and once with those of 49508aa.
"After" is this run's layout with the constraints of 49508aa. Slacks are at
SS, in ps.

=========================  =========  =====================  =====================  =====================
Group                      Endpoints  Before, 2.0 ns bound   Before, 1.0 ns bound   After, 1.0 ns bound
=========================  =========  =====================  =====================  =====================
Configuration words        56         +1,760.6 (arrival      +760.6                 +698.3 (arrival
into ``clk``                          208.3)                                        267.7)
Requests, acknowledges     4          +1,793.5 (arrival      +793.5                 +798.0 (arrival
and resets into ``clk``               183.1)                                        177.9)
Status words into          97         +551.0                 +551.0                 +505.2
``hclk``
Requests, acknowledges     4          +809.9                 +809.9                 +789.4
and resets into ``hclk``
=========================  =========  =====================  =====================  =====================

With the 2.0 ns bound the report failed on 60 paths (the 56 words and the 4
requests, acknowledges and resets into ``clk``), at required times of
1,969.0 to 1,976.6 ps. With the 1.0 ns bound the longest required time into
``clk`` is 976.6 ps. The worst word endpoint is one of
``u_row_input.slots``, at 208.3 ps before and 267.7 ps after.

Sign-off
========

``SIGNOFF FAIL catfish_ixm (not signed off): 27 passed; failed: slack``, in
46 min. The console lines are in ``56_signoff_report_excerpt.txt``. Hold at
FF missed by 6.5 ps in each mode, on two endpoints, from ``wm_seq[20]`` and
``wm_seq[13]`` to ``u_release.watermark``. Setup was +52.0 ps at SS. The
crossings check passed. The record check wrote the run's figures, which
run 58 then replaced.

The input delays count from the ``clk`` flops' mean arrival. The watermark
registers sit on the east tap. At FF sign-off's timing put their clock
29 ps later than the layout's own timing did, and the mean arrival only
7 ps later. The
port report (``make port-report``) read +4.3 ps of hold at ``wm_seq[20]``,
where sign-off read -6.5 ps, a gap of 10.8 ps. Release 1.4 had the same
narrow place at FF, +1.8 ps at ``idx_ready`` (run 49). Run 58 gives the
input ports a hold margin of their own in the routed repair.

Own checks
==========

Every own check passed: the floorplan check (17 of 17), the cell counts
(SLVT 4,897 of 72,680 logic cells, 6.74%; hold buffers 1.31% of the logic
cell area), the clock schedule (insertion 303.7 ps, skew 49.2 ps on ``clk``
and 5.4 ps on ``hclk``), the scan shift through all 16 chains, the
four-state reset check, the capture runs (0 unknown cycles), the port beat
comparison (12 of 12 runs, 93,362 records), the gate report and the
crossing report. The model check passed.
