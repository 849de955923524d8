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

====  ========  ====================  ===========  ========  ==========  =========  ====  ==========  ==========================
Run   Commit    Stage reached         Setup WNS    TNS (ns)  Hold WNS    Overflow   DRC   Area (µm²)  Outcome
                                      (ps)                   (ps)
====  ========  ====================  ===========  ========  ==========  =========  ====  ==========  ==========================
01    3715234   synthesis             -200.7       n/a       n/a         n/a        n/a   n/a         F = 10 chosen
                                      (estimate)
02    5bf6ffd   GDS, sign-off         -86.4        -0.931    +10.2       not kept   0     13,007      FAIL: name clash,
                                                                                                      scan-port delays
03    414784a   GDS, sign-off         +43.7        0         -12.7       not kept   0     12,553      FAIL: hold, IR drop, scan
                                                                                                      port buffer
04    c78d08b   GDS, sign-off         +57.2        0         +14.3       7 edges    0     12,548      SIGNOFF PASS
05    c78d08b   own checks            n/a          n/a       n/a         n/a        n/a   n/a         all pass, each seen to
                                                                                                      fail once
06    e9cfc01   sign-off timing on    +57.2        0         +14.3       n/a        n/a   12,548      shared constraints,
                run 04's layout                                                                       neutral
07    685f607   GDS, sign-off timing  +44.0        0         +13.3       not kept   0     n/a         insertion 307.4 ps on run
                                                                                                      04's placement
08    578ad42   GDS, sign-off grid,   +49.9        0         +14.2       2 edges    0     n/a         IR 0.78% and 0.62%,
                IR, DRC, timing                                                                       insertion 362.1 ps (LVT
                                                                                                      tree)
09    60ab608   GDS, sign-off timing  +36.9        0         +13.7       not kept   0     n/a         port registers at edges,
                                                                                                      insertion 379.2 ps (LVT
                                                                                                      tree)
10    edb0b26   bench, coverage,      n/a          n/a       n/a         n/a        n/a   n/a         close case, refill checker
                mutants
11    8655238   GDS, sign-off         +52.1        0         +13.7       10 edges   0     12,678      SIGNOFF PASS
12    8655238   own checks            n/a          n/a       n/a         n/a        n/a   n/a         all pass, each seen to
                                                                                                      fail once
13    8655238   hand-off views,       n/a          n/a       n/a         n/a        n/a   n/a         model within 0.7 ps of
                model check                                                                           flat, CRPR aside
14    3a19001   clean rebuild,        +52.1        0         +13.7       n/a        n/a   12,678      SIGNOFF PASS, own checks
                sign-off                                                                              pass, equivalence step
                                                                                                      inconclusive
15    b4d9d1e   bench in four states  n/a          n/a       n/a         n/a        n/a   n/a         merge node proved, 12 of
                                                                                                      12 runs
16    07febc2   equivalence step on   n/a          n/a       n/a         n/a        n/a   n/a         no register relation,
                routed netlist                                                                        gate copies; step taken
                                                                                                      off make signoff
17    c08c813   hand-off views,       n/a          n/a       n/a         n/a        n/a   n/a         models of every mode,
                model check                                                                           within 0.6 ps of flat,
                                                                                                      CRPR and reset bound aside
18    2aeb90f   GDS, port report,     +36.7        0         +14.5       n/a        0     12,576      outputs 2 to 14 µm from
                reset order                                                                           pins, order margin
                                                                                                      162.0 ps
19    4d1a4ba   clean rebuild,        +36.7        0         +14.5       n/a        0     12,576      SIGNOFF FAIL on record
                sign-off                                                                              only, 27 checks passed
20    20f84dd   bench, coverage,      n/a          n/a       n/a         n/a        n/a   n/a         joins case, F = 8 and 16
                mutants                                                                               in CI, mutant 23 open
21    e3c51d0   reset tests, RTL and  n/a          n/a       n/a         n/a        n/a   n/a         24 of 24 runs at each
                netlists, proof                                                                       level, release order
                                                                                                      proved, early copy not
                                                                                                      seen at ports
22    6f054c6   review tests of the   n/a          n/a       n/a         n/a        n/a   n/a         5 of 6 pass, capture run
                reset copies                                                                          unknown in four states
23    209ad7b   leaf proof, tree      n/a          n/a       n/a         n/a        n/a   n/a         leaf 2 keeps head and
                simulation, mutants                                                                   requests, tree miter
                                                                                                      misses the change,
                                                                                                      mutant 23 open
24    dd160f7   GDS, sign-off with    +39.9        0         +12.3       n/a        0     12,581      SIGNOFF PASS, record
                the record, own                                                                       written; clear arcs
                checks                                                                                timed, order 181.7 ps
25    dd160f7   DRC over the die,     n/a          n/a       n/a         n/a        0     n/a         316 of 576 windows in six
                six draws                                                                             draws, no judged marker
26    1f6636d   sign-off at the       +39.9        0         +12.3       n/a        0     12,581      SIGNOFF PASS --release,
                release bars                                                                          mutants 28 of 30, 19 of 20
27    aa25a03   clean rebuild,        +39.9        0         +12.3       n/a        0     12,581      SIGNOFF PASS, 28 checks;
                sign-off, own                                                                         release 1.1
                checks, models
28    4c0b52e   release 1.1 rebuilt   n/a          n/a       n/a         1 edge     0     n/a         same DEF at 4, 6 and 8
                by outline, channel                                                                   threads; channels at
                usage                                                                                 most 54% used
29    ad6d787   six trial outlines    -20.4 to     n/a       n/a         1 to 971   n/a   n/a         67.5% frozen; 65% short
                to global route       -195.2                             edges                        of placed timing by
                                      (placed)                                                        98.4 ps
30    ad6d787   compact outline,      +49.0        0         +13.1       9 edges    0     12,578      SIGNOFF PASS
                GDS, sign-off with                                                                    catfish_ixm-compact, record
                the record, own                                                                       written
                checks
31    ad6d787   DRC over the compact  n/a          n/a       n/a         n/a        0     n/a         235 of 396 windows in six
                die, six draws                                                                        draws, no judged marker
32    fc31d2e   clean rebuild and     +39.9        0         +12.3       n/a        0     12,581      SIGNOFF PASS, 28 checks,
                sign-off, release                                                                     record passed; same DEF
                1.1's outline                                                                         as run 28
33    fc31d2e   clean rebuild and     +49.0        0         +13.1       n/a        0     12,578      SIGNOFF PASS
                sign-off of the                                                                       catfish_ixm-compact, 28
                compact outline,                                                                      checks, record passed;
                hand-off, models                                                                      models within 0.6 ps
34    fc31d2e   compact outline at    +49.0        0         +13.1       n/a        0     12,578      SIGNOFF PASS --release,
                the release bars                                                                      mutants 28 of 30, 19 of 20;
                                                                                                      release 1.2
35    fc31d2e   power breakdown of    n/a          n/a       n/a         n/a        n/a   n/a         macro clock pins 43.0 of
                runs 32 and 33                                                                        106.0 mW, gating saves
                                                                                                      38.0 mW
36    713bd86   macro clocks gated,   +57.3        0         +13.9       not kept   0     12,509      FAIL: record only; power
                GDS, sign-off                                                                         67.2 mW
37    8c1521b   four-tap trunk, both  n/a          n/a       n/a         n/a        0     n/a         saves 0.92 and 1.09 mW;
                outlines, power                                                                       adopted
38    0283a14   gate checks, port     n/a          n/a       n/a         n/a        n/a   n/a         all pass, wrong enables
                beats, mutants                                                                        caught, 12 of 12 runs
                                                                                                      equal
39    8c1521b   release 1.3, GDS,     +47.7        0         +13.5       4 edges    0     12,439      SIGNOFF PASS, record
                sign-off with the                                                                     written; 66.3 mW
                record, own checks
40    8c1521b   release 1.3 compact,  +38.2        0         +13.6       12 edges   0     12,417      SIGNOFF PASS
                GDS, sign-off with                                                                    catfish_ixm-compact,
                the record, own                                                                       record written; 66.8 mW
                checks
41    c0b0b63   clean rebuild and     +47.7        0         +13.5       4 edges    0     12,439      SIGNOFF PASS, 28 checks,
                sign-off, release                                                                     record passed; same DEF
                1.3, full outline                                                                     as run 39
42    0a580b0   clean rebuild and     +38.2        0         +13.6       12 edges   0     12,417      SIGNOFF PASS
                sign-off, release                                                                     catfish_ixm-compact, 28
                1.3, compact outline                                                                  checks, record passed;
                                                                                                      same DEF as run 40
43    0a580b0   compact outline at    +38.2        0         +13.6       n/a        0     12,417      SIGNOFF PASS --release,
                the release bars                                                                      mutants 28 of 30, 19 of 20
44    c0b0b63   release 1.1's         +47.7        0         +13.5       n/a        0     12,439      SIGNOFF PASS --release,
                outline at the                                                                        mutants 28 of 30, 19 of 20;
                release bars                                                                          release 1.3
45    b94d5ac   cells by region of    n/a          n/a       n/a         n/a        n/a   n/a         run 28's column widths
                release 1.1's placed                                                                  corrected, areas equal
                layout
46    e2c7580   macro gates in        n/a          n/a       n/a         n/a        n/a   n/a         16 pins open in reset and
                reset, capture and                                                                    shift, closed when idle;
                shift                                                                                 wrong copies caught
47    2d6b9ce   merge tree in four    n/a          n/a       n/a         n/a        n/a   n/a         12 runs pass in four
                states, RTL and                                                                       states; release 1.3's
                synthesized netlist                                                                   RTL fails 3; capture known
48    1fe7bad   spare islands and     n/a          n/a       n/a         3 and 201  0     12,387 and  847 spares in 11 islands
                wider trunk, both                                        edges            12,479      each outline; trunk slew
                outlines, GDS                                                                         53 and 59 ps
49    1fe7bad   release 1.4, GDS,     +46.1        0         +1.8        3 edges    0     12,496      SIGNOFF PASS, record
                sign-off with the                                                                     written; 66.6 mW
                record, own checks
50    1fe7bad   release 1.4 compact,  +56.9        0         +13.3       201 edges  0     12,588      SIGNOFF PASS
                GDS, sign-off with                                                                    catfish_ixm-compact,
                the record, own                                                                       record written; 67.4 mW
                checks
51    106327e   clean rebuild and     +46.1        0         +1.8        3 edges    0     12,496      SIGNOFF PASS, 28 checks,
                sign-off, release                                                                     record passed; same DEF as
                1.4, full outline                                                                     run 49
52    106327e   clean rebuild and     +56.9        0         +13.3       201 edges  0     12,588      SIGNOFF PASS
                sign-off, release                                                                     catfish_ixm-compact, 28
                1.4, compact outline                                                                  checks, record passed;
                                                                                                      same DEF as run 50
53    106327e   release 1.1's         +46.1        0         +1.8        n/a        0     12,496      SIGNOFF PASS --release,
                outline at the                                                                        mutants 28 of 30, 19 of 20
                release bars
54    106327e   compact outline at    +56.9        0         +13.3       n/a        0     12,588      SIGNOFF PASS --release,
                the release bars                                                                      mutants 28 of 30, 19 of
                                                                                                      20; release 1.4
55    aa25a03   layouts of releases   n/a          n/a       n/a         n/a        n/a   n/a         5 DEFs byte for byte those
      fc31d2e   1.1 to 1.3 rebuilt                                                                    of their releases
      0a580b0
56    49508aa   crossings into clk    +52.0        0         -6.5        6 edges    0     12,528      FAIL: hold at FF at
                at 1.0 ns, GDS,                                                                       wm_seq[20]; config words
                sign-off, own checks                                                                  +698.3 ps against 1.0 ns
57    49508aa   crossings into clk    n/a          n/a       n/a         98 edges   0     12,535      own checks pass; sign-off
                at 1.0 ns, compact,                                                                   stopped for run 59
                GDS, own checks
58    fc6acde   input ports' hold     +52.0        0         +0.8        6 edges    0     12,557      SIGNOFF PASS, record
                margin, GDS,                                                                          written; 66.8 mW
                sign-off with the
                record, own checks
59    fc6acde   input ports' hold     +61.1        0         +12.4       98 edges   0     12,574      SIGNOFF PASS
                margin, compact,                                                                      catfish_ixm-compact,
                GDS, sign-off with                                                                    record written; 66.8 mW
                the record, own
                checks
60    1282b33   both layouts rebuilt  n/a          n/a       n/a         n/a        n/a   n/a         both DEFs byte for byte
                in a fresh clone                                                                      those of runs 58 and 59
61    1248631   late registers' hold  +52.0        0         +7.2        6 edges    0     12,585      SIGNOFF PASS, record
                margin, GDS,                                                                          written; hold at FF from
                sign-off with the                                                                     +0.8 to +7.2 ps
                record, own checks
62    1248631   both layouts rebuilt  n/a          n/a       n/a         n/a        n/a   n/a         both DEFs byte for byte
                in a fresh clone                                                                      those of runs 61 and 59
63    62248c0   clean sign-off of     +52.0        0         +7.2        n/a        0     12,585      SIGNOFF PASS, 28 checks,
                release 1.1's                                                                         record passed; run 61's
                outline                                                                               DEF
====  ========  ====================  ===========  ========  ==========  =========  ====  ==========  ==========================

``signoff.csv`` holds the figures of run 61 (``catfish_ixm``) and of run 59
(``catfish_ixm-compact``), each written by ``signoff run --record`` in place
of those of runs 58 and 50, and the record check of later runs compares
each outline with its own rows.
``04_signoff_report_excerpt.txt``, ``11_signoff_report_excerpt.txt``,
``24_signoff_report_excerpt.txt``, ``26_release_report_excerpt.txt``,
``27_signoff_report_excerpt.txt``, ``30_signoff_report_excerpt.txt``,
``32_signoff_report_excerpt.txt``, ``33_signoff_report_excerpt.txt``,
``34_release_report_excerpt.txt``, ``36_signoff_report_excerpt.txt``,
``39_signoff_report_excerpt.txt``, ``40_signoff_report_excerpt.txt``,
``41_signoff_report_excerpt.txt``, ``42_signoff_report_excerpt.txt``,
``43_release_report_excerpt.txt``, ``44_release_report_excerpt.txt``,
``49_signoff_report_excerpt.txt``, ``50_signoff_report_excerpt.txt``,
``51_signoff_report_excerpt.txt``, ``52_signoff_report_excerpt.txt``,
``53_release_report_excerpt.txt``, ``54_release_report_excerpt.txt``,
``56_signoff_report_excerpt.txt``, ``58_signoff_report_excerpt.txt``,
``59_signoff_report_excerpt.txt``, ``61_signoff_report_excerpt.txt`` and
``63_signoff_report_excerpt.txt`` hold the verdict lines of runs 04, 11, 24,
26, 27, 30, 32, 33, 34, 36, 39, 40, 41, 42, 43, 44, 49 to 54, 56, 58, 59,
61 and 63.
``layout.png`` is the routed layout of run 61 with its clock wires (``make
final-picture``), and ``layout_compact.png`` that of run 59 (the same
picture script on the compact outline's DEF). ``29_trials/`` holds the congestion maps of run 29.
