==============================================================
Run 63: Release 1.1's outline signed off from a fresh clone
==============================================================

The fresh clone of run 62, moved on to commit 62248c0 (run records and
documents only), signed off release 1.1's outline with an empty home::

   make signoff THREADS=8 RUN=63

Synthesis and the layout were already built in the clone by run 62, and
their stamps held, so the make built the vectors, the bench and the
hand-off and then ran the whole sign-off, the own checks and the model
check. It ended with status 0 after 46 min. The routed DEF is that of run
61 (sha256 9e109622...).

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The record check passed 17 of 17 items
against run 61's figures (power 66.824 mW, setup +52.0 ps at SS, hold
+7.2 ps at FF). The lock is not applicable in a lone clone. The working
checkout passes ``signoff lock``. ``63_signoff_report_excerpt.txt`` holds
the console lines.

Every own check passed, the crossing report among them (configuration
words into ``clk`` +698.3 ps at SS), and the model check passed. The
compact outline was not signed off in a fresh clone, and no run at the
release bars was made.
