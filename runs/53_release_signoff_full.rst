=============================================================
Run 53: release 1.4's release 1.1 outline at the release bars
=============================================================

In the same fresh clone of commit 106327e as run 51, after runs 51 and 52
had ended, the layout of run 51 was judged at the release bars, with
nothing open::

   signoff run signoff/catfish_ixm.toml --release -j 12 --out build/check/release

It ended with status 0 after 46 min 38 s:

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``

The lock is not applicable in a lone clone; the working checkout passes it.
At the release bars the mutants count the design's own bench alone: 28 of
30 (93.3%, at least 85%), with one more proved equivalent, and 19 of 20 in
control (95%, at least 70%). The survivors are 20, 23 and 97, as in release
1.3's release runs (runs 43 and 44), and no new one. Coverage is 100% of
lines (956 of 956) and 97.1% of branches (397 of 409), and the record check
passed all 17 items against run 49's figures, power 66.585 mW among them.
``53_release_report_excerpt.txt`` holds the console lines.
