=====================================
Run 26: sign-off at the release bars
=====================================

``signoff run signoff/catfish_ixm.toml --release -j 6 --out
build/check/release`` judged the layout of run 24 (commit dd160f7's layout,
the files of commit 1f6636d, with ``runs/signoff.csv`` as run 24 wrote it)
at the release bars, where an open item fails and only the design's own
bench counts for coverage and mutants. It took 64 minutes 8 s and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3065 s
           note: survivor 20 (all): rtl/ixm_run_buffer.sv:136: bit 0 of 'run_region[k]' inverted ...
           note: survivor 23 (all): rtl/ixm_merge_leaf.sv:275: bit 1 of '2'(2*g + served[g]) - first' stuck at 0 ...
           note: survivor 97 (control): rtl/ixm_sort4.sv:68: bit 0 of a constant inverted in 'if (rst) begin' ...
   SIGNOFF PASS catfish_ixm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its release figures:

========================================  ============================================
Figure                                    Run 26
========================================  ============================================
Mutants, all modules                      28 of 30 caught (93.3%, bar 85%), 1 proved
                                          equivalent; survivors 20 and 23
Mutants, control logic                    19 of 20 caught (95%, bar 70%); survivor 97
Lines and branches, own bench             100% (955 of 955), 97.1% (397 of 409)
Record                                    every figure within its tolerance of
                                          ``runs/signoff.csv``
========================================  ============================================

A minute into the run, a make target in the same working tree redid
synthesis (its tool command lines had changed) and wrote the synthesized
netlist again; the content was the same, as the unchanged floorplan stage
showed, and every check that reads it passed. The timing, layout and power
figures equal those of run 24, since the
layout and the constraints are the same. Mutant 23 is caught by the refill
arbitration checker (an extra bench), which the release bars do not count,
so it survives here as in run 20; runs 20 and 23 give what is known of it.
The whole console output's verdict lines are in
``26_release_report_excerpt.txt``.
