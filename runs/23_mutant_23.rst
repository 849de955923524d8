======================================
Run 23: mutant 23 at the leaf and tree
======================================

Mutant 23 is caught only by the refill arbitration checker, a second bench
that sign-off does not count at a release. This run looks for the cause at
the leaf's own boundary instead of by more orders at the ports. The result is
that leaf 2 with the drawn change gives the same head stream and the same read
requests as without it under any inputs, and only its west rank moves (proved
by induction). Whether a moved rank can reach the root of the tree, and so
the ports, was not settled. No check was added to the main bench, the RTL and
the bench are unchanged, and mutant 23 still survives at a release. All runs
used at most 4 threads.

1. The drawn change
===================

Sign-off's mutants check was run on commit ac0fb1e (``signoff run
signoff/catfish_ixm.toml --only bench,mutants --out build/check/mutants0 -j
3``, 7 min 10 s). Its draw is that of run 20, and mutant 23 is again caught
only by the second bench.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 428 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 20 (all): rtl/ixm_run_buffer.sv:136: bit 0 of 'run_region[k]' inverted ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/ixm_sort4.sv:68: bit 0 of a constant inverted ...
   23,all,caught,"catfish_ixm_tb.test=orders,seed=3","rtl/ixm_merge_leaf.sv:275: bit 1 of
     '2'(2*g + served[g]) - first' stuck at 0 in '2'(d) < place', in the logic of
     u_merge_tree.g_leaf[2].g_used.u_leaf.case_rank (Yosys's $lt, pin B, bit 1 of 2)"

In the mutant netlist of that run (``mutants/mutated.v``) the switch of
mutant 23 gates bit 1 of one place, and only the comparison with 1 reads the
gated bit:

.. code-block:: text

   assign _17259_ = _04976_[0] - _05253_;
   assign _17262_ = 1'h1 < { _08086_, _17259_[0] };
   assign _08086_ = _17259_[1] & ~(_08228_[23]);
   assign _04976_ = ~ _05266_;

``_05253_`` is the head register and ``_04976_`` is the inverted serve
register, so the term is the one of d = 1 for the west group (g = 0) in the
case with both grants and no pop (c = 3). The change drops the slot one place
after the head from the rank of leaf 2's next west request when that request
is two or three places from the head. ``scripts/mutant_copy.py --form m23``
writes a copy of the leaf and the tree with exactly this change, and run 20's
copy of the same case gave sign-off's failing line of the refill checker.

2. Leaf 2 alone
===============

``scripts/leaf_miter.sv`` holds leaf 2 and its changed copy with shared free
inputs. A grant is given only to an offered request and returns its word two
cycles later to the slot that the group served, and a head is popped only
when it is offered. The proof asserts that request valid, row and bank, the
head valid and the head word are equal, with the state that induction needs.
Words that no reset clears start equal in both copies, as in one power-up.
The leaves' own refill deadline is left out, because free grants meet no
deadline. A cover asks for a west request whose rank differs.

``make check-leaf-rank THREADS=1``:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   summary:   reached cover statement leaf_miter._witness_.check_2662 at leaf_miter.sv:191.7-191.79 step 23

The proof took 254 s and the cover 298 s. ``make check-leaf-rank-bad`` runs
the same proof on a copy that withdraws the west request in the drawn case
(``--form valid``) and passes only on a failed proof.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion leaf_miter._witness_.check_2591 at leaf_miter.sv:162.7-162.53 step 23
   DONE (FAIL, rc=2)

At a proof depth of 12 steps the bad copy gave only an undecided result
(``FAIL for induction``, status 4), because the withdrawn request first shows
at step 23. The depth is 28 steps for both targets for that reason.

The rank is therefore the one leaf output that the drawn change moves. It can
reach the entry stream only through the group arbiters, by a grant that goes
to a different leaf.

3. The tree with its arbiters
=============================

``scripts/refill_pair.sv`` holds the merge tree and its changed copy, each
with the group arbiters and the two-cycle read return of ``ixm_run_buffer``,
written anew from that unit's code. The read of address a returns a key held
for a, and both trees read the same keys. Pass 1 pops the root in every
cycle, and pass 2 when the output is ready.

A bounded proof of that pair (root valid and root word alike, from one pass
start with free pass, count, keys and ready) was stopped after 25 minutes,
while the solver was in step 33, 14 cycles after the pass start, and had
reached none of its covers (a rank or a grant that differs). That form was
dropped.

``scripts/refill_sim.sv`` runs passes through the pair instead, with the
count, the pass and the ready rate drawn at random and seven key patterns:
free keys, sorted streams, keys ascending over the region, four values, near
values, and bursts of one to four keys dealt in turn to leaves 0 to a random
last leaf, the later leaves holding the highest key. It compares the roots in
every cycle and counts the cycles in which leaf 2 took both grants without a
pop and in which its west rank differs between the two trees. The first runs
were built in Verilator, and the make target runs it in the simulator of the
tool include.

==================================================  ========  ===========  =============  ==========
Run                                                 Passes    Both grants  Rank differs   Roots
==================================================  ========  ===========  =============  ==========
Verilator, patterns 0 to 4, seed 2                  20,000    not counted  not counted    alike,
                                                                                          no grant
                                                                                          moved
Verilator, patterns 0 to 4, seed 3                  1,000     1,729        0              alike
Verilator, sorted streams (pattern 1)               2,000     3,482        0              alike
Verilator, near values (pattern 4)                  2,000     3,436        0              alike
Verilator, bursts (pattern 5)                       2,000     3,512        0              alike
Verilator, bursts (pattern 6)                       2,000     3,522        0              alike
``make check-tree-rank``, all patterns, seed 1      4,000     6,921        0              alike
==================================================  ========  ===========  =============  ==========

The Verilator runs used the harness before its first reset was lengthened
to 8 cycles (the simulator of the tool include otherwise fires the leaves'
deadline check on history from before the reset) and before it asked for the
change to be reached. The drawn rank change was never reached. Leaf 2 took both grants without a
pop thousands of times, but never with a second west request two or three
places from the head and the slot after the head ready, which the change
needs. ``make check-tree-rank`` passes only where the change was reached, so
it fails, and it stays in as a listed miss:

.. code-block:: text

   refill_sim: 4000 passes, 1312086 cycles, 0 with a moved grant, 0 cycle grant differences, roots alike
   refill_sim: leaf 2 took both grants without a pop in 6921 cycles, its west rank differed in 0
   refill_sim: FAIL, the changed rank was never reached

``make check-tree-rank-bad`` runs the same passes with every rank term of
leaf 2 changed (``--form leaf2``, run 10's first copy), and the roots part in
the first pass:

.. code-block:: text

   DIFFER pass 0 cycle 25 pattern 2 pass2 0 count 140 ready 0%: valid 1/0 word ...
   refill_sim: FAIL after 1 passes

The sign-off bench's burst run reaches the drawn case (the refill checker
fails at cycle 21424 of test=orders seed 3), and this harness does not. What
the whole design supplies there that the pair lacks was not traced.

4. Sign-off figures
===================

The bench of ``design.json`` was not changed, so no run after a change was
made, and the figures below are those of section 1.

=============================  ==========================
Figure                         Commit ac0fb1e
=============================  ==========================
Bench                          pass, 16 of 16 items
Mutants, all, both benches     29 of 30, survivor 20
Mutants, all, at a release     28 of 30 (93.3%),
                               survivors 20, 23
Mutants, control               19 of 20 (95%), survivor 97
=============================  ==========================

5. Open and unchecked
=====================

- Mutant 23 survives at a release. No check in the main bench fails on it.
- The proof covers leaf 2 alone. That a moved grant never delays a head far
  enough to change the root, or the length of a pass, is not proved, and the
  bounded proof of the tree stopped 14 cycles after a pass start.
- The tree simulation never reached the drawn change, so its alike roots say
  nothing about mutant 23, and ``make check-tree-rank`` fails.
- The pair's arbiters and read return are written from the run buffer's code
  and are not proved equal to it.
- None of the new targets runs in ``make ci``.
