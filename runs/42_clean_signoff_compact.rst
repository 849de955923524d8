=================================================
Run 42: Release 1.3's clean run, compact outline
=================================================

A fresh clone of commit 0a580b0, with an empty build folder and an empty
home, built and signed off the compact outline with::

   make signoff THREADS=8 OUTLINE=compact RUN=42

The make ended with status 0 after 97 min. It rebuilt the vectors, the bench,
synthesis and the compact layout from the committed files. The routed DEF
(sha256 25816cef...) is byte for byte that of run 40. Commits after c0b0b63,
whose clone made run 41, change documents only.

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The record check passed 17 of 17 items
against run 40's figures. The lock is not applicable in a lone clone, and
the working checkout passes ``signoff lock``. ``42_signoff_report_excerpt.txt``
holds the console lines.

The own checks then passed, the clock schedule (insertion 316.9 ps, skew
57.0 ps on ``clk`` and 5.4 ps on ``hclk``), the macro gate checks, the port
beat comparison and the gate report among them, and the model check passed
within 0.9 ps at SS and 0.3 ps at FF.

The own checks of this commit do not hold the test-mode check of run 46,
which was run on the same layout on its own.
