=========================================================
Run 16: why the routed netlist's equivalence step stalls
=========================================================

The project's equivalence step (``make equivalence``) compares a layout
netlist with the RTL by a sequential comparison from reset. On the placed
netlist it proves in CI within minutes. On the routed netlist it ended
INCONCLUSIVE at its 3,600 s budget in runs 11 and 14, so ``make signoff``
exited with status 2 after a passed sign-off. The step was run again on the
routed netlist of release 1.0 (commit 07febc2, layout at 8 threads,
``make THREADS=4 equivalence`` with the routed netlist as input), and its log
and report were read.

1. Result
=========

The run ended as before, after 2,473 s of wall time and 11,854 s of CPU on 4
threads, at a peak of 7.3 GB:

.. code-block:: text

   diagnosis: 6779 registers have no partner
   diagnosis: 1499 points rest on registers without partner and were not compared in full
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 18 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2471 s;
   no-proof no relation between the registers was found

No difference was found (the report's comparison holds no difference, and
no run reached a port). The search that pairs the netlist's state elements
with the reference's ran out of its share of the budget before the points
were compared.

2. Cause
========

The two netlists differ in their state elements as given below, from the
checker's report and a count of clock-gate cells in the netlists.

=============================  ================  ===============  ===============
Item                           RTL reference     Placed netlist   Routed netlist
=============================  ================  ===============  ===============
State elements                 19,913            not counted      20,016
Clock-gate cells               132               132              271
Register compare points        396 (words)       not counted      79,791 (bits)
=============================  ================  ===============  ===============

The clock tree stage gives each clock gate a copy in every column that it
reaches (the specification, section 11), so the routed netlist has 271 clock
gates where the RTL has 132, and each copy holds a latch. A register behind a
copy has a clock that no register of the reference has, so the checker can
pair it only by behaviour, and it found no partner for 6,779 registers. The
placed netlist still has the RTL's 132 gates, and there every register pairs
by name and clock. The trials of run 14 that allowed cloned gates or took the
gates as enables were stopped at 600 s and 1,260 s, before the budget, so
they do not show whether those settings would decide.

3. Change
=========

Sign-off's equiv check compares the routed netlist with the synthesized
netlist, and its rtl check compares it with the RTL, register by register;
both passed in runs 11 and 14. The project repeats no check that sign-off
makes, so ``make signoff`` no longer runs the equivalence step, and the step
stays on the placed netlist in CI (``make ci-equivalence``), where sign-off's
checks do not reach. ``make equivalence`` now takes the placed netlist by
default, and a routed netlist can still be given as ``EQ_NETLIST``.

4. Unchecked
============

- The state elements of the placed netlist were not counted by the checker,
  because it proves without printing them.
- Whether the checker decides the routed netlist with a longer budget or with
  its settings for cloned gates was not run to the end.
