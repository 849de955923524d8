==================================================
Run 31: DRC windows over the compact outline's die
==================================================

Sign-off's drc check runs the deck on a draw of the die's windows. The
compact die of 323.784 x 118.260 µm has 396 windows (33 columns of 9.81 µm
and 12 lines of 9.855 µm), and each draw takes 80 of them, with more weight
where the wires are dense. This run judged the layout of run 30 with five
further seeds, each a run of its own, as run 25 did for release 1.1::

   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --only drc --seed N -j 3 --out build/check-compact/drc_sN

Two or three ran side by side, beside the clean runs. Every run passed with
no judged marker:

======================  =======  =======  ====  ======  =======================
Run                     Seed     Windows  New   Time    Markers not judged
======================  =======  =======  ====  ======  =======================
Run 30's sign-off       default  80       80    n/a     73,780 in 17 rules
``drc_s2``              2        80       52    32 min  69,333 in 15 rules
``drc_s3``              3        80       37    33 min  70,979 in 17 rules
``drc_s4``              4        80       26    27 min  69,923 in 16 rules
``drc_s5``              5        80       25    26 min  71,348 in 16 rules
``drc_s6``              6        80       15    30 min  72,208 in 14 rules
======================  =======  =======  ====  ======  =======================

The markers not judged lie in the rules that stock blocks break too, as the
check's note says each time.

``make drc-windows OUTLINE=compact`` with these six runs:

.. code-block:: text

   covered 235 of 396 windows (59.3%)
   unchecked windows at least half over macros: 144 of 161
   unchecked, by column: 0:1 1:9 2:4 3:2 4:7 5:8 6:7 8:8 9:9 10:7 11:1 12:6 13:4 14:1 17:1 18:4 19:6
     20:1 21:8 22:9 23:10 25:8 26:9 27:7 28:2 29:5 30:8 31:3 32:6

Why the rest were not checked: the draw weights dense wiring, so each new
seed adds fewer windows (52, 37, 26, 25, 15), and the 161 windows left lie
over the macro groups: 144 of them at least half over a run-buffer or filter
macro, which has no layout of its own (a black box taken as its LEF pins),
and most of the other 17 over the channels between the macros. Columns 15
and 16, in the middle of the center, were covered whole, and columns 14 and
17 all but one window each.

The window count first failed on this die: it took the windows to be 10 µm
squares, as on release 1.1's die (479.736 / 48 = 9.99 µm), and two cuts of
run 30's draw fell into one 10 µm column. Commit 5d0c59c divides the die
evenly, as the count of 396 windows bears out. Run 25's counts for
release 1.1 were made on the 10 µm grid (its columns 9.99 µm and its lines
9.855 µm wide); its window cuts are not on this machine, so they were not
counted again.
