=====================================================
Run 10: bench cases for mutant 23 and the close flags
=====================================================

Sign-off's mutants check at RTL freeze left three survivors: 20, 23 and 97.
Mutant 23 sits in the rank count of leaf 2 (``ixm_merge_leaf.sv`` line 275,
bit 1 of a request's place stuck at 0 in ``2'(d) < place``). A first copy of
the RTL applied the change to every term of leaf 2's rank count. There the
only difference at the ports was one or two idle cycles among the first entry
beats of a pass 2, where leaf 2 took grants that belonged to the draining
leaf while the node FIFOs filled. The order tests now add ascending runs over
3 to F - 2 leaves (120 to 320 entries at F = 10), each flushed and checked by
the bench's model, and each must leave pass 2 with no idle cycle when
``idx_ready`` is never held low. The unchanged RTL meets that at F = 10 and
at F = 16. At F = 16 a run over 15 leaves shows one idle cycle on the
unchanged RTL, so the check stops two leaves short of a full tree.

Sign-off's mutants check still lists mutant 23 as a survivor after the change.
The drawn mutant is narrower than the first copy. Traced in the mutated
netlist, it drops only the term of the second slot ahead, and only for the
next west request after a west grant in a cycle without a pop, so the leaf
reports one filled slot less for one cycle. A probe on the unchanged RTL
shows that this would reorder 66 west grants in 60 crafted runs. Sign-off's
own bench binary with the mutant on gives the same port beats, cycle for
cycle, as with it off in all twelve runs and in about 1,400 crafted orders
(ascending, interleaved with bursts of leaf 2, random two-leaf bursts, random
prefixes at the pass start, and every ordered pair of leaves leading the
pass). No test that catches it was found, and it
stays open.

The second item was the close flags where a configuration word and an idle
close meet. The RTL joins every close requested while an earlier close still
waits at the row input and sends one close with both flags. The reference
model closed at the earlier request alone. The RTL's behaviour was kept,
because each flag names a cause of the close and software reads them as a
set, and it needs no RTL change. The specification (section 5.8) and the
interface description (sections 4.4 and 8) now state it. The model gained a
stimulus record that holds ``pri_ready`` low, so that a case can keep two
rows in the skid buffer while the requests arrive, and it joins the closes
that wait there. The close case holds eight rows, writes SLOT1, lets the
idle threshold of 400 cycles pass, and releases ``pri_ready``.

The new checks and what each was seen to fail on are given below.

==========================================  ====================================================================
Check                                       Seen to fail
==========================================  ====================================================================
Ascending runs over 3 to F - 2 leaves,      Copy of the RTL with every rank term of leaf 2 cut as in mutant 23,
no idle cycle in pass 2                     test=orders seed 3: ``ascending keys over 3 leaves: 2 idle cycles
                                            among the 120 entry beats of pass 2, expected none``, then 2, 2,
                                            1, 1, 1 cycles for 4 to 8 leaves. Seeds 3 and 4 fail, and seeds 5
                                            and 6 hold idx_ready low and skip the check. The drawn mutant 23
                                            passes it.
Close case, SLOT write and idle close       Vectors from the old model against the unchanged RTL,
held together                               test=close seed 8: ``idx beat 1142 of case close: expected ...
                                            0000000002, got ... 0000000006``
Model, held closes join                     Model self-test ``held_closes_join``. The old model has no hold
                                            record and refuses the stimulus.
==========================================  ====================================================================

The sign-off checks before and after are given below (``signoff run
signoff/catfish_ixm.toml --only design,bench,coverage,mutants --out
build/so_tb -j 2``, with mutants alone for the run before). The bench inputs
of commit f58062e are those of the last commit of this run. The bars are 26
of 30 mutants over all modules and 14 of 20 in control logic.

=====================  ========================  ==========================
Figure                 Before (commit d3debdb)   After (commit f58062e)
=====================  ========================  ==========================
Design, bench          not run                   pass, 12 of 12 runs
Coverage               not run                   lines 100%, branches 97.1%
Mutants, all modules   28 of 30 caught,          28 of 30 caught,
                       survivors 20, 23          survivors 20, 23
Mutants, control       19 of 20 caught,          19 of 20 caught,
                       survivor 97               survivor 97
Proved equivalent      16, 109                   16, 109
=====================  ========================  ==========================

The mutants lines of the run after the change:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 638 s
           note: survivor 20 (all): rtl/ixm_run_buffer.sv:136: bit 0 of 'run_region[k]' inverted ...
           note: survivor 23 (all): rtl/ixm_merge_leaf.sv:275: bit 1 of '2'(2*g + served[g]) - first' stuck at 0 ...
           note: survivor 97 (control): rtl/ixm_sort4.sv:68: bit 0 of a constant inverted in 'if (rst) begin' ...
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Mutants 20 and 97 stay as survivors. Neither changes an output, by an
argument from the RTL and by simulation of the twelve runs, and not by proof
(the design review, section 3, gives both arguments). Mutant 20 was also
tried at each place of the run queue on copies of the RTL: place 0 fails
test=short_runs, and places 1 and 2 pass every run.

Open and unchecked:

- Mutant 23 survives. A test that sees it would need a leaf with no slack
  left to lose the reordered grant, and none of the orders tried made one.
- ``make bench`` runs the simulator in four states, and at commit d3debdb it
  already failed three runs (test=short_runs, test=close, test=config) with
  the leaf refill assertion and then a hang, while sign-off's two-state
  bench passed them. With registers started at 0 (``--x-initial 0``) all
  twelve runs pass. In test=short_runs the tree's root word first holds an
  unknown end bit at clk cycle 211, so the root pop becomes unknown. Where
  the unknown comes from was not traced, and ``make bench`` stays failing
  until it is.
- The join of closes behind a full entry path (no credit) is stated but
  reached by no case, nor is the join of two requests in one cycle.
- Under a hold the model covers plain rows only, and a beat taken between
  two joined requests (which the RTL adds to the closing run) is refused.
- At F = 16 only test=orders seed 3 and test=close seed 8 were run, by hand.
