================================================
Run 52: Release 1.4's clean run, compact outline
================================================

A fresh clone of commit 106327e, with an empty build folder and an empty
home, built the compact outline's inputs to sign-off at 4 threads while
run 51 ran in another clone, and then signed it off once run 51 had ended::

   make vectors bench synth final handoff THREADS=4 OUTLINE=compact
   make signoff THREADS=8 OUTLINE=compact RUN=52

The first make ended with status 0 after 11 min 47 s, and rebuilt the
vectors, the bench, synthesis and the compact layout from the committed
files. The second found them up to date, wrote the hand-off views' clock
schedule naming run 52, and ended with status 0 after 86 min 28 s. The
routed DEF (sha256 7a655d5c...) is byte for byte that of run 50.

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The record check passed 17 of 17 items
against run 50's figures (power 67.434 mW, setup +56.9 ps at SS, hold
+13.3 ps at FF). The lock is not applicable in a lone clone, and the working
checkout passes ``signoff lock``. ``52_signoff_report_excerpt.txt`` holds
the console lines.

The own checks then passed: the floorplan check with its six spare checks
(the farthest logic cell 90.0 µm from an island), the cell counts (SLVT
6,948 of 72,793 logic cells, 9.54%; hold buffers 1.00% of the logic cell
area), the clock schedule (insertion 328.4 ps, skew 54.6 ps on ``clk`` and
7.5 ps on ``hclk``, the 88 spare flops at 290.6 to 323.3 ps against 294 ±
40 ps), the scan shift through all 16 chains, the four-state reset check,
the port reset cases, the macro gate checks, the tree's known-control
check, the port beat comparison (12 of 12 runs, 93,362 records), the gate
report and the four-state capture run of the routed netlist (0 unknown
cycles). The model
check passed within 0.9 ps at SS and 0.4 ps at FF in every mode.
