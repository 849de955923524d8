======================================================
Run 41: Release 1.3's clean run, release 1.1's outline
======================================================

A fresh clone of commit c0b0b63, with an empty build folder and an empty
home, built and signed off release 1.1's outline with::

   make signoff THREADS=8 RUN=41

The make ended with status 0 after 83 min. It rebuilt the vectors, the bench,
synthesis and the layout from the committed files. The routed DEF (sha256
9c12b6a1...) is byte for byte that of run 39.

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The record check passed 17 of 17 items
against run 39's figures. The lock is not applicable in a lone clone, and
the working checkout passes ``signoff lock``. ``41_signoff_report_excerpt.txt``
holds the console lines.

The own checks then passed, the macro gate checks, the port beat comparison
and the gate report among them, and the model check passed within 0.6 ps at
SS and 0.3 ps at FF.

The compact outline's clean run and the runs of both outlines at the release
bars were not made in this run.
