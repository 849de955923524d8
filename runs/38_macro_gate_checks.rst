=======================================
Run 38: Checks of the macro clock gates
=======================================

Release 1.3 gates every macro clock pin by its own access (the specification,
section 11.1, commit 5c19f2d). This run checks the change in simulation, at
commit 0283a14. The benches themselves are unchanged.

Bench
=====

``make bench`` passes all twelve runs at F = 10, and ``make bench-sizes``
passes the workload, orders, close and resets runs at F = 8 and F = 16. A
bench run now also fails on any failed assertion or ``$error``, as in
sign-off. ``make bench-error-bad`` adds a deliberate ``$error`` beside the
workload run and fails, although the run's last line is BENCH PASS.

No access at a gated edge
=========================

``make check-macro-gate`` binds a probe into every macro model, so it serves
the RTL and the netlists alike. At each edge of the ungated ``clk`` it takes
the pin's access enable a quarter period before the edge and the pin a
quarter period after it, and fails if an access meets a blocked edge, if a pin
rises away from an edge, if fewer than the 14 macros are bound or if a pin
had no access checked. The results are listed below.

=====================================  ======  ========  ================  =========
Design                                 Runs    Pins      Accesses checked  Errors
=====================================  ======  ========  ================  =========
RTL                                    12      16        210,955           0
Synthesized netlist                    1, 3    16        43,793            0
Routed netlist, release 1.1's outline  1, 3    16        43,793            0
=====================================  ======  ========  ================  =========

Over the twelve RTL runs, 96.1% of the root edges were held back at the
macro pins (5,628,799 of 5,854,816). Each pin had one edge per run with an
unknown enable, the first edge after power-up, while reset holds its gate
open. The run-buffer banks were accessed 6,312 to 15,756 times each, the
filter macros' write clocks 36,828 and 28,911 times and their read clocks
11,200 and 8,896 times.

``make check-macro-gate-bad`` runs two copies of the RTL, each with one wrong
line: the bank gate enabled only for writes, and the filter's write gate
enabled by the read enable. Both fail at the first blocked access, at cycle
702 of the workload run (bank 0 of region A) and at cycle 37 (the filter's
clear after reset). Two copies of the checker, one expecting 13 run-buffer
macros and one that never counts an access, fail at their end checks.

Port beats against release 1.2
==============================

``make check-port-beats`` runs all twelve bench runs on the RTL and on the
RTL of commit e0f2eb6, with a recorder bound into ``catfish_ixm``. It writes
every accepted ``row_``, ``pri_`` and ``idx_`` beat and every AHB data phase
with its cycle and data, and the comparison fails on any difference, on a
missing or cut-short run, or on a run without beats. All 12 runs are the same
on both sides, 93,362 records in all (5,269 in the workload run, 15,058 in
each orders run). ``make check-port-beats-bad`` with the two wrong copies
above finds every run different, first at the first index entry (cycle 1,847)
and at the first filter beat (cycle 2,253).

Mutants and coverage
====================

``signoff run signoff/catfish_ixm.toml --only mutants,coverage -j 3``
gives 29 of 30 mutants caught (96.7%) over all modules and 19 of 20 (95%) in
control logic, and by the bench of ``design.json`` alone 93.3% and 95%, the
figures that bind at a release. The survivors are mutants 20, 23 and 97 of
release 1.2 (the design review, section 3), and no new one. Line coverage is
100% (955 of 955) and branch coverage 97.1% (397 of 409). The release bars
need a whole run with ``--release``, which cannot be cut to these checks.

Not covered
===========

* The beat comparison sees accepted transfers and the AHB outputs only, not
  ``scan_out``, data offered while not ready, or state that never reaches a
  port in these runs.
* The benches keep ``scan_en`` and ``test_mode`` low, so the gates' test
  enable is not exercised in simulation. Shift and capture are covered by the
  scan shift check and by timing.
* All simulations are without delays. The enables' setup and hold at the
  gates, and the pins' latency through them, are judged by timing (runs 39
  and 40).
* The wrong copies fail the plain bench too. No wrong enable was found that
  the ports would not show.
