=========================================================
Run 62: The present layouts rebuilt in a fresh clone
=========================================================

A fresh clone of commit 1248631, with an empty build folder, made
synthesis and both layouts, the two layouts side by side::

   make synth THREADS=4
   make final THREADS=4
   make final OUTLINE=compact THREADS=4

The routed DEFs are byte for byte those that runs 61 and 59 signed off
(sha256 9e109622... and 715e45c9...). Sign-off, the own checks and a run at
the release bars were not run on this clone.
