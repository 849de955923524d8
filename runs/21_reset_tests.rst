================================================================
Run 21: reset tests of release 1.1 at the ports, and their order
================================================================

Release 1.1 gates ``row_ready``, ``pri_valid`` and ``idx_valid`` with a
register and a four-stage reset copy of their own (the specification, section
9.2). This run tests the rule that follows from it at the ports of the
RTL, the synthesized netlist and the routed netlist of commit c08c813: no
port takes a transfer while the logic behind it is in reset, from the cycle
in which its reset falls, and no port opens before the cycle after that
logic leaves reset. A proof checks that a reset copy never releases before
``u_reset_sync``. Every case passed on all three levels, the proof holds, and
each check failed on its damaged input. The tests were run at commit fae899f
(``make THREADS=4``), on netlists built from the same sources.

1. Bench
========

``tb/ixm_reset_tb.sv`` drives the block at its ports only, so the same bench
runs on the RTL and on both netlists. Each case is one run, named by
``+case=NAME``, and ``make check-reset-ports`` runs them all on each level.
``clk`` has a period of 1.0 ns and ``hclk`` of 2.0 ns, and ``hclk``
starts 0.3 ns after ``clk`` (1.3 ns in the late runs, which puts its edges
after the other parity of ``clk`` edges). Inputs change a quarter period after an edge and outputs are sampled
a quarter period before the next, and ``rst_n`` and ``ahb_resetn`` change
only at these drive points.

The rules judged in every run are listed below.

============================  ===============================================================
Port                          Rule
============================  ===============================================================
``row_ready``,                Exactly 0 from 0.1 ns after ``rst_n`` falls (longer than the
``pri_valid``,                20 ps that the cell models give a flop) until the third ``clk``
``idx_valid``                 edge that samples ``rst_n`` high, judged at every sample point
                              and 0.1 ns after every change. The logic is reset at the first
                              two of those edges, so a port may open in the cycle after the
                              first cycle out of reset at the earliest. Never unknown
                              outside that window.
``ahb_readyout``,             1, 0 and 0 in every cycle after an ``hclk`` edge that samples
``ahb_resp``, ``ahb_rdata``   ``ahb_resetn`` low, and unchanged in the cycle in which it
                              falls.
``pri_*``, ``idx_*``          Valid and its beat held until taken. Every ``pri`` beat equals
                              the next row taken since the last ``clk`` reset. Every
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
design in four (Catfish-IXM tools, section 5). A macro read before the first
write otherwise returns an unknown payload that the merge nodes cannot
resolve (run 15), and on a netlist the nodes are flattened, so the bench's
own form of that exception cannot be used. The ``random_start`` case runs
the whole block in two states from seeds 1 to 8.

2. Cases and results
====================

The cases and their results on each level are listed below. Every run
starts with ``ahb_resetn`` low from time 0 and ``rst_n`` falling 0.1 ns
later, both held for their minimum lengths (16 ``clk`` and 4 ``hclk``
cycles), and ends with every row taken having left on ``pri_*``.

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
| ``mid_traffic``    | With 30% stalls on both readies: ``rst_n`` falls  | pass  | pass  | pass   |
|                    | with a row offered and ``row_ready`` high, with   |       |       |        |
|                    | ``pri_valid`` high, with ``idx_valid`` high;      |       |       |        |
|                    | ``ahb_resetn`` for 16 cycles while beats leave    |       |       |        |
|                    | (the clk ports must go on moving), writes offered |       |       |        |
|                    | in every cycle; both resets with ``idx_valid``    |       |       |        |
|                    | high. Each targeted port must be high at its      |       |       |        |
|                    | fall. Case replayed.                              |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``first_access``   | A row offered from the cycle in which ``rst_n``   | pass  | pass  | pass   |
|                    | falls is taken once ``row_ready`` opens, leaves   |       |       |        |
|                    | first on ``pri_*`` and gives one run of two       |       |       |        |
|                    | entries. A read of SLOT0, a write of IDLE and a   |       |       |        |
|                    | write of SLOT1 in the first ``hclk`` cycle after  |       |       |        |
|                    | ``ahb_resetn`` are taken, with writes offered in  |       |       |        |
|                    | every cycle of each reset not taken. Short case   |       |       |        |
|                    | replayed.                                         |       |       |        |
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
|                    | short case then runs without its writes on the    |       |       |        |
|                    | configuration resent after the reset, and RUNS,   |       |       |        |
|                    | ERRORS and ENTRIES are read.                      |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``handshake_ahb``  | ``ahb_resetn`` for 4 cycles at each of 26         | pass  | pass  | pass   |
|                    | ``hclk`` offsets from the wait state of a SLOT0   |       |       |        |
|                    | write (the write cut) to 23 cycles after it. The  |       |       |        |
|                    | slots read 0, and the short case is replayed with |       |       |        |
|                    | the kept counts read.                             |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``min_length``,    | The same with the ``hclk`` edges one ``clk``      | pass  | pass  | pass   |
| ``handshake_clk``, | cycle later (late runs).                          |       |       |        |
| ``handshake_ahb``  |                                                   |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+
| ``random_start``   | The whole block from the simulator's two-state    | 8 of  | 8 of  | 8 of 8 |
|                    | random start, seeds 1 to 8, then the power-up     | 8     | 8     |        |
|                    | reset and the traffic case.                       |       |       |        |
+--------------------+---------------------------------------------------+-------+-------+--------+

The summary lines of the routed netlist's ``mid_traffic`` run are shown
below.

.. code-block:: text

   NOTE  mid_traffic, clk cycle 2984: 5 clk-port transfers while ahb_resetn was low
   reset_ports: case mid_traffic: 12720 clk cycles, 5 clk resets, 3 ahb resets, 103 clk samples and 25 hclk samples in reset
   reset_ports: row_ready high at 3 of 5 falls of rst_n, opened 10 to 10 clk edges after rst_n rose
   reset_ports: pri_valid high at 2 of 5 falls of rst_n, opened 145 to 145 clk edges after rst_n rose
   reset_ports: idx_valid high at 2 of 5 falls of rst_n, opened 1127 to 1191 clk edges after rst_n rose
   reset_ports: 1 exact replays, 1641 beats compared, 21 transfers offered in an ahb reset, 0 taken in the first hclk cycle after one
   reset_ports: PASS: case mid_traffic

Before the random start's reset the routed netlist showed at least one port
high in 5 of the 8 seeds, so the asynchronous close was judged
from a state with open ports as well as from unknowns.

3. Opening of the ports
=======================

The table below gives the ``clk`` edges, counted from the rise of ``rst_n``,
after which each port was first seen high, over every release of every run.
The rule allows edge 3. The RTL and both netlists gave the same figures.

=============  ========  ======  ==================================================
Port           Earliest  Latest  Reason
=============  ========  ======  ==================================================
``row_ready``  10        41      waits for the configuration word resent after the
                                 reset (41 where ``ahb_resetn`` rose after ``rst_n``)
``pri_valid``  14        180     waits for a row to pass the pipeline
``idx_valid``  145       1,191   waits for a run to close, merge and meet the
                                 watermark
=============  ========  ======  ==================================================

Each port therefore opens at least seven cycles after the bound, because the
register that the reset copy gates is cleared by the logic's reset and must
then be loaded. For the same reason the ports cannot show whether a copy is
released early. Two copies of the RTL, run by hand with the bench of
commit fae899f, had each port gated by the logic's own reset (released with
it) and by the ``rst_n`` pin (released at its rise, before the logic). Both
passed ``mid_traffic``, ``first_access``, ``min_length`` and
``handshake_clk`` with the same figures. Their release order rests on
the proof below.

4. Damaged inputs
=================

``make check-reset-ports-bad`` builds three damaged copies of the RTL, runs
each in the case that should catch it, and passes only when the case fails
with the expected error after the power-up reset. The results are listed
below.

==========================================  ================  =======================================================
Damaged copy                                Case              First failing line
==========================================  ================  =======================================================
AND with the reset copy taken out of all    ``mid_traffic``   ``row_ready is 1 in the cycle in which rst_n fell``
three ports (gate)                                            (clk cycle 251)
Each port gated by the synchronized reset   ``mid_traffic``   ``row_ready is 1 in the cycle in which rst_n fell``
one ``clk`` cycle late (late)                                 (clk cycle 251)
``ahb_resetn`` through two ``hclk`` flops   ``first_access``  ``in an ahb reset: ahb_readyout 0`` (clk cycle 1439),
before the register slave (ahb)                               then ``register 008 reads 00000000, expected 00000455``
==========================================  ================  =======================================================

The check also failed when the simulator was missing (every run reported
FAILED). The four-state reset check (``make check-reset``) still passes on
the RTL and the synthesized netlist with no unknown control output.

5. Release order
================

``scripts/reset_order.sv`` holds the unchanged ``ixm_reset_sync`` twice, as
``u_main`` with two stages and as ``u_copy`` with four, with ``test_mode`` at
0. ``rst_n`` falls at both pins in the same cycle. When it rises, each pin
follows in a cycle that the solver picks within its window, and the first
stage samples it at the next edge. Counted from edge E, the first edge after
``rst_n`` reaches ``u_main``, the windows of the specification are E or
E + 1 for ``u_main`` and E − 1 to E + 2 for the copy, which stand for the
skew below one period, recovery and a late first sample. The proof asserts
that the copy is asserted whenever ``u_main`` is, from the first step on,
with the flops starting in any state. The results of ``make
check-reset-order`` and ``make check-reset-order-bad`` are listed below.

============================  =========================================  =============================================
Task                          Windows and copy                           Result
============================  =========================================  =============================================
``proof``                     specification, four stages                 proved by k-induction
``cover_same``                specification, four stages                 both release in the same cycle, reached at
                                                                         step 9 (copy samples at E − 1, ``u_main``
                                                                         at E + 1)
``cover_usual``               specification, four stages                 copy releases two cycles later, reached
``proof_skew``                first stages at most one cycle apart,      proved by k-induction, also that the copy
                              four stages                                never releases in the same cycle
``cover_skew``                first stages at most one cycle apart,      copy releases one cycle later, reached
                              four stages
``bad``                       specification, three stages                failed at step 7
============================  =========================================  =============================================

.. code-block:: text

   [build/checks/order/reset_order_proof] summary: successful proof by k-induction.
   [build/checks/order/reset_order_cover_same] summary:   reached cover statement reset_order._witness_.check_92 at reset_order.sv:121.7-121.66 step 9
   [build/checks/bad/order/reset_order_bad] summary:   failed assertion reset_order._witness_.check_87 at reset_order.sv:117.7-117.41 step 7
   [build/checks/bad/order/reset_order_bad] DONE (FAIL, rc=2)

The argument of the specification holds, and it is tight. A release in the
same cycle, and a three-stage copy that goes first, both need the copy's
first stage to sample two edges before that of ``u_main``, which the
specification's worst case allows. With first stages at most one edge apart
the four-stage copy always releases one or two cycles after ``u_main``, and
the same-cycle cover cannot be reached. Probes with copies of the job file
gave the same picture: in the one-edge windows a three-stage copy passes the
proof (it can release in the same cycle, never before), and a two-stage copy
fails it at step 5.

6. Times
========

The elapsed times of each target at four threads are given below. Each
level runs 19 simulations, and on the netlists the two ``handshake_clk``
runs take a third of the time (221 s and 387 s for the first on the
synthesized and routed netlists).

============================  ========
Target                        Time
============================  ========
``check-reset-order``         2.7 s
``check-reset-order-bad``     2.5 s
``check-reset-ports-rtl``     46 s
``check-reset-ports-synth``   16.1 min
``check-reset-ports-routed``  33.6 min
``check-reset-ports-bad``     9.0 s
============================  ========

7. Open and unchecked
=====================

- The release of a copy cannot be seen at the ports (section 3), so the
  order rests on the proof. The proof takes the windows of the
  specification's argument as given. That ``rst_n`` reaches every first
  stage within one period rests on the bound of every ``rst_n`` path, which
  sign-off timing judges and this run did not.
- The proof lets ``rst_n`` fall at both pins in one cycle. A skew of the fall
  within a cycle, which can leave a port open for part of that cycle, is
  outside a cycle model, and the bench applies no skew.
- ``test_mode`` is 0 in every run. The bypass of the copies in the
  ``capture`` and ``shift`` modes was not simulated.
- After ``ahb_resetn`` during a configuration transfer, which whole
  configuration the ``clk`` domain holds until the resent word arrives was
  not observed, since no rows were sent in that window. A cut slot write was
  seen to end without effect only through the registers, which the reset
  clears anyway.
- The phase of the status handshake cannot be seen at the ports. The sweeps
  cover it by 56 consecutive ``clk`` offsets and 26 ``hclk`` offsets from a
  fixed point after each reset, at two ``hclk`` alignments.
- The macro models start from random contents rather than unknowns, and the
  random starts take eight seeds. The whole design in four states is covered
  only by ``check-reset``, for 200 cycles after each reset.
- The bench is not in ``design.json``, so sign-off's bench, coverage and
  mutants checks do not run it, and it was not tried in Verilator. It runs at
  F = 10 only.
