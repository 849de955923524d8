==============================================================
Run 15: four-state bench and the end markers of the merge tree
==============================================================

``make bench`` runs every testbench run in the simulator in four states. At
the frozen RTL it failed three of the twelve runs (test=short_runs,
test=close, test=config), each ending in a hang (no transfer for over 22,000
clk cycles), and in two of them the leaf refill assertion fired first. Sign-off's
two-state bench passed them. The unknown was traced to the merge nodes,
where it is the simulator's four-state pessimism on a select that hardware
resolves. No RTL or macro model changed, and the bench now runs the merge
nodes in two states.

1. Trace
========

The first failure of test=short_runs, seed 7, is given below.

.. code-block:: text

   ERROR: rtl/ixm_merge_leaf.sv:421: leaf 4 head not refilled within five cycles
          Time: 233500  Scope: catfish_ixm_tb.dut.u_merge_tree.g_leaf[4].g_used.u_leaf.refill_deadline
   ERROR clk cycle 26211, 26210.500 ns: hang: no transfer on row_*, pri_*, idx_* or the register bus for 25710 clk cycles

The unknown was followed back from the root pop through a dump of the whole
design. The steps of test=short_runs are listed in the table below, with the
clk cycle at which each was seen.

=========  =============================================  ==================================================
Cycle      Signal                                         Cause
=========  =============================================  ==================================================
1 to 34    ``u_leaf.g_slot[s].data``, every leaf          The slot data registers have no reset. The gates
                                                          are forced open in reset, so the registers load
                                                          the read return bus, which carries macro read
                                                          ports never read since power-up.
2          ``g_level[0]...u_node.a_wins``                 The leaves hold end markers in reset. Two end
                                                          markers compare equal on the end bit and tag,
                                                          so the compare rests on the unknown payload.
3          ``g_level[0]...u_node.head_word[132]``         ``take_a`` and ``take_b`` are both unknown, so the
                                                          AND-OR select gives an unknown end bit, although
                                                          both inputs hold 1 there.
4          ``u_merge_tree.root_word[132]``                The unknown end bit reaches the root and stays
                                                          there until the first pass.
35 to 40   ``a_pop``, ``done``, ``head_valid``,           After reset each leaf offers its end marker. A
           ``tail_valid`` at levels 0 to 3                parent sees two unknown end bits, so
                                                          ``both_end`` and its pops are unknown.
210        ``u_run_buffer.root_entry``, ``root_pop``,     The first pass (19 entries) starts while the tree
           ``back_write``                                 still holds the end markers of reset. The root
                                                          is valid with an unknown end bit, so the pop and
                                                          a write enable of region 2, bank 0 are unknown.
213        ``g_level[0].g_position[3]...head_word[132]``  Leaves 6 and 7, empty in this run, join two more
                                                          end markers with unwritten payload.
225        ``g_level[1].g_position[1]...a_pop``           Leaf 4's entry meets that end marker, and the pop
                                                          to leaf 4 is unknown.
227        ``request_valid``, ``grant``                   The unknown reaches the slot states, requests and
                                                          arbiters, and the refill assertion fires at 233.
=========  =============================================  ==================================================

Test=close and test=config fail the same way, at the start of their first
pass (cycle 191 with 1 entry, cycle 579 with 30 entries). In test=close the
hang comes without the assertion. The nine runs that passed hold the same
unknown root pop at the start of their first pass (cycle 698 in
test=workload). In test=workload that run is full (400 entries), so every
leaf has entries and no later end markers meet with unwritten payload.

2. Cause
========

The cone is ``ixm_merge_node.sv`` lines 74 to 81 and 135 to 141. When both
inputs are end markers, ``both_end`` is 1, so ``a_pop`` and ``b_pop`` are 0
whatever ``a_wins`` is, and ``done`` is set. ``tail_valid`` is 0 at a push,
so exactly one of ``take_a`` and ``take_b`` is 1, and the head takes one of
the two end markers. Its end bit is 1 for either value of ``a_wins``. A
parent compares an end marker with an entry on the end bit alone (the top
key bit), and two end markers again as above. The leaf's control never
reads its slot data or head data, and the run buffer reads the payload of
the root word only when ``root_entry`` holds, that is with the end bit at 0.
Every 0 or 1 value of the unwritten bits therefore gives the same pops,
valid bits, end bits and entries, and the same ports. The simulator cannot
see that ``take_a`` and ``take_b`` are complements, so it gives the end bit
as unknown.

This is proved for the node with a miter of two copies
(``scripts/node_end_marker.sv``), which ``make check-node`` runs. The copies
start from any two states, are held in reset over the first two rising
edges, and get the same inputs except the payload of valid end markers. A
proof by k-induction (depth 12 solver steps, six clk cycles) shows that they
give the same pops, valid bits, ``done`` and ``tail_valid``, and words that
differ only in the payload of an end marker. Induction needs the tail word
and the latches of both clock gates in the assertions as well. Three covers
show that the copies reach a head of two joined end markers with different
payloads, a pop of an entry with the tail full, and ``done`` on end markers
whose payloads differ. ``make check-node-bad`` writes a copy of the node
with ``!both_end`` taken off ``a_pop`` and passes only when the proof fails
on it. The tree follows by composition of the nodes.

The two checks gave the results below (``make THREADS=2 check-node
check-node-bad``, F = 10). The times are the elapsed times of the proof's
summary, and of the whole make target in parentheses.

==================  ===========================================  ================
Check               Result                                       Time
==================  ===========================================  ================
``check-node``      proved by induction, 3 of 3 covers reached   3 s, covers 2 s
                                                                 (4.4 s)
``check-node-bad``  failed, ``a_pop`` assertion at step 3        1 s (2.2 s)
==================  ===========================================  ================

.. code-block:: text

   [build/checks/node/node_end_marker_proof] summary: successful proof by k-induction.
   [build/checks/node/node_end_marker_proof] DONE (PASS, rc=0)
   [build/checks/bad/node/node_end_marker_proof] summary:   failed assertion node_end_marker._witness_.check_5265 at node_end_marker.sv:107.7-107.37 step 3
   [build/checks/bad/node/node_end_marker_proof] DONE (FAIL, rc=2)

The check was also seen to fail on a missing proof tool, on a time-out (the
proof at depth 40 with a 1 s limit) and on an undecided proof (the miter
without the tail word and latch assertions, which leaves induction
failing while the base case passes). A copy of the job file with
``IXM_MERGE_FANIN=16`` defined was proved in 3 s.

The unknown payload is not a fault of a macro model. The Liberty of
fakeram_256x128 declares the memory and its read timing but gives no value
before the first read, and the kit's own behavioural model also starts
``rd_out`` unknown. The model in ``tb/models/`` is therefore no less defined
than the macro, and was left as it is. No unwritten state steers control,
so the RTL is unchanged, and synthesis and equivalence need no rerun.

3. Fix
======

The simulate line of the tool include now runs ``ixm_merge_node`` in two
states from a random start (seed 1), and the rest of the design and the
testbench in four. A run of the whole design in two states, or from a zero
start, would also pass, but it hides a control register that loses its
reset. A copy of the run buffer with ``pass_active`` taken out of its reset
was run in test=workload. It hangs at cycle 23,516 with the nodes alone in
two states, and also from the random start of seed 1 of the whole design,
but it passes from seed 2 and from a zero start.

The three runs that failed were also run with the nodes started at 0, at
1 and from random seeds 1 to 4, from a zero start, and with the whole design
in two states from seeds 1 and 2. All passed with the same cycle counts. The
results of each bench run before and after the change are given below
(``make THREADS=2 bench``, F = 10). The nine runs that passed before give
the same log, line for line.

==========================  ====================================  ====================
Run                         Before, four states                   After
==========================  ====================================  ====================
test=workload               pass, 7,436 cycles                    pass, 7,436 cycles
test=lag, seed 2            pass, 14,017 cycles                   pass, 14,017 cycles
test=orders, seed 3         pass, 22,926 cycles                   pass, 22,926 cycles
test=orders, seed 4         pass, 33,153 cycles                   pass, 33,153 cycles
test=orders, seed 5         pass, 40,866 cycles                   pass, 40,866 cycles
test=orders, seed 6         pass, 84,151 cycles                   pass, 84,151 cycles
test=short_runs, seed 7     fail, refill assertion, hang at       pass, 24,873 cycles
                            26,211
test=close, seed 8          fail, hang at 22,629                  pass, 14,307 cycles
test=errors, seed 9         pass, 3,891 cycles                    pass, 3,891 cycles
test=resets, seed 10        pass, 27,461 cycles                   pass, 27,461 cycles
test=config, seed 11        fail, refill assertion, hang at       pass, 40,543 cycles
                            22,933
test=smoke, seed 12         pass, 8,705 cycles                    pass, 8,705 cycles
==========================  ====================================  ====================

At F = 16 (``DEFINES=IXM_MERGE_FANIN=16``) the same three runs failed
before, and all twelve pass after. The four-state reset check still passes
on the RTL and the netlist (``make check-reset``: 0 unknown in every
sequence) and still fails on its bad form (``make check-reset-bad``: 3,168
unknown control outputs). Sign-off's own bench is not touched by the change
and still passes (``signoff run signoff/catfish_ixm.toml --only design,bench
--out build/so_xs -j 2``).

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 61 s
   figures: bench_entries_per_kcycle=466 bench_cycles=7436

4. Open and unchecked
=====================

- Inside the merge nodes the bench no longer sees an unknown. A node
  register that lost its reset would be seen only through its effect from
  one random start, as in sign-off's bench. The four-state reset check
  covers the nodes only as far as the control ports within its 200 cycles.
- The simulator gives two-state parts as a trial in its present release.
  Its results were compared with four-state runs as above, and not beyond.
- The proof covers one node in the functional mode (``test_en`` low), and
  ``check-node`` runs it at F = 10 only. The leaf and run-buffer halves of
  the argument and the composition of the nodes rest on the RTL as read,
  not on a proof.
- ``check-node`` is not yet among the project's own checks, so ``make
  signoff`` does not run it.
- The bench stamp does not hold the tool include, so a change of the
  simulate line alone does not rerun a bench that has passed.
