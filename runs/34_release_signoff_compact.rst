=====================================================
Run 34: the compact outline at the release bars
=====================================================

In the same fresh clone of commit fc31d2e as runs 32 and 33, once run 33's
sign-off had given its verdict, the compact layout of run 33 was judged at
the release bars, with nothing open::

   signoff run signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D layout=build/pnr-compact \
     --release -j 10 --out build/check-compact/release

It ended with status 0 after 57 min 20 s (run 33's own checks and model
check ran beside it for their first minutes):

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``

The lock is not applicable in a lone clone; the working checkout passes it
(run 30). At the release bars the mutants count the design's own bench
alone: 28 of 30 (93.3%, at least 85%) and 19 of 20 in control (95%, at least
70%), with survivors 20, 23 and 97 as in release 1.1's release run (run 26).
Coverage is 100% of lines and 97.1% of branches, and the record check
passed all 17 items against run 30's figures.
``34_release_report_excerpt.txt`` holds the console output.
