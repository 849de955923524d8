=======================================
Run 27: clean sign-off of release 1.1
=======================================

A fresh clone of commit aa25a03 with an empty build folder and an empty home
ran ``make signoff THREADS=8`` in 48 minutes 39 s, and the make ended with
status 0. It rebuilt the vectors, the bench, synthesis, the layout and the
hand-off views, ran the whole sign-off, then the own checks and the model
check. The sign-off ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare with in a lone clone, and the record
check compared every figure with ``runs/signoff.csv`` of run 24. The routed
netlist and DEF are byte for byte those of run 24's layout in the working
tree, and every figure of the sign-off report equals run 24's but the
simulator's time. The verdict lines are in ``27_signoff_report_excerpt.txt``.

The own checks and the model check of the clone:

.. code-block:: text

   check_cells: PASS
   clock_schedule: PASS
   scan_shift: PASS: 16 chains
   reset_xcheck: PASS: no unknown control output after reset
   row_ready      522.9     400.0     133.7    1000.0     210.9
   pri_valid      435.6     500.0     133.7    1000.0     198.1
   idx_valid      452.0     500.0     133.7    1000.0     181.7
   port_reset: 57477 port checks, 0 violations
   reset ports, rtl: 24 passed, 0 failed
   docs-check: 33 documents parsed, 0 with a warning or error
   capture: row_ready, pri_valid and idx_valid unknown in 0, 0 and 0 cycles
   model_check: func at slow, largest difference -0.7 ps from the reference, tolerance 5.0 ps: PASS
   model_check: shift at fast, largest difference -0.4 ps from the reference, tolerance 5.0 ps: PASS
   model-check: PASS

The figures are those of run 24:

========================================  ====================  ====================
Figure                                    Run 11 (release 1.0)  Run 27 (release 1.1)
========================================  ====================  ====================
Setup slack, SS, TT, FF (ps)              +52.1, +182.0,        +39.9, +187.1,
                                          +249.3                +247.0
Hold slack, SS, TT, FF (ps)               +15.9, +18.4, +13.7   +37.9, +22.1, +12.3
Shift setup slack, SS (ps)                +4,622                +4,511
Static drop, worst rail                   0.73%                 0.714%
Power at the workload (estimate)          105.9 mW              106.0 mW
Cells after synthesis                     60,733                60,482
Cell area                                 12,678 µm²            12,580.5 µm²
Wire length                               1.102 m               1.024 m
Rate at the workload                      466                   466
Mutants caught, all and control           96.7%, 95.0%          96.7%, 95.0%
Die area                                  56,733.6 µm²          56,733.6 µm²
Insertion, clk and hclk windows (ps)      307.9, 39.8, 3.7      318.9, 46.8, 3.8
========================================  ====================  ====================

Not run in the clone
====================

- The project's equivalence of the placed netlist, which CI runs, and the
  netlist forms of the reset port cases, which run 24 gives on this layout.
- The four-state capture run and ``check-tree-rank``, listed misses that are
  not among the own checks.
- DRC beyond the command's sample of windows (run 25).
