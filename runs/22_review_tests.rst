=====================================================
Run 22: review tests of the port reset copies
=====================================================

The design review, section 4, names tests for findings P3, P9, P12, P14 and
P16 that were still open in release 1.1. This run adds them as make targets
in ``scripts/review_checks.mk``, each with a bad form, and runs them on the
RTL of commit e0f2eb6 (unchanged) and on the synthesized netlist of the
release candidate. The tests are written from the specification, sections
9.2 and 9.3, the interface description, sections 2.1 to 2.3, and the Test
column of the review. Every run used at most 4 threads, and the figures
below come from the tests of commit 6f054c6.

1. Tests and results
====================

The targets and their outcomes are listed below. Times are wall-clock times
of the make target at 2 threads.

=========================  =======  ==============================  ========  ============================  ========
Target                     Finding  Design                          Result    Bad form                      Time
=========================  =======  ==============================  ========  ============================  ========
``review-ports``           P3       RTL                             pass      fails (two copies)            2.7 s
``review-ready-proof``     P9       RTL, ``ixm_row_input``          pass      fails at step 1               1.8 s
``review-descriptor``      P12      RTL                             pass      fails                         1.4 s
``review-capture``         P14      synthesized netlist, 4 states   FAIL      fails                         68 s
``review-capture-random``  P14      synthesized netlist, 2 states   pass      not run                       60 s
``docs-check``             P16      30 documents                    pass      fails                         2.4 s
=========================  =======  ==============================  ========  ============================  ========

The fast targets and the two-state capture run are in ``OWN_CHECKS``.
``review-capture`` fails (section 1.4) and stays a target of its own, a
listed miss, outside ``OWN_CHECKS``, so that ``make own-checks`` and ``make
signoff`` still decide the other checks.

1.1 Port assertion on late copies (P3)
--------------------------------------

``scripts/port_reset_tb.sv`` is a bench of its own that configures both
slots over the bus, offers rows in 60% of the cycles, stalls ``pri_ready``
and ``idx_ready`` in 20% of the cycles each, and keeps ``wm_seq`` at the
newest row taken. ``scripts/port_reset_check.sv`` is bound into
``catfish_ixm`` and checks at every ``clk`` edge from the first fall of
``rst_n`` that no row is taken at ``row_*`` or by the row input, and no beat
is given at ``pri_*`` or ``idx_*``, while the port's reset copy is asserted,
and that the last pass-through stage and the index output stage give no beat
while their port's copy is asserted.

Twelve ``clk`` resets of 16 to 24 cycles fall in mid-traffic. After nine of
them each copy is held clear for a random number of edges after the release
(``row_*`` 0 to 80, ``pri_*`` 20 to 400, ``idx_*`` 200 to 4,000), so that it
releases well after the logic. After the other three the copies are set at
the first edge that samples ``rst_n`` high, so that they release before the
logic (the forced release of finding P1).

.. code-block:: text

   late copies: 9 late and 3 early releases, 12254 rows, 12227 pri beats, 15143 idx beats, 34 descriptors
   port_reset: 57477 port checks, 0 violations
   port_reset: beats held at a shut port: 1074 on pri, 6573 on idx, rows offered at a shut port: 119
   port_reset: PASS

The last line but one counts the edges at which a beat stood in the last
stage with the far end ready while the copy was asserted, which are the
cases that the check is for. The bench fails when either count is zero.
Seeds 2 to 6 of this test and of the test in section 1.3, run once with
``+seed=N`` outside make, also pass with no violation, with 1,079 to 1,328
such edges on ``pri_*`` and 4,020 to 8,444 on ``idx_*``.

``make review-ports-bad`` runs the same bench on two damaged copies of the
RTL, one with ``!port_rst`` taken out of the ready of the last pass-through
stage and one with it taken out of ``port_ready`` in the index output. Both
fail on the stage checks, as they must:

.. code-block:: text

   3039.500 ns  port_reset_check: the last pass-through stage gave a beat while the pri_* copy was asserted
   3038.500 ns  port_reset_check: the index output stage gave a beat while the idx_* copy was asserted
   review-ports-bad: pass_through failed as expected
   review-ports-bad: index_out failed as expected

1.2 Proof of ready_register (P9)
--------------------------------

``scripts/ready_register.sby`` proves by k-induction on ``ixm_row_input``
alone, from a free start state and with every input free (``rst`` too), that
``ready_register`` equals ``config_seen & !spare_valid`` after the first
``clk`` edge, and that ``row_ready`` is ``ready_register & !port_rst``. The
inputs move at the falling edge, as in the merge node's proof. Two covers
show a held head with the port open and a spare register that drains.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

``make review-ready-proof-bad`` replaces ``head_take`` by 1 in the next value
of ``ready_register``, and the proof fails at step 1, the first edge (status
2). Only that outcome passes the bad target, so an undecided proof counts as
a failure of both targets.

1.3 Held descriptor at a reset (P12)
------------------------------------

With ``+test=descriptor`` the bench takes every index beat at once until a
descriptor is shown, holds it against ``idx_ready`` low for one cycle, and
lowers ``rst_n`` in the next cycle with ``idx_ready`` high from then on, so
that any valid would be a transfer. This is done eight times in mid-traffic.
The interface description gives ``idx_kind`` and ``idx_last`` as meaningful
only with ``idx_valid``, so the test expects ``idx_valid`` low from the cycle
in which ``rst_n`` falls for 20 cycles, ``idx_kind`` and ``idx_last`` at 0
from the third edge of the logic's reset (the fourth edge after the fall,
because ``late_reset`` delays the reset by one edge), and an entry as the
first beat after the reset. All eight cases pass. Both fields keep the
descriptor's values up to the second edge after the fall and read 0 from the
third:

.. code-block:: text

   case 8: edge 0 after the fall: idx_valid 0 idx_kind 10 idx_last 1
   case 8: edge 2 after the fall: idx_valid 0 idx_kind 10 idx_last 1
   case 8: edge 3 after the fall: idx_valid 0 idx_kind 00 idx_last 0
   held descriptors: 8 cases, ...
   port_reset: PASS

``make review-descriptor-bad`` takes the port's copy out of ``idx_valid`` in
a copy of the index output, and the run fails on
``case 1: idx_valid is 1 0 edges after the fall of rst_n``.

1.4 Capture mode on the synthesized netlist (P14)
-------------------------------------------------

``review-capture`` runs the bench on the synthesized netlist of the release
candidate with the kit's cell models without timing, in four states from an
unknown start. ``test_mode`` is 1 and ``scan_en`` 0 throughout. ``rst_n`` is
low for one ``clk`` cycle at power-up, with ``ahb_resetn`` low for 4
``hclk`` cycles, and three more times in mid-traffic. In every cycle after
a pulse the bench compares each port with the register behind it, read
from the netlist as the inverse of the flop's QN:
``u_row_input.ready_register``, ``u_pass_through.g_stage[2].main_valid``
and ``u_index_out.main_valid``. It fails when a port differs from its
register, when a port is unknown, or when a register is never 1.

.. code-block:: text

   1.250 ns  pulse 0: rst_n low, row_ready 0 pri_valid 0 idx_valid 0
   2474.250 ns  pulse 1: rst_n low, row_ready 0 pri_valid 0 idx_valid 0
   capture: 9971 cycles compared, registers high in 1822, 1830 and 0 of them, 1469 rows, 1461 pri beats, 0 idx beats
   capture: row_ready, pri_valid and idx_valid unknown in 6253, 6245 and 8155 cycles
   port_reset: FAIL: 20654 errors

The three ports are 0 in each of the four low cycles, and no port differs
from its register in any of the 9,971 cycles compared. The run still fails:
``u_index_out.main_valid`` turns unknown 135 ns after the power-up pulse and
never carries a known beat, and the row and primary paths turn unknown later
behind it. A probe that reports each flop of the netlist that turns unknown
after it was known, run once outside make, finds the merge nodes first:
``head_valid`` of two level 0 nodes and ``done`` of a level 1 node at 5 ns,
four edges after the pulse and before any row, and then the nodes above them
up to level 3 by 8 ns. With a power-up pulse of 16 cycles
(``+first_cycles=16``) the same flops turn unknown four edges after the
release, so the length of the pulse does not cause it. A four-state run of
the RTL with the merge nodes in four states also stalled, in pass 1 of the
first run. This matches the unknown end bit of joined end markers that keeps
the bench's merge nodes in two states (run 15), but the path inside the
nodes was not traced, so the run stays a miss.

``review-capture-random`` repeats the run from a random two-state start of
every flop and memory. Every port equals its register and is known in every
cycle, with each register high in 3,444 to 4,979 of the 9,971 cycles:

.. code-block:: text

   capture: 9971 cycles compared, registers high in 4979, 3444 and 3928 of them, 2799 rows, 2791 pri beats, 3323 idx beats
   capture: row_ready, pri_valid and idx_valid unknown in 0, 0 and 0 cycles
   port_reset: PASS

``make review-capture-bad`` ties the row copy's input of the ``row_ready``
gate in a copy of the netlist to 0. It fails at the power-up pulse, as it
must, on ``pulse 0: row_ready x pri_valid 0 idx_valid 0 with rst_n low``.

1.5 Document parse (P16)
------------------------

``make docs-check`` parses every document of the repository (``doc/``,
``runs/``, ``README.rst``, ``tools/README.rst`` and
``tests/cases/README.rst``, 30 files with this record) with docutils 0.19
on the project's Python 3.11 and fails on any message at warning level or
above. All 30 parse cleanly. While this record was written the check caught
a malformed table in ``tools/README.rst``, which was mended before the
commit. ``make docs-check-bad`` writes a copy of the specification with the
magnitude of d between vertical bars in section 9.2, as the review found it,
and the parse fails:

.. code-block:: text

   specification.rst:727: (ERROR/3) Undefined substitution referenced: "d".

docutils came with the machine's Python, so ``.ci/run`` installs nothing
more, and CI does not run ``docs-check``.

2. Unchecked and open
=====================

- ``review-capture`` fails in four states (section 1.4). The ports were
  never unknown while ``rst_n`` was low, but the open state of the index
  output was never compared in four states.
- The port assertion runs only in its own bench. It was not run in the
  twelve runs of ``design.json``, as the review asked, because sign-off
  refuses a main bench that reaches inside the design.
- The own bench checks no data. Rows, beats and runs are not compared with
  the reference model, so the review's expectation for the forced early
  release (the run exact against the model) is not checked.
- The targets run seed 1 only. Seeds 2 to 6 of both RTL tests were run
  once outside make (section 1.1).
- A late copy is modelled by forcing its stages clear in the RTL, and an
  early one by forcing them set for one edge. Neither is checked on a
  netlist or with delays.
- ``idx_kind`` and ``idx_last`` reading 0 from the third edge after the
  fall, one edge before the expected edge, is a measured outcome of the RTL
  and is not a requirement of the specification.
- The ready proof covers the functional mode only. The review's remark on
  capture after one functional edge is not proved.
