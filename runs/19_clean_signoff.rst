=====================================================
Run 19: clean sign-off of the release 1.1 candidate
=====================================================

A fresh clone of commit 4d1a4ba with an empty build folder and an empty home
ran ``make signoff THREADS=8`` in 57 minutes 54 s. It rebuilt synthesis, the
layout and the hand-off views, and then ran the whole sign-off, which ended:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 13536, recorded as 13456 (within 0.02)
           fail wire_length_um: 1.0234e+06, recorded as 1.1017e+06 (within 2.2e+04)
   SIGNOFF FAIL catfish_ixm (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every design check passed. The record check compares the figures with
``runs/signoff.csv``, which still holds those of run 11 (release 1.0), and
the new RTL and placement moved two of them beyond their tolerance. The make
target stopped there, so the own checks and the model check did not run in
this clone. The file must be written again by ``signoff run --record`` from
a sign-off of this layout, and the sign-off repeated, before release 1.1 can
be declared.

The figures of the run are compared below with run 11.

========================================  ===================  ===================
Figure                                    Run 11, 8655238      Run 19, 4d1a4ba
========================================  ===================  ===================
Setup slack, SS, TT, FF (ps)              +52.1, +182.0,       +36.7, +171.3,
                                          +249.3               +231.8
Hold slack, SS, TT, FF (ps)               +15.9, +18.4, +13.7  +37.8, +22.8, +14.5
Shift setup slack, SS (ps)                +4,622               +4,577
Static drop, worst rail                   0.73%                0.715%
Power at the workload (estimate)          105.9 mW             105.6 mW
Cells after synthesis                     60,733               60,482
Cell area                                 12,678 µm²           12,576 µm²
Wire length                               1.102 m              1.023 m
Rate at the workload                      466                  466
Mutants caught, all and control           96.7%, 95.0%         96.7%, 95.0%
Die area                                  56,733.6 µm²         56,720.8 µm²
Insertion, clk and hclk windows (ps)      307.9, 39.8, 3.7     292.3, 39.8, 7.6
========================================  ===================  ===================

The clock figures come from the schedule that the hand-off step writes
(``make handoff``). DRC passed on the command's sample of windows.

Unchecked
=========

- The die is 479.628 µm wide against the 479.736 µm of release 1.0, because
  the floorplan still derives the width from the synthesized netlist. The
  goals check passes, but the outline was to stay frozen.
- The own checks and the model check were not run in the clone. On the same
  layout in the working tree, the clock schedule and ``make reset-order``
  passed (run 18).
