=========================================================
Run 54: release 1.4's compact outline at the release bars
=========================================================

In the same fresh clone of commit 106327e as run 52, after run 53 had
ended, the compact layout of run 52 was judged at the release bars, with
nothing open::

   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --release -j 12 --out build/check-compact/release

It ended with status 0 after 39 min 36 s:

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``

The lock is not applicable in a lone clone; the working checkout passes it.
At the release bars the mutants count the design's own bench alone: 28 of
30 (93.3%, at least 85%), with one more proved equivalent, and 19 of 20 in
control (95%, at least 70%). The survivors are 20, 23 and 97, as on release
1.1's outline (run 53) and in release 1.3, and no new one. Coverage is 100%
of lines (956 of 956) and 97.1% of branches (397 of 409), and the record
check passed all 17 items against run 50's figures, power 67.434 mW among
them. ``54_release_report_excerpt.txt`` holds the console lines.
