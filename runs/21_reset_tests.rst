================================================================
Run 21: reset tests of release 1.1 at the ports, and their order
================================================================

Release 1.1 gates ``row_ready``, ``pri_valid`` and ``idx_valid`` with a
register and a five-stage reset copy of their own, and ``late_reset`` in
``u_reset_sync`` asserts the logic's reset one ``clk`` edge after the copies
close the ports (the specification, section 9.2). This run tests at the ports
of the RTL, the synthesized netlist and the routed netlist that no port takes
a transfer while the logic behind it is in reset, from the cycle in which
``rst_n`` falls, and that no port opens before that logic leaves reset. It
adds the tests that the design review, section 4, gives for findings P1,
P10, P11 and P15, and a proof of the release order for the current stage
counts, which settles P2. The RTL is that of the release candidate (commit
e0f2eb6 and the placement of commit cbed8b8), and the netlists are those of
the candidate build at 8 threads, copied into the build folder: the routed
netlist is that of the layout of commit 2b415d7, on the frozen outline. The
release layout (commit dd160f7) differs from it in the buffering of
``rst_n``, and run 24 gives the routed cases on that layout. The tests were
run from the files of commit e3c51d0, with four processors or fewer.

Every case passed on all three levels, 24 runs a level, and the proof holds
in the specification's windows. Each damaged input failed as it must, with
one exception that is by design: a port copy released before the logic
cannot be seen at the ports (section 5), and the proof's bad form shows that
order instead. The random start found that the RTL's refill deadline
assertion fires at the one ``clk`` edge that the logic now runs before its
power-up reset (section 9).

1. Bench
========

``tb/ixm_reset_tb.sv`` drives the block at its ports only, so the same bench
runs on the RTL and on both netlists. Each case is one run, named by
``+case=NAME``, and ``make check-reset-ports`` runs them all on each level.
``clk`` has a period of 1.0 ns and ``hclk`` of 2.0 ns, and ``hclk`` starts
0.3 ns after ``clk`` (1.3 ns in the late runs, which puts its edges after the
other parity of ``clk`` edges). Inputs change a quarter period after an edge
and outputs are sampled a quarter period before the next, and ``rst_n`` and
``ahb_resetn`` change only at these drive points.

The rules judged in every run are listed below.

============================  ===============================================================
Port                          Rule
============================  ===============================================================
``row_ready``,                Exactly 0 from 0.1 ns after ``rst_n`` falls (longer than the
``pri_valid``,                20 ps that the cell models give a flop) until the third ``clk``
``idx_valid``                 edge that samples ``rst_n`` high, judged at every sample point
                              and 0.1 ns after every change. The logic takes its reset at
                              those three edges (two synchronizer stages and
                              ``late_reset``), so the fourth is the first at which a
                              transfer may be taken. Never unknown outside that window.
``row_ready``                 After a ``clk`` reset, 0 until a configuration word can have
                              reached the ``clk`` domain. No word arrives while the ``hclk``
                              domain is in reset, nor within two ``clk`` edges (the
                              request's synchronizer) of the first ``hclk`` edge that
                              samples ``ahb_resetn`` high.
``ahb_readyout``,             1, 0 and 0 in every cycle after an ``hclk`` edge that samples
``ahb_resp``, ``ahb_rdata``   ``ahb_resetn`` low, and unchanged in the cycle in which it
                              falls.
``pri_*``, ``idx_*``          Valid and its beat held until taken. Every ``pri`` beat equals
                              the next row taken since the last ``clk`` reset, and no ``idx``
                              beat comes before a row has been taken since it. Every
                              descriptor carries the count of runs since the last ``clk``
                              reset.
============================  ===============================================================

After each reset the bench replays a vector case of the reference model and
compares every ``pri`` and ``idx`` beat exactly, with the descriptor's run
number moved by the runs since the last ``clk`` reset. It then reads RUNS,
ERRORS, ENTRIES and STATUS twice and every register once, against the counts
seen at the ports and its own copy of the registers. Two cases are used: the
``reset_traffic`` case of ``tests/cases`` (240 rows, 604 index beats), and a
short case of 16 rows with three old-version beats (35 entries, one run),
which ``scripts/reset_case.py`` writes with the reference model into the build
folder before each check. ``wm_seq`` follows the newest row taken.

The macro models run in two states from a random start, and the rest of the
design in four (Catfish-IXM tools, section 6). The ``random_start`` case runs
the whole block in two states from seeds 1 to 8. The RTL's own assertions are
switched off from time 0 until the second ``clk`` edge after ``rst_n`` falls
at power-up, where the logic takes its reset. The logic now runs one edge on
its power-up state before that reset, and on the RTL the refill deadline
assertion of ``ixm_merge_leaf`` fired at that edge in seeds 5, 6 and 7
(section 9).

2. Cases and results
====================

Every run starts with ``ahb_resetn`` low from time 0 and ``rst_n`` falling
0.1 ns later, both held for their minimum lengths (16 ``clk`` and 4 ``hclk``
cycles), and ends with every row taken having left on ``pri_*``. The cases
and their results on each level are listed below.

+--------------------+---------------------------------------------------+-------+-------+--------+
| Case               | Contents                                          | RTL   | Synth | Routed |
+====================+===================================================+=======+=======+========+
| ``clk_alone``      | ``rst_n`` alone for 64 cycles after a case, the   | pass  | pass  | pass   |
|                    | bus in use through it: an IDLE write is stored,   |       |       |        |
|                    | STATUS.CLK_RESET reads 1, RUNS and ENTRIES read   |       |       |        |
|                    | 0. Case replayed.                                 |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``ahb_alone``      | ``ahb_resetn`` alone for 8 cycles after a case:   | pass  | pass  | pass   |
|                    | registers read their reset values, RUNS reads 0   |       |       |        |
|                    | or the kept count and then the kept count. Case   |       |       |        |
|                    | replayed with the run numbers going on.           |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``mid_traffic``    | With 30% stalls on both readies, ``rst_n`` falls  | pass  | pass  | pass   |
|                    | with a row offered and ``row_ready`` high, with   |       |       |        |
|                    | ``pri_valid`` high and with ``idx_valid`` high.   |       |       |        |
|                    | ``ahb_resetn`` is held for 16 cycles while beats  |       |       |        |
|                    | leave (the clk ports must go on moving), with     |       |       |        |
|                    | writes offered in every cycle, and both resets    |       |       |        |
|                    | fall with ``idx_valid`` high. Case replayed.      |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``first_access``   | A row offered from the cycle in which ``rst_n``   | pass  | pass  | pass   |
|                    | falls is taken once ``row_ready`` opens, leaves   |       |       |        |
|                    | first on ``pri_*`` and gives one run of two       |       |       |        |
|                    | entries. A read of SLOT0, a write of IDLE and a   |       |       |        |
|                    | write of SLOT1 in the first ``hclk`` cycle after  |       |       |        |
|                    | ``ahb_resetn`` are taken. Short case replayed.    |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``min_length``     | ``rst_n`` for 16 cycles, ``ahb_resetn`` for 4,    | pass  | pass  | pass   |
|                    | and both, each at two ``clk`` offsets against     |       |       |        |
|                    | ``hclk``, each followed by the short case.        |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``both``           | Both resets falling and rising together,          | pass  | pass  | pass   |
|                    | ``ahb_resetn`` inside ``rst_n``, ``rst_n`` inside |       |       |        |
|                    | ``ahb_resetn``, and ``rst_n`` first with          |       |       |        |
|                    | ``ahb_resetn`` released last. Cases replayed.     |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``handshake_clk``  | ``rst_n`` for 16 cycles at each of 56 ``clk``     | pass  | pass  | pass   |
|                    | offsets after a SLOT0 write while a SLOT1 write   |       |       |        |
|                    | follows, so that it falls in every cycle of both  |       |       |        |
|                    | configuration words and of the status word. The   |       |       |        |
|                    | short case then runs on the configuration resent  |       |       |        |
|                    | after the reset.                                  |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``handshake_ahb``  | ``ahb_resetn`` for 4 cycles at each of 26         | pass  | pass  | pass   |
|                    | ``hclk`` offsets from the wait state of a SLOT0   |       |       |        |
|                    | write (the write cut) to 23 cycles after it. The  |       |       |        |
|                    | slots read 0, and the short case is replayed.     |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``row_sweep``      | P10. ``rst_n`` falls at each of the 29 drive      | pass  | pass  | pass   |
|                    | points of a sequence of 11 rows and one           |       |       |        |
|                    | old-version beat, offered back to back with       |       |       |        |
|                    | ``pri_ready`` held low for its first 20 cycles,   |       |       |        |
|                    | and at one point after it (section 3). The beat   |       |       |        |
|                    | offered at the fall must be the one row taken     |       |       |        |
|                    | once ``row_ready`` opens. Short case replayed.    |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``pri_sweep``      | P11 on ``pri_*``. ``rst_n`` falls at each of the  | pass  | pass  | pass   |
|                    | 11 drive points from a row offered to the cycle   |       |       |        |
|                    | after its beat is taken, the beat held on         |       |       |        |
|                    | ``pri_*`` against ``pri_ready`` low for three     |       |       |        |
|                    | cycles. Short case replayed.                      |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``idx_sweep``      | P11 on ``idx_*``. Two rows and a FLUSH give a     | pass  | pass  | pass   |
|                    | run, and ``rst_n`` falls at each of the 8 drive   |       |       |        |
|                    | points from two cycles before its first beat is   |       |       |        |
|                    | shown to two cycles after ``idx_ready`` rises,    |       |       |        |
|                    | the beat held against ``idx_ready`` low for three |       |       |        |
|                    | cycles. Short case replayed.                      |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``ready_wait``     | P15. Both resets fall together with a row         | pass  | pass  | pass   |
|                    | offered, and ``ahb_resetn`` rises from 4 ``hclk`` |       |       |        |
|                    | cycles before ``rst_n`` to 16 after it, in 21     |       |       |        |
|                    | steps, then ``rst_n`` falls alone three times.    |       |       |        |
|                    | ``row_ready`` must stay low until a configuration |       |       |        |
|                    | word can have arrived. Short case replayed.       |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``early_release``  | P1. ``rst_n`` falls in mid-traffic with each port | pass  | pass  | pass   |
|                    | high in turn, and ``ahb_resetn`` is held 8 cycles |       |       |        |
|                    | past it. Run as well on copies whose port copies  |       |       |        |
|                    | release first (section 5). Case replayed.         |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``min_length``,    | The same with the ``hclk`` edges one ``clk``      | pass  | pass  | pass   |
| ``handshake_clk``, | cycle later (late runs).                          |       |       |        |
| ``handshake_ahb``  |                                                   |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``random_start``   | The whole block from the simulator's two-state    | 8 of  | 8 of  | 8 of 8 |
|                    | random start, seeds 1 to 8, then the power-up     | 8     | 8     |        |
|                    | reset and the traffic case.                       |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+

The summary lines of the routed netlist's ``row_sweep`` run are shown
below.

.. code-block:: text

   reset_ports: row sweep: 30 falls of rst_n: row offered with row_ready high 12, row taken at the edge before 12, row offered with the path full 11, row_ready rising at the next edge 3, old-version beat offered after its flagged row 1
   reset_ports: case row_sweep: 3490 clk cycles, 32 clk resets, 1 ahb resets, 607 clk samples and 4 hclk samples in reset
   reset_ports: row_ready high at 15 of 32 falls of rst_n, opened 11 to 12 clk edges after rst_n rose
   reset_ports: pri_valid high at 26 of 32 falls of rst_n, opened 15 to 179 clk edges after rst_n rose
   reset_ports: 2 exact replays, 168 beats compared, 0 transfers offered in an ahb reset, 0 taken in the first hclk cycle after one
   reset_ports: PASS: case row_sweep

Before the random start's reset the routed netlist showed at least one port
high in 7 of the 8 seeds, so the asynchronous close was judged from a state
with open ports as well as from unknowns.

3. Sweeps
=========

Each sweep first runs its transfer once without a reset to take its length,
and then lowers ``rst_n`` at each of its drive points in turn, holds it for 16
cycles and waits until ``row_ready`` is open and every row taken has left
before the next. The bench sorts the state of the port at each fall into five
classes, which stand for the cases of the design review, and fails a sweep in
which a class is never met. The classes and the falls that met each are
listed below, the same on the RTL and both netlists.

============  ================================================  =====
Sweep         Class at the fall of ``rst_n``                    Falls
============  ================================================  =====
``row``       row offered with ``row_ready`` high (P10 a)       12
              row taken at the edge before (P10 b)              12
              row offered with the path full (P10 c)            11
              ``row_ready`` rising at the next edge (P10 d)     3
              old-version beat offered after its flagged row    1
              (P10 e)
``pri``       ``pri_valid`` in its first cycle, ``pri_ready``   1
              low
              ``pri_valid`` held with ``pri_ready`` low         3
              beat offered with ``pri_ready`` high              1
              beat taken at the edge before                     1
              row in the pipeline, ``pri_valid`` low            3
``idx``       ``idx_valid`` in its first cycle, ``idx_ready``   1
              low
              ``idx_valid`` held with ``idx_ready`` low         3
              beat offered with ``idx_ready`` high              2
              beat taken at the edge before                     1
              run closing, ``idx_valid`` low                    2
============  ================================================  =====

A fall can meet more than one class, and some meet none (the row sweep's
last point, after the sequence). Class (d) is taken from the first pass, in
which ``row_ready`` was low at that point and high at the next. At every
fall of the row sweep ``row_ready`` showed the value of the first pass, and
in the idx sweep the first beat rose in the same cycle as in the first pass
wherever the fall came after it.

4. Opening of the ports
=======================

The table below gives the ``clk`` edges, counted from the rise of ``rst_n``,
after which each port was first seen high, over every release of every run.
The rule allows edge 3. The RTL and both netlists gave the same figures.

=============  ========  ======  ==================================================
Port           Earliest  Latest  Reason
=============  ========  ======  ==================================================
``row_ready``  11        41      waits for the configuration word resent after the
                                 reset (41 where ``ahb_resetn`` rose after
                                 ``rst_n``)
``pri_valid``  15        226     waits for a row to pass the pipeline
``idx_valid``  146       1,191   waits for a run to close, merge and meet the
                                 watermark
=============  ========  ======  ==================================================

Each port therefore opens at least eight cycles after the bound, because the
register that the reset copy gates is cleared by the logic's reset and must
then be loaded. Where ``ahb_resetn`` rose after ``rst_n``, ``row_ready``
opened 7 to 11 ``clk`` edges after the first ``hclk`` edge that sampled it
high (18 resets of ``ready_wait`` on each level), against the bound of more
than two.

5. Copies released before the logic (P1)
========================================

The review's test of P1 releases the port copies before ``u_reset_sync`` and
expects every port rule to hold. ``make check-reset-ports-early`` runs
``early_release`` and ``ready_wait`` on damaged copies of each level. In the
RTL copy each port copy has two stages and ``u_reset_sync`` three (with
``late_reset``). In the netlist copies ``scripts/early_release.py`` connects
the select gate of each port copy to the inverted output of its first stage
instead of its last. A probe run by hand (a second top-level monitor beside
the bench, in the build folder and not a project check) gave the edges after the rise of
``rst_n`` listed below, in each of the four ``clk`` resets of
``early_release``.

=======================  =================  ==================
Design                   Copies fall after  ``rst`` falls after
=======================  =================  ==================
RTL                      edge 5             edge 3
RTL, damaged             edge 2             edge 4
Synthesized, damaged     edge 1             edge 3
=======================  =================  ==================

The results on the damaged copies are listed below.

====================  ===================  ==============
Level                 ``early_release``    ``ready_wait``
====================  ===================  ==============
RTL                   pass                 pass
Synthesized netlist   pass                 pass
Routed netlist        pass                 pass
====================  ===================  ==============

The early release therefore cannot be seen at the ports. The register behind
each port is cleared by the logic's reset and is loaded only once the logic
runs (``row_ready``'s by the first configuration word, each valid by a beat),
so the port stays low whatever its copy does after the rise of ``rst_n``.
The order itself is shown by the proof and its bad form in section 7, where
a four-stage copy releases before the logic.

6. Damaged inputs
=================

``make check-reset-ports-bad`` builds damaged copies of the RTL, runs each in
the case that should catch it, and passes only when the case fails with the
expected error after the power-up reset. The results are listed below.

=========================================  ================  =========================================================
Damaged copy                               Case              First failing line
=========================================  ================  =========================================================
AND with the reset copy taken out of all   ``mid_traffic``   ``row_ready is 1 in the cycle in which rst_n fell``
three ports (gate)                                           (clk cycle 251)
Each port gated by the synchronized reset  ``mid_traffic``   ``row_ready is 1 in the cycle in which rst_n fell``
one ``clk`` cycle late (late)                                (clk cycle 251)
``ahb_resetn`` through two ``hclk`` flops  ``first_access``  ``in an ahb reset: ahb_readyout 0`` (clk cycle 1439)
before the register slave (ahb)
``row_ready``'s register loaded without    ``ready_wait``    ``row_ready opened before a configuration word``
the first configuration word (ready)                         (clk cycle 1094, one ``clk`` edge after the ``hclk``
                                                             domain left reset)
Row input's spare register kept through a  ``row_sweep``     ``pri beat with no row taken since the last clk reset``
reset once full (spare)                                      (clk cycle 1253)
Pass-through valids kept through a reset   ``pri_sweep``     ``pri beat with no row taken since the last clk reset``
once set (stage)                                             (clk cycle 995)
Index output valid kept through a reset    ``idx_sweep``     ``idx beat with no row taken since the last clk reset``
once set (index)                                             (clk cycle 2019)
=========================================  ================  =========================================================

The last three copies still clear an unknown at the reset, so that the
power-up reset works and the sweep, not the first reset, finds them. The
index form passed the first form of ``idx_sweep``, which took a stale entry
beat after the reset as one more entry, and the rule that no ``idx`` beat
comes before a row since the last ``clk`` reset was added for it.

7. Release order
================

``scripts/reset_order.sv`` holds the unchanged ``ixm_reset_sync`` twice, as
``u_main`` with two stages and ``late_reset`` (the form of ``u_reset_sync``)
and as ``u_copy`` with five stages, with ``test_mode`` at 0. ``rst_n`` falls
at both pins in the same cycle. When it rises, each pin follows in a cycle
that the solver picks within its window, and the first stage samples it at
the next edge. Counted from edge E, the first edge after ``rst_n`` reaches
``u_main``, the windows of the specification are E or E + 1 for ``u_main``
and E − 1 to E + 2 for the copy, which stand for the skew within one period,
recovery and a late first sample. The flops start in any state,
``late_reset`` included. The proof asserts from the first step on that the
copy is asserted whenever the logic's reset (the output of ``late_reset``)
is, and that the logic's reset rises only at an edge before which the copy
had already closed its port. The results of ``make check-reset-order`` and
``make check-reset-order-bad`` are listed below.

============================  ==========================================  =============================================
Task                          Windows and copy                            Result
============================  ==========================================  =============================================
``proof``                     specification, five stages                  proved by k-induction
``cover_same``                specification, five stages                  both release in the same cycle, reached at
                                                                          step 11 (copy samples at E − 1, ``u_main``
                                                                          at E + 1)
``cover_usual``               specification, five stages                  copy releases two cycles later, reached at
                                                                          step 13 (both sample at E)
``cover_fall``                specification, five stages                  a second fall of ``rst_n`` after both
                                                                          released, reached at step 11
``proof_skew``                first stages at most one cycle apart,       proved by k-induction, also that the copy
                              five stages                                 never releases in the same cycle
``cover_skew``                first stages at most one cycle apart,       copy releases one cycle later, reached at
                              five stages                                 step 11
``bad``                       specification, four stages                  failed at step 9 (release order)
``bad_late``                  specification, five stages, ``u_main``      failed at step 14 (the logic's reset rises
                              without ``late_reset``                      in the cycle in which the copy closes)
============================  ==========================================  =============================================

.. code-block:: text

   [build/checks/order/reset_order_proof] summary: successful proof by k-induction.
   [build/checks/order/reset_order_cover_same] summary:   reached cover statement reset_order._witness_.check_100 at reset_order.sv:132.9-132.68 step 11
   [build/checks/bad/order/reset_order_bad] summary:   failed assertion reset_order.release_order at reset_order.sv:124.7-124.56 step 9
   [build/checks/bad/order/reset_order_bad_late] summary:   failed assertion reset_order.assert_order at reset_order.sv:125.7-125.74 step 14

The argument of the specification holds, and it is tight. With five
stages against two and ``late_reset``, a copy releases before the logic only
if its first stage samples the release three edges before that of
``u_main``, and the windows allow two. A four-stage copy fails where the copy
samples at E − 1 and ``u_main`` at E + 1. Probes with copies of the job file
in the build folder gave the same picture for first stages at most one
cycle apart: a four-stage copy then never releases first but can release in
the same cycle (the strict assertion fails at step 9), and a three-stage copy
releases first (step 7). The cover of a second fall shows that the assertion
of ``late_reset``'s order is reached, and without ``late_reset`` it fails.

8. Times
========

The elapsed times of each target are given below. The netlist levels ran
side by side in one set of four processors (``THREADS=2`` each), because the
simulator's thread option does not bound the processors it takes.

==================================  ========  ========
Target                              Threads   Time
==================================  ========  ========
``check-reset-order``               1         6.4 s
``check-reset-order-bad``           1         2.5 s
``check-reset-ports-rtl``           4         51 s
``check-reset-ports-early-rtl``     1         5.8 s
``check-reset-ports-bad``           1         14 s
``check-reset-ports-synth``         2         17.7 min
``check-reset-ports-routed``        2         37.4 min
``check-reset-ports-early-synth``   2         63 s
``check-reset-ports-early-routed``  2         175 s
==================================  ========  ========

``check-reset-order``, ``check-reset-ports-rtl`` and
``check-reset-ports-early-rtl`` are among the own checks (``make
own-checks``). The netlist forms stay targets of their own.

9. Open and unchecked
=====================

- At power-up the logic runs one ``clk`` edge on its power-up state before
  its reset, because ``late_reset`` has no reset. From the random start the
  RTL's refill deadline assertion fired at that edge (0.5 ns) in seeds 5, 6
  and 7 (``rtl/ixm_merge_leaf.sv:421: leaf 3 head not refilled within five
  cycles`` and the same for leaf 7), while every port rule passed. The
  assertion is guarded by ``!rst`` and does not know that edge. The bench
  now switches the RTL's assertions off until the logic's reset, and the RTL
  was not changed. The netlists carry no assertions.
- The release of a copy cannot be seen at the ports (section 5), so the
  order rests on the proof. The proof takes the windows of the
  specification's argument as given. That ``rst_n`` reaches every first
  stage within one period rests on the bound of every ``rst_n`` path, which
  sign-off timing judges and this run did not.
- The proof lets ``rst_n`` fall at both pins in one cycle. A skew of the fall
  within a cycle is outside a cycle model, and the bench applies no delays,
  so the closure order at the fall rests on ``make reset-order`` (run 18).
- The sweeps run at one alignment of ``hclk`` (0.3 ns). ``idx_sweep`` and
  ``ready_wait`` depend on the crossing and do not run in the late form.
- The row rule against the first configuration word is a lower bound only.
  Where ``ahb_resetn`` stays high the bench cannot tell when the resent word
  arrives, and it judges only that ``row_ready`` opens after the third edge
  and that the row offered through the reset is taken.
- ``test_mode`` is 0 in every run. The bypass of the copies in the
  ``capture`` and ``shift`` modes was not simulated.
- The macro models start from random contents rather than unknowns, and the
  random starts take eight seeds. The whole design in four states is covered
  only by ``check-reset``, for 200 cycles after each reset.
- The bench is not in ``design.json``, so sign-off's bench, coverage and
  mutants checks do not run it, and it was not tried in Verilator. It runs at
  F = 10 only.
- The damaged copies of section 6 run on the RTL only. The netlists get the
  early-release copy alone, and no damaged netlist was run that must fail.
- The netlists are those of the candidate build, copied and not rebuilt
  here. The four-state reset check (``make check-reset``) and sign-off were
  not run in this run.
- The tests that the design review, section 4.1, lists for P3, P9, P12,
  P14 and P16 are not part of this run; run 22 adds them.
- The bench repeats the main bench's bus and row drivers and the package's
  register constants (the duplicates listing pairs about 45 runs of lines
  with ``tb/catfish_ixm_tb.sv``), because it must drive the netlists at the
  ports and cannot import the package there. The two are not shared.
