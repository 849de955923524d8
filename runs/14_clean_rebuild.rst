==================================================
Run 14: clean rebuild of release 1.0 and sign-off
==================================================

Commit 3a19001 was cloned into an empty folder, with ``build`` linked to an
empty folder under ``/var/cache``, and built and judged with one command::

    make signoff THREADS=8 RUN=14

This runs the vectors, the bench, synthesis, the layout to GDS, the hand-off
views, the whole sign-off, the own checks, the model check and the
equivalence check of the routed netlist, in that order. It started at
06:47 and ended at 08:15, 87 minutes, with the equivalence check its last
hour.

Result
======

The whole sign-off gave the verdict below, and every own check and the model
check passed. The record check compared the figures with ``runs/signoff.csv``
of run 11 and found all 17 within 2%.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS catfish_ixm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the rebuild are compared below with those of run 11, whose
layout is that of commit 8655238. Between the two commits only records,
documents and comments changed.

========================================  ===================  ===================
Figure                                    Run 11, 8655238      Run 14, 3a19001
========================================  ===================  ===================
Setup slack, SS, TT, FF (ps)              +52.1, +182.0,       +52.1, +182.0,
                                          +249.3               +249.3
Hold slack, FF (ps)                       +13.7                +13.7
Static drop, VDD and VSS                  0.73%, 0.68%         0.73%, 0.68%
Power at the workload (estimate)          105.9 mW             105.9 mW
Cells after synthesis                     60,733               60,733
Cell area                                 12,678 µm²           12,678 µm²
Mutants caught, all and control           93.3%, 95.0%         96.7%, 95.0%
Insertion, clk and hclk windows (ps)      307.9, 39.8, 3.7     307.9, 39.8, 3.7
SLVT share, hold buffers                  9.10%, 1.48%         9.10%, 1.48%
Scan shift, reset, merge node, floorplan  pass                 pass
Model against flat timing                 pass                 pass
========================================  ===================  ===================

The mutants figure rose because commit 3a19001 counts the refill
arbitration checker as a second bench (run 10), which catches mutant 23.
Sign-off does not count a second bench at a release, where the figure is
93.3%.

The synthesized netlist, the routed netlist and the DEF are byte for byte
those of run 11. The GDS differs in 310 records, every one the date of the
library or of a cell.

Equivalence
===========

The last step, the project's equivalence check of the routed netlist against
the RTL, ended without an answer, so ``make signoff`` exited with status 2
after the sign-off had passed:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 2388 s; no-proof no relation between the registers
   was found; the reset leaves registers unset, so it may hold with
   unset_registers: chosen_after_reset

The same check on the routed netlist of run 04 (commit c78d08b) ended the
same way at 2588 s, so this is not new with release 1.0. It proves the placed
netlist in CI within minutes. Three trials on the routed netlist of run 11,
outside the project's job, also ended without an answer: with copies of
clock gates allowed (stopped at 600 s), with clock gates taken as enables
(stopped at 1,260 s) and with the checker's own suggestion,
``unset_registers: chosen_after_reset`` (INCONCLUSIVE at 2,431 s). The
cause was not found. The routed netlist is proved equal to the synthesized
netlist by sign-off's equiv check and to the RTL by its rtl check, in runs 11
and 14. The step stays in ``make signoff`` as a listed miss.
