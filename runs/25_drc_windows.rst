=================================
Run 25: DRC windows over the die
=================================

Sign-off's drc check runs the deck on a draw of the die's 10 µm windows:
116 of the 576 (a fifth), with more weight where the wires are dense, and
``--seed`` draws others. This run judged the layout of run 24 (commit
dd160f7's layout) with further seeds, each a run of its own::

   signoff run signoff/catfish_ixm.toml --only drc --seed N --out build/check/drc_sN -j 3

and counted the windows covered with ``make drc-windows``, which finds each
run's windows from the window cuts that the run leaves in its drc folder
(``scripts/drc_windows.py``). ``make drc-windows-bad`` gives it a run whose
two cuts are the same window, and it stops, as it must.

Every run passed with no judged marker:

======================  =========  ===========  ========  ======
Run                     Seed       Windows      New       Time
======================  =========  ===========  ========  ======
Run 24's sign-off       default    116          116       n/a
``drc_s2``              2          116          75        17 min
``drc_s3``              3          116          46        18 min
``drc_s4``              4          116          31        26 min
``drc_s5``              5          116          27        24 min
``drc_s6``              6          116          21        24 min
======================  =========  ===========  ========  ======

.. code-block:: text

   covered 316 of 576 windows (54.9%)
   unchecked windows at least half over macros: 132 of 260
   unchecked, by column: 0:2 1:10 2:11 3:8 4:9 5:11 6:11 7:10 8:10 9:9 10:5 11:3 12:6 13:8 14:6 15:5
     16:3 17:7 18:4 20:1 22:1 23:2 25:1 30:6 31:6 32:3 33:5 34:8 35:6 36:6 37:4 38:7 39:7 40:8
     41:6 42:8 43:6 44:10 45:8 46:4 47:9

Each run's verdict was ``PASS  drc  3 of 3 items passed`` with the note
that the markers of the rules that stock blocks break too are not judged
(84,518 to 86,781 of them a run).

Coverage
========

The draw favours the windows that hold more wires, so each seed adds fewer
new windows than the one before, and the sweep did not reach every window.
The windows that stay unchecked lie over the two macro groups and in the
channels between their banks (columns 0 to 18 and 30 to 47 of the 48), where
the die holds few wires: about half of them lie at least half over a macro,
which sign-off takes as a black box of its LEF pins with no layout. Of the
dense logic between the groups (columns 19 to 29, 132 windows), all but 5
were checked. The last seed added 21 windows in 24 minutes, so the sweep
stopped at six draws: the other 260 windows were not checked, and no own
check stands in for the deck there.
