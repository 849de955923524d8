========================================================
Run 20: bench cases for release 1.1 and the fan-in range
========================================================

Release 1.1 gives ``row_ready``, ``pri_valid`` and ``idx_valid`` a register
and a reset copy of their own (the specification, section 9.2). This run
rechecks sign-off's mutant draw on that RTL, looks for a check at the ports
that catches mutant 23, adds bench cases for closes that join, and adds runs
at F = 8 and F = 16 to CI. The RTL is unchanged. All runs used 4 threads.

1. Mutant draw of release 1.1
=============================

Sign-off's bench, coverage and mutants checks were run on commit c08c813,
the first of release 1.1, before any bench change (``signoff run
signoff/catfish_ixm.toml --only bench,coverage,mutants --out
build/check/mutants0 -j 4``). The survivors of the RTL freeze keep their
numbers and changes (20, 23 and 97), and mutant 23 is again the leaf 2 rank
term of ``ixm_merge_leaf.sv`` line 275, caught only by the second bench. One
drawn mutant falls in the new reset copies, 14
(``u_reset_sync_row.stage_n[3]`` stuck at 1), which test=errors catches.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 324 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 20 (all): rtl/ixm_run_buffer.sv:136: bit 0 of 'run_region[k]' inverted ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/ixm_sort4.sv:68: bit 0 of a constant inverted in 'if (rst) begin' ...
   23,all,caught,"catfish_ixm_tb.test=orders,seed=3","rtl/ixm_merge_leaf.sv:275: bit 1 of
     '2'(2*g + served[g]) - first' stuck at 0 in '2'(d) < place', ... (Yosys's $lt, pin B, bit 1 of 2)"

The same checks with ``design`` added were run again after the bench
changes below, on commit 20f84dd (``--out build/check/mutants1``). The
figures are given below. ``--release`` does not combine with ``--only``
(``SIGNOFF ERROR: a release runs every check: drop --only``), so the release
figures are those that sign-off notes for the bench of ``design.json``
alone, which is what binds at a release.

=============================  =========================  =========================
Figure                         Before (commit c08c813)    After (commit 20f84dd)
=============================  =========================  =========================
Design                         not run                    pass, 14 of 14
Bench                          pass, 12 of 12 runs        pass, 12 of 12 runs
Coverage, own bench            lines 100%,                lines 100%,
                               branches 97.1%             branches 97.1%
Mutants, all, both benches     29 of 30 (96.7%),          29 of 30 (96.7%),
                               survivor 20                survivor 20
Mutants, all, at a release     28 of 30 (93.3%),          28 of 30 (93.3%),
                               survivors 20, 23           survivors 20, 23
Mutants, control               19 of 20 (95%),            19 of 20 (95%),
                               survivor 97                survivor 97
=============================  =========================  =========================

The verdicts of all 50 mutants are the same in both runs. Mutant 23 is
still caught by the second bench alone, so it survives at a release.

2. Mutant 23 at the ports
=========================

No check at the ports that fails on mutant 23 was found. A copy of the RTL
with the drawn change alone (the ``d = 1`` term for leaf 2, with both grants
and no pop) gives sign-off's failing line when the refill checker is added
(``cycle 21424: group 0 granted leaf 2 at rank 2 and passed over leaf 0 at
rank 2``). That copy and the unchanged RTL were built side by side in
Verilator, and each crafted order was run as one full run with the bench's
model on. A run's signature was the cycle of its first entry beat, its last
entry beat and its descriptor, counted from the first row, and its idle
cycles in pass 2. With the watermark lag at 0, pass 2 starts as pass 1 ends,
so the signature also holds the length of pass 1.

======================================================  =======  ========
Orders                                                  Count    Differ
======================================================  =======  ========
test=orders seed 3, the cycle of every index beat       1 run    0 beats
Bursts of 1 to 4 keys over leaves 0 to 2, 0 to 4 and    1,400    0
0 to 9 (the burst run's generator)
Bursts in every pass-1 segment, over leaves 0 to 2      300      0
and 0 to 9
Random prefixes over leaves 0 to 3, 0 to 5, 0 to 7      2,400    0
and 0 to 9, then leaf 0 or 1 drained alone
Every prefix of 1 to 5 keys over leaves 0 to 3, then    2,728    0
leaf 0 or 1 drained alone
The same prefixes, leaf 0 drained, with ``idx_ready``   3,776    0
low at random (5%, 10% and 3% of cycles)
Bursts and pass-1 segments with ``idx_ready`` low at    400      0
random (15% of cycles)
Partial runs over leaves 0 to 2 and 0 to 3, prefixes    680      0
as above (no grant moved in these)
======================================================  =======  ========

In the first 84 prefix orders the change moved 28 grants, every one 4 to 6
cycles before the first entry beat of the pass, while the tree fills and
before the root streams. The leaf that lost the grant (leaf 0 at rank 2)
was not needed for several cycles, so its word arrived in time. A leaf that
drains at the full rate asks at rank 3, and the changed term lowers leaf 2's
rank only after a cycle in which leaf 2 took both grants without a pop,
which needs two requests left over from such a start. The argument rests on
these traces and is not a proof.

The bench of ``design.json`` cannot bind the checker (sign-off's design
check refuses a bench that reaches inside the design), so mutant 23 stays
caught only by the second bench and survives at a release, within the bars.

3. Closes that join
===================

The reference model gains three things. Under a ``pri_ready`` hold it takes
beats until the pass-through holds six rows, old-version beats taken
meanwhile aside, and then two beats of any kind in the skid buffer. A
flagged row in the skid buffer has not been taken, so the idle counter runs,
and a close that waits for its old-version beat takes that beat into the
closing run. A new record (WM) holds the watermark, and once three runs have
closed behind it the model counts 22 one-entry rows into the entry path
(16 entries in the sorting network, 2 in the entry builder's output and 4
credits), after which a close waits. A race gap marks a SLOT write whose
word may arrive before, with or after the idle close, and its descriptor is
expected as raced (kind 3), with flag 1, flag 2 or both.

The new case ``joins`` runs in test=close after the close case. Its parts
and results at seed 8 are given below. A probe on a copy of the RTL with a
print in ``ixm_row_input`` showed where each request met the row input.

.. code-block:: text

   PROBE 14507 request config 1 idle 0 ... head 1 spare 1          (hold, old-version pair in the skid)
   PROBE 14896 request config 0 idle 1 pending 1 beats_ahead 2 ...
   PROBE 15572 token reason 110
   PROBE 22147 request config 1 idle 0 pending 0 beats_ahead 0 credits 0 head 0 spare 0
   PROBE 22535 request config 0 idle 1 pending 1 beats_ahead 0 credits 0 head 0 spare 0
   PROBE 24070 token reason 110
   NOTE  clk cycle 44791: case joins: 32 raced closes, 21 with flag 1, 9 with flag 2, 2 with both

==========================================  ===============================================
Part                                        Result
==========================================  ===============================================
Hold, old-version pairs among the six       one run with flags 1 and 2, three delete
rows and one pair in the skid buffer        markers, old configuration
Hold, flagged row last in the skid buffer,  one run with flags 1 and 2, the old-version
old-version beat after the release          beat inside it
Watermark held over three full runs and     SLOT write with no credit and an empty skid
22 one-entry rows                           buffer, idle close joins, one run of 22
                                            entries with flags 1 and 2
32 race gaps, one cycle apart in pairs      21 closes with flag 1, 9 with flag 2, 2 with
                                            both (in one cycle)
==========================================  ===============================================

The same counts came at seeds 1 to 13 (21 or 23 with flag 1, 7 or 9 with
flag 2, 2 with both every time) and at F = 8 and F = 16. ``make
bench-cases-bad`` runs the close run on five copies of the joins case with
one outcome changed, and each failed as below.

.. code-block:: text

   bench-cases-bad: held_old_beats failed as expected
   ERROR clk cycle 15742, 15741.500 ns: idx beat 51 of case joins: expected last 1 kind 2
     data 000002680b40000b4000ca0000000002, got last 1 kind 2 data 000002680b40000b4000ca0000000006
   bench-cases-bad: held_flagged_last failed as expected
   ERROR clk cycle 17832, 17831.500 ns: idx beat 141 of case joins: expected ... 0002, got ... 0006
   bench-cases-bad: entry_path_full failed as expected
   ERROR clk cycle 25529, 25528.500 ns: idx beat 1534 of case joins: expected ... 0002, got ... 0006
   bench-cases-bad: race_always_joined failed as expected
   ERROR clk cycle 26373, 26372.500 ns: idx beat 1605 of case joins: expected ... 0006, got ... 0002
   bench-cases-bad: race_gaps_short failed as expected
   ERROR clk cycle 43831, 43830.657 ns: case joins: no configuration word and idle close met in one cycle in 32 tries

The first three copies expect the idle close apart from the SLOT write, the
fourth expects every race to meet in one cycle, and the fifth shortens every
race gap by 30 cycles, so that each word arrives first. The model's
self-test gains ``held_old_beats`` (19 of 19 checks pass), and every earlier
vector folder is unchanged. The interface description, section 8, now gives
these outcomes.

The close run grew from 14,307 to 44,791 cycles at F = 10. In sign-off's
Verilator bench it took 2.6 s, against 0.8 s before, and the twelve runs
took 33 s together under the machine's load of the time (24 s in the run
before), under the 40 s that sign-off allows.

4. Fan-in range in CI
=====================

``make vectors`` now also writes F = 8, and ``make bench-sizes`` runs four
runs in the simulator at F = 8 and at F = 16: test=workload (run length,
filter size and lag limit of that F), test=orders seed 3 (tree depth, leaf
refill, the ascending and burst checks), test=close (full close at 4F² and
the joins case) and test=resets (filter clear and reset traffic). CI runs it
after ``make bench``. The times of every run, in the simulator of the tool
include (``make bench-size SIZE=N DEFINES=IXM_MERGE_FANIN=N SIZE_RUNS=``),
are given below, with a Verilator build like sign-off's in parentheses.

==========================  ================  ================  =========
Run                         F = 8             F = 16            In CI
==========================  ================  ================  =========
test=workload               1 s (1.8 s)       2 s (5.4 s)       yes
test=lag                    1 s (1.9 s)       2 s (5.8 s)
test=orders seed 3          1 s (3.2 s)       3 s (13.0 s)      yes
test=orders seed 4          2 s (2.9 s)       3 s (15.7 s)
test=orders seed 5          2 s (4.0 s)       3 s (15.8 s)
test=orders seed 6          2 s (4.0 s)       3 s (17.4 s)
test=short_runs             FAIL (0.6 s)      3 s (1.7 s)
test=close                  2 s (2.8 s)       2 s (5.2 s)       yes
test=errors                 0 s (0.3 s)       1 s (0.2 s)
test=resets                 2 s (3.2 s)       2 s (2.9 s)       yes
test=config                 2 s (1.4 s)       2 s (2.6 s)
test=smoke                  1 s (0.6 s)       2 s (1.4 s)
==========================  ================  ================  =========

``make bench-sizes`` took 16 s in all. test=short_runs fails at F = 8 in
both simulators.

.. code-block:: text

   bench: +test=short_runs +seed=7 +lag_pct=250  FAILED (build/bench_f8/run7.log)
   ERROR clk cycle 8250, 8249.500 ns: idx beat 604 of case short_runs: expected ... 5da54c16fffee2,
     got ... f016997cfffee4

The design does what the specification, section 5.8, says. With the
watermark at 250% of the lag limit all three regions hold runs, and the
entry path is full. The FLUSH after run 21's one row waits for a credit, the
row of run 22 is taken 64 cycles after the write, and the next FLUSH joins
the waiting close, so one run of 4 entries leaves where the vectors expect
two of 2. The probe shows it:

.. code-block:: text

   PROBE 6372 request config 1 idle 0 pending 0 beats_ahead 0 credits 0 head 1 spare 0
   PROBE 6442 request config 1 idle 0 pending 1 beats_ahead 1 credits 0 head 1 spare 1
   PROBE 7669 token reason 010

The vectors assume that a close takes effect within 64 cycles of its write,
which no port shows, so the bench cannot foresee this join. At F = 10 and
F = 16 the same run passes by its timing. The run stays failing at F = 8
and is left out of CI, and the replay rules of ``tests/cases/README.rst``
now name it.

A whole ``make ci THREADS=4`` on the branch after these changes passed
every step (``9 passed, 0 failed``) in 13 min 19 s, at the upper end of the
11 to 13 minutes of earlier runs. Of that, ``bench-sizes`` takes about
16 s, and the close run is about 2 s longer in sign-off's bench, which
its mutants check repeats for every mutant that gets that far. CI was not timed before the change under the
same load.

5. Open and unchecked
=====================

- Mutant 23 survives at a release. No port-level check was found, and the
  search covers the orders above only.
- test=short_runs fails at F = 8, as above, and is not in CI. Its vectors
  would need to foresee joins behind a full entry path.
- The same-cycle join is seen only through the flags, 2 of 32 tries at each
  seed and F tried. A change of the crossing's latency by more than about 8
  cycles would move the sweep off the threshold, and the case would then
  fail on its own check.
- The entry path's 22 rows come from the RTL as read and the probe above.
  The model takes only one-entry plain rows behind the stopped fill, and
  refuses a beat taken while a close waits, other than the old-version beat
  that the close waits for.
- The runs at F = 8 and F = 16 use the simulator of the tool include.
  Sign-off runs none of them.
