=========================================================
Run 60: The present layouts rebuilt in a fresh clone
=========================================================

A fresh clone of commit 1282b33, with an empty build folder, made
synthesis and both layouts::

   make synth THREADS=4
   make final THREADS=4
   make final OUTLINE=compact THREADS=4

The two layouts ran side by side. The synthesized netlist equals that of
the working build, and the routed DEFs are byte for byte those that runs
58 and 59 signed off (sha256 72e08780... and 715e45c9...). Sign-off, the
own checks and a run at the release bars were not run on this clone.
