======================================================
Run 51: Release 1.4's clean run, release 1.1's outline
======================================================

A fresh clone of commit 106327e, with an empty build folder and an empty
home, built and signed off release 1.1's outline with::

   make signoff THREADS=8 RUN=51

The make ended with status 0 after 98 min 21 s, with the compact outline's
build targets of run 52 and the layout rebuilds of run 55 running beside it
at 4 threads. It rebuilt the vectors, the bench, synthesis and the layout
from the committed files. The routed DEF (sha256 0cb23fef...) is byte for
byte that of run 49. Commits after 1fe7bad, whose build run 49 signed off,
change the own checks, their make steps, the tools document and documents
only, and leave the layout as it is.

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The record check passed 17 of 17 items
against run 49's figures (power 66.585 mW, setup +46.1 ps at SS, hold
+1.8 ps at FF). The lock is not applicable in a lone clone, and the working
checkout passes ``signoff lock``. ``51_signoff_report_excerpt.txt`` holds
the console lines.

The own checks then passed: the floorplan check (17 of 17, the six spare
checks among them, the farthest logic cell 90.1 µm from an island), the
cell counts (SLVT 4,565 of 72,388 logic cells, 6.31%; hold buffers 1.17% of
the logic cell area; 913 spares and ties counted apart), the clock schedule
(insertion 303.6 ps, skew 39.4 ps on ``clk`` and 5.1 ps on ``hclk``, the 88
spare flops at 275.6 to 303.4 ps against 281 ± 40 ps), the scan shift
through all 16 chains, the four-state reset check, the port reset cases,
the macro gate checks, the tree's known-control check, the port beat
comparison (12 of 12 runs, 93,362 records), the gate report and the
four-state capture run of the routed netlist (0 unknown cycles). The model check passed within
0.6 ps at SS and 0.4 ps at FF in every mode.
