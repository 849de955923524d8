=====================
Catfish-IXM run table
=====================

Each row is a run that decided something. The record of each run is in this
folder under its number. Slacks are at the slow corner in the functional mode
for setup, and the worst over every mode at the fast corner for hold, from the
sign-off command where it ran. Overflow is the global router's gcell edges
over the adjusted capacity (all with free tracks left). DRC counts the
router's markers after detailed routing, and area is the standard-cell area
without fill, taps or macros.

====  ========  =================  ===========  =========  =========  ========  ===  ==========  ======================
Run   Commit    Stage reached      Setup WNS    TNS (ns)   Hold WNS   Overflow  DRC  Area (µm²)  Outcome
                                   (ps)                    (ps)
====  ========  =================  ===========  =========  =========  ========  ===  ==========  ======================
01    3715234   synthesis          -200.7       n/a        n/a        n/a       n/a  n/a         F = 10 chosen
                                   (estimate)
02    5bf6ffd   GDS, sign-off      -86.4        -0.931     +10.2      not kept  0    13,007      FAIL: name clash,
                                                                                                   scan-port delays
03    414784a   GDS, sign-off      +43.7        0          -12.7      not kept  0    12,553      FAIL: hold, IR drop,
                                                                                                   scan port buffer
04    c78d08b   GDS, sign-off      +57.2        0          +14.3      7 edges   0    12,548      SIGNOFF PASS
05    c78d08b   own checks         n/a          n/a        n/a        n/a       n/a  n/a         all pass, each seen
                                                                                                   to fail once
====  ========  =================  ===========  =========  =========  ========  ===  ==========  ======================

``signoff.csv`` holds the figures of run 04, written by ``signoff run
--record``. ``04_signoff_report_excerpt.txt`` holds the verdict lines of that
run. ``layout.png`` is the placed layout of run 04.
