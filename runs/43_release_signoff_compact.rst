=========================================================
Run 43: release 1.3's compact outline at the release bars
=========================================================

In the same fresh clone of commit 0a580b0 as run 42, once run 42's make had
ended, the compact layout of run 42 was judged at the release bars, with
nothing open::

   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --release -j 10 --out build/check-compact/release

It ended with status 0 after 63 min 46 s:

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``

The lock is not applicable in a lone clone; the working checkout passes it.
At the release bars the mutants count the design's own bench alone: 28 of
30 (93.3%, at least 85%), with one more proved equivalent, and 19 of 20 in
control (95%, at least 70%). The survivors are 20, 23 and 97, as in release
1.2's release run (run 34), and no new one. Coverage is 100% of lines (955
of 955) and 97.1% of branches (397 of 409), and the record check passed all
17 items against run 40's figures, power 66.771 mW among them.
``43_release_report_excerpt.txt`` holds the console output.
