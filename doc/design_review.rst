===========================
Catfish-IXM Design Review
===========================

1. Plan review
==============

The plan of Catfish-IXM was reviewed before any design work, against the
requirements alone, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each finding is listed below
with its failing case, its severity, the fix now in the specification and the
test or run that covers it. Section numbers refer to the specification unless
another document is named, and testbench runs are named by their ``test=``
plusarg. CI and sign-off run them at the built F = 10. CI also runs
test=workload, test=orders seed 3, test=close and test=resets in builds at
F = 8 and F = 16, which sign-off does not.

+------+------------------------------------+----------+--------------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix in the design                    | Covered by               |
+======+====================================+==========+======================================+==========================+
| R1   | rst_n pulses while a leaf FIFO is  | Serious  | Every clock gate is forced open      | The power-up reset of    |
|      | idle, or at power-up with the      |          | while its domain's reset is asserted | every bench run,         |
|      | clocks running. The clock gate's   |          | (section 9.2).                       | test=resets in           |
|      | enable comes from flops in reset,  |          |                                      | mid-traffic, four-state  |
|      | so the gate stays shut and the     |          |                                      | reset simulation         |
|      | leaf keeps a stale count that      |          |                                      |                          |
|      | merges stale entries into the      |          |                                      |                          |
|      | first run.                         |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R2   | The first two runs after power-up, | Serious  | Both filter macros are zeroed after  | test=resets: the first   |
|      | or after rst_n cuts a filter build |          | every clk reset (128 cycles), and no | runs after each clk      |
|      | or drain. Filter bits are only set |          | pass 2 starts before that ends       | reset, some of one to    |
|      | and cleared behind a drain, so     |          | (section 6.3).                       | three rows flushed just  |
|      | those filters carry old contents.  |          |                                      | after it, with their     |
|      |                                    |          |                                      | filters checked          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R3   | HRESETn released on an hclk edge   | Serious  | ahb_resetn is used directly as a     | test=resets: a read and  |
|      | and a write in the first cycle. A  |          | synchronous reset, timed at the AHB  | a write in the first     |
|      | resynchronized reset held the      |          | budget (section 9.2).                | cycle after ahb_resetn   |
|      | slave two more cycles, so the      |          |                                      |                          |
|      | transfer completed with OKAY and   |          |                                      |                          |
|      | was lost.                          |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R4   | rst_n alone returns the clk copy   | Serious  | The handshake data register is not   | test=resets: each reset  |
|      | of a slot to disabled while the    |          | reset, each end is held in reset     | alone at its minimum     |
|      | bus still reads it enabled, or     |          | while the other domain is, and the   | length, in mid-traffic   |
|      | ahb_resetn during a configuration  |          | whole configuration is resent after  | and at each cycle after  |
|      | transfer loads a word never        |          | either reset with row_ready low      | a slot write, with       |
|      | written.                           |          | until it arrives (sections 9.3 and   | readback and traffic     |
|      |                                    |          | 9.4).                                | checked against the      |
|      |                                    |          |                                      | model                    |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R5   | A slot offset changes while rows   | Serious  | The slots of a new configuration     | test=config: a slot      |
|      | flow and the word lands between a  |          | apply at the next row boundary, and  | write at every clk cycle |
|      | row and its old-version beat, so   |          | the run closes there (sections 3.1   | offset around a row and  |
|      | the old key is taken from another  |          | and 5.8).                            | its old-version beat     |
|      | column and the stale entry is      |          |                                      |                          |
|      | never deleted. A type change       |          |                                      |                          |
|      | inside a run mixes two encodings   |          |                                      |                          |
|      | in one sorted run.                 |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R6   | Pass 2 at F = 16 with ascending    | Serious  | Group arbiters serve each leaf's     | test=orders (ascending,  |
|      | keys. Eight leaves request bank 0  |          | requests in order and favour the     | descending, equal and    |
|      | at once, a leaf's west request     |          | emptiest leaf, and the refill rule   | random keys, four stall  |
|      | waits while its east request       |          | is asserted. Case 4 of section 2     | patterns) at F = 10 and  |
|      | returns, and the run leaves        |          | showed this alone does not order     | in the F = 16 build,     |
|      | unsorted.                          |          | words across the two groups, so each | refill assertion in      |
|      |                                    |          | request now reserves its leaf slot   | ixm_merge_leaf           |
|      |                                    |          | (section 5.7).                       |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R7   | At 54,000 cells the fan-in rule    | Serious  | B is the power of two at or above    | test=workload and the    |
|      | picks F = 13 or 14, where F²/2     |          | F²/2, drained in B/2 beats, and the  | model at F = 10 and at   |
|      | blocks (84.5 or 98) cannot be      |          | tree has ceil(log2 F) levels, so     | F = 16                   |
|      | addressed by an XOR hash and F²/4  |          | every F from 8 to 16 is legal        |                          |
|      | drain beats is not a whole number. |          | (sections 5.6 and 6.1).              |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R8   | Two of three 6-bit positions       | Minor    | One position in each of three        | The model's filter check |
|      | coincide for 4.6% of entries,      |          | disjoint fields of the block         | in every run,            |
|      | which then set fewer than three    |          | (section 6.2).                       | test=workload            |
|      | bits.                              |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R9   | F = 8 with the watermark 500       | Minor    | Regions are given out as soon as     | test=workload at the lag |
|      | cycles behind gives 362 entries    |          | they free, and the specification     | limit, test=lag at three |
|      | per 1,000 cycles.                  |          | states the lag limit for each F      | times it,                |
|      |                                    |          | (sections 5.3 and 8.2). Case 5 of    | test=short_runs          |
|      |                                    |          | section 2 corrects the figure.       |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R10  | rst_n falls after a flagged row    | Minor    | Header bit 57 marks an old-version   | test=errors, with a clk  |
|      | was taken, and the trailing beat   |          | beat. An unpaired one is dropped,    | reset between the two    |
|      | that follows would be indexed as a |          | and both pairing errors are counted  | beats of a row           |
|      | new row.                           |          | (section 3.1).                       |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R11  | Both enabled slots have index ID 5 | Minor    | Such slot writes get an ERROR        | test=config: each        |
|      | and a row swaps their values,      |          | response and change nothing          | refused write            |
|      | giving an entry and a delete       |          | (interface description, section      |                          |
|      | marker equal but for the delete    |          | 5.3).                                |                          |
|      | bit. Offset 28 with length 8 reads |          |                                      |                          |
|      | past the beat.                     |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R12  | The core was sized from the scan   | Minor    | The floorplan counts every flop at   | Floorplan check in CI    |
|      | flop area while the swap followed  |          | its scan equivalent's area (section  |                          |
|      | the floorplan, so the measured     |          | 10.1).                               |                          |
|      | utilization differed from the      |          |                                      |                          |
|      | sizing.                            |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| R13  | In shift, data from an hclk flop   | Minor    | A lockup latch stands at each point  | Shift-mode hold in       |
|      | at 150 ps reaches a clk flop       |          | where a chain changes clock and      | sign-off timing, scan    |
|      | clocked at 290 ps, about 90 ps     |          | holds the data for the later clock   | shift simulation         |
|      | short of hold.                     |          | (section 14).                        |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+

The review found the rest of the plan sound: the entry format and sort order,
run length and the two passes, the rate table, the four-cycle refill against
four-slot leaves, the filter drain overlapping pass 1, freedom from deadlock
under backpressure on either output, serial-number coverage, partial runs, the
area and outline, pin pitch on every edge, the wires across each macro group,
the port budgets, the one-cycle merge compare, the clock schedule under 350 ps,
hold padding and the SLVT share. IR drop was not computed in the plan review.

2. Second reading
=================

A second reading of the plan found the five cases below. Each is fixed in the
specification.

+------+------------------------------------+----------+--------------------------------------+--------------------------+
| Case | Failing case                       | Severity | What the design does                 | Covered by               |
+======+====================================+==========+======================================+==========================+
| 1    | Short flushed runs with a late     | Serious  | The fill never takes the last free   | test=short_runs: short   |
|      | watermark. A merged run frees its  |          | region while the other two regions   | flushed runs with the    |
|      | region and the fill takes it while |          | hold full runs, and pass 1 takes it  | watermark at 2.5 times   |
|      | two full runs wait, so every       |          | instead (section 5.3).               | the lag limit            |
|      | region holds an unmerged run, pass |          |                                      |                          |
|      | 1 has no destination and the block |          |                                      |                          |
|      | hangs.                             |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| 2    | The plan left the locator and      | Serious  | A delete marker takes its key and    | test=orders, whose       |
|      | sequence of a delete marker        |          | locator from the old-version beat    | old_versions case holds  |
|      | undefined, so the model and the    |          | and its sequence from the new row    | an insert and its        |
|      | RTL could name different entries,  |          | (section 4.1).                       | deletion in one run      |
|      | and a marker with the new row's    |          |                                      |                          |
|      | locator deletes the wrong entry.   |          |                                      |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| 3    | Newer-first sorting on the raw     | Serious  | Sequences are ordered as serial      | test=orders, with equal  |
|      | sequence fails across the 24-bit   |          | numbers relative to the run's base   | keys and locators across |
|      | wrap, where 0x00_0004 is newer     |          | and stored in a form that an         | the wrap in its          |
|      | than 0xFF_FFF8 but sorts as older. |          | unsigned compare orders (sections    | old_versions case        |
|      |                                    |          | 4.2 and 4.3).                        |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| 4    | At the start of pass 2 a leaf's    | Serious  | Each request reserves a leaf slot,   | test=orders, pass 2      |
|      | request to one macro group waits   |          | and the returning word is written to | start with ascending     |
|      | while its later request to the     |          | that slot, so return order no longer | keys at F = 10 and in    |
|      | other group returns first, so      |          | matters (section 5.7).               | the F = 16 build, refill |
|      | refill words reach the leaf out of |          |                                      | assertion in             |
|      | order.                             |          |                                      | ixm_merge_leaf           |
+------+------------------------------------+----------+--------------------------------------+--------------------------+
| 5    | Three regions absorb a watermark   | Minor    | The specification derives the limit  | test=workload at the     |
|      | lag of about 3,000 cycles at       |          | as twice the fill time less the      | limit (466 entries per   |
|      | F = 16, not the plan's 5,000, so a |          | merge total (2,977 cycles at F = 16, | 1,000 cycles at F = 10), |
|      | write path lagging between the two |          | 1,142 at the built F = 10) as the    | test=lag at three times  |
|      | would see the rate fall. With pass |          | figure the write path must meet, and | it (308, exact)          |
|      | 1 served before the fill the limit |          | the fill is served first so that     |                          |
|      | would be only about 1,490 cycles.  |          | three regions reach it (sections 5.3 |                          |
|      |                                    |          | and 8.2).                            |                          |
+------+------------------------------------+----------+--------------------------------------+--------------------------+

3. Mutants
==========

Sign-off draws 50 mutants of the RTL and replaces those that a proof shows to
change no output. The survivors of the draw on the RTL of release 1.1 are
listed below with what covers them (run 20). They keep the numbers and
changes that they had in the draw at the RTL freeze. Mutant numbers
are those of sign-off's mutants table, in its default draw. At a release
sign-off counts the bench of ``design.json`` alone, where mutants 20, 23 and
97 survive: 28 of 30 over all modules (93.3%) and 19 of 20 in control logic
(95%). With the second bench, 29 of 30 (96.7%).

+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| Mutant | Change                             | Verdict     | How it was settled                   | Covered by               |
+========+====================================+=============+======================================+==========================+
| 20     | ixm_run_buffer: bit 0 of the run   | No          | By argument and by simulation, not   | The twelve bench runs    |
|        | region inverted at one place of    | observable  | by proof (sign-off's proof stayed    | pass with the change in  |
|        | the oldest-full-run select.        | output      | undecided). Pass 1 can start from    | sign-off's mutants check |
|        | Sign-off does not name the place.  |             | place 1 or 2 of the run queue only   | (run 20), and at place 1 |
|        |                                    |             | while every older run is merged and  | and at place 2 on copies |
|        |                                    |             | waits for release. The fill then     | of the RTL (run 10). At  |
|        |                                    |             | takes the one free region in the     | place 0 the change fails |
|        |                                    |             | same cycle (section 5.3 of the       | test=short_runs.         |
|        |                                    |             | specification), so pass 1 never      |                          |
|        |                                    |             | starts there and the select is never |                          |
|        |                                    |             | used.                                |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| 23     | ixm_merge_leaf, leaf 2: bit 1 of a | Caught by   | By the refill arbitration checker,   | test=orders seed 3 with  |
|        | request's place stuck at 0 in one  | the         | which rebuilds the leaves' slot      | ixm_refill_check, the    |
|        | term of the rank count. In the     | arbitration | states from their clock gates and    | second bench of the      |
|        | mutated netlist it drops the slot  | bench,      | checks every group grant against the | sign-off configuration,  |
|        | one place ahead of the west        | survives at | rank order (section 5.7 of the       | not counted at a         |
|        | request that follows a cycle in    | a release   | specification). The burst run of     | release. The bench of    |
|        | which leaf 2 took a west and an    |             | test=orders makes leaf 2 win a west  | design.json keeps to the |
|        | east grant without a pop, so the   |             | tie with leaf 0 at rank 2. No port   | ports and lets it live.  |
|        | rank is one too low for one cycle. |             | beat moves: a copy of the RTL with   |                          |
|        |                                    |             | the drawn change gave the same cycle |                          |
|        |                                    |             | for every run's first entry, last    |                          |
|        |                                    |             | entry and descriptor, and the same   |                          |
|        |                                    |             | idle cycles, as the unchanged RTL in |                          |
|        |                                    |             | about 11,000 crafted orders (run     |                          |
|        |                                    |             | 20). The moved grants fell at pass   |                          |
|        |                                    |             | starts, before the output streams,   |                          |
|        |                                    |             | where the delayed leaf had a cycle   |                          |
|        |                                    |             | to spare.                            |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| 97     | ixm_sort4: gather_close resets to  | No          | By argument and by simulation, not   | The twelve bench runs    |
|        | 1 instead of 0.                    | observable  | by proof (sign-off's proof stayed    | pass with the change in  |
|        |                                    | output      | undecided). The flag is read only    | sign-off's mutants check |
|        |                                    |             | when a gathered group moves to the   | (run 20).                |
|        |                                    |             | first compare stage, which needs     |                          |
|        |                                    |             | gather_full. Reset clears            |                          |
|        |                                    |             | gather_full, and the beat that sets  |                          |
|        |                                    |             | it loads gather_close as well.       |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+

At the release bars of release 1.3 the bench of ``design.json`` alone
catches 28 of 30 mutants and 19 of 20 in control on both outlines (runs 43
and 44). The survivors are 20, 23 and 97, as in release 1.2, and no new one.

Mutant 23 (the leaf refill rank) is caught only by the refill arbitration
checker, a second bench that sign-off counts for mutants but not at a
release, where it survives within the bars (28 of 30, run 26). No check at
the ports was found, and in about 11,000 crafted orders the drawn change
moved no port beat (run 20). Leaf 2 with the drawn change keeps its head
stream and read requests under any inputs, and only its west rank moves
(``make check-leaf-rank``, run 23). Whether a moved rank can reach the root
is not settled, and the tree simulation of ``make check-tree-rank`` never
reached the change, so that target fails and is a listed miss (run 23).

The refill checker is bound into the leaves' clock-gate cells and judges
grants only. It does not run in ``make bench`` or on the netlists.

4. Reset copies of the output ports
===================================

Release 1.1 makes each of ``row_ready``, ``pri_valid`` and ``idx_valid`` the
AND of a register and a four-stage copy of ``ixm_reset_sync`` of its own
(section 9.2, commit c08c813). The change was reviewed against the
requirements, sections 9.1 to 9.4, sections 2.1 and 2.3 of the interface
description and the RTL of that commit, by working each case below through
cycle by cycle. The rule it must keep is that no port takes a transfer while
the logic behind it is in reset, from the first cycle in which ``rst_n`` is
low, and that no copy of the reset lets a port open before that logic leaves
reset. Section numbers refer to the specification unless another document is
named.

The findings are listed below with what the change does and the test that
covers each, or the test that must be written.

+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| ID   | Finding                                  | Severity  | What the change does                     | Test                                     |
+======+==========================================+===========+==========================================+==========================================+
| P1   | Release of rst_n. Let E be the first clk | None      | Holds. A copy releases after E + 1 at    | Existing: every clk reset of test=resets |
|      | edge after rst_n rises at u_reset_sync.  |           | the earliest and never before rst. Each  | checks that the three outputs are low    |
|      | rst falls after edge E + 1, or E + 2     |           | gated register is also cleared by rst    | while rst_n is low and that row_ready    |
|      | when the first stage misses recovery. A  |           | and is set only once the logic runs      | stays low for three edges after the      |
|      | copy releases after E + 3 in simulation, |           | (ready_register by the first             | release (sign-off bench check on commit  |
|      | and its first stage samples 1 at E − 1   |           | configuration word, each valid by a      | c08c813, passed). It runs the usual case |
|      | at the earliest (E − 2 with skew, see    |           | beat), so a port stays shut even if its  | only.                                    |
|      | P2). The three copies may release in     |           | copy were released first. No port        |                                          |
|      | different cycles.                        |           | depends on another port's copy.          | New: at the first clk edge that samples  |
|      |                                          |           |                                          | rst_n high, force the stage_n vectors of |
|      |                                          |           |                                          | the three copies to all ones for one     |
|      |                                          |           |                                          | edge, so that they release before        |
|      |                                          |           |                                          | u_reset_sync, then run the clk reset in  |
|      |                                          |           |                                          | mid-traffic of test=resets. Expected:    |
|      |                                          |           |                                          | row_ready low up to the cycle after the  |
|      |                                          |           |                                          | first configuration word, pri_valid and  |
|      |                                          |           |                                          | idx_valid low until a beat reaches them, |
|      |                                          |           |                                          | and the run exact against the model.     |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P2   | The argument of section 9.2 keeps d      | Minor     | Holds with less margin than stated. With | The forced release of P1 covers the      |
|      | under one period either way because      |           | the skew a copy can release after E + 1, | consequence. The existing 1.0 ns bound   |
|      | every rst_n path is bounded to one       |           | together with u_reset_sync in the usual  | needs no new check.                      |
|      | period. The constraint bounds those      |           | case and not only in the worst case. It  |                                          |
|      | paths to 1.0 ns with clock latency       |           | would release first only if d were below |                                          |
|      | ignored, so d also carries the clock     |           | minus two periods plus the recovery      |                                          |
|      | skew between the first stage of a copy   |           | window, which the bound excludes. Stages |                                          |
|      | and that of u_reset_sync. The same bound |           | 2 to 4 of a copy release with 0 at their |                                          |
|      | stands in for the recovery check of the  |           | input, so a recovery miss there changes  |                                          |
|      | first stages.                            |           | nothing. Section 9.2 must add the skew   |                                          |
|      |                                          |           | and give E + 1 as the earliest release   |                                          |
|      |                                          |           | of a copy.                               |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P3   | A copy released late. The argument       | Minor     | Holds, because no beat reaches either    | New: an assertion bound into the bench,  |
|      | covers a copy released early only. The   |           | register within the two to four edges by | checked at every clk edge at which rst   |
|      | last stage of ixm_pass_through and the   |           | which a copy trails rst. The first row   | is low, that the last pass-through       |
|      | edge register of ixm_index_out give      |           | waits for the configuration word, which  | stage's main_valid and pri_port_rst are  |
|      | their beat on main_valid and the port's  |           | is resent after the reset through a      | never both 1, and likewise               |
|      | ready, without the port's copy. A beat   |           | whole handshake round trip, and then     | u_index_out.main_valid and idx_port_rst. |
|      | in that register with pri_ready or       |           | crosses the row input and three stages.  | It must hold in every run of design.json |
|      | idx_ready high while the copy still      |           | row_ready has no such hazard, because    | and in the forced release of P1. As its  |
|      | masks the valid would leave the block    |           | port_take uses the gated ready. Section  | bad input, hold the three copies set for |
|      | unseen and count in ENTRIES.             |           | 9.2 must state this bound beside the     | 40 edges after the release, which must   |
|      |                                          |           | release argument.                        | make it fail.                            |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P4   | Assertion of rst_n. The port closes      | Serious   | Breaks the rule that no port takes a     | New: a timing check of the routed layout |
|      | through its copy, and the logic behind   |           | transfer while the logic behind it is in | at both corners. For each gated port,    |
|      | it resets through u_reset_sync and its   |           | reset, and the claim of section 9.2 that | the maximum delay from rst_n to the pin  |
|      | reset tree, on unrelated paths. The      |           | each port closes in the cycle in which   | plus the port budget, less the mean      |
|      | merge unit sees row_ready low at an edge |           | rst_n falls. Release 1.0 had the same    | clock arrival at the port registers,     |
|      | only if rst_n fell at least the          |           | race on its shared reset net. It needs   | must not exceed, for every flop behind   |
|      | rst_n-to-pin delay plus the 400 ps       |           | an RTL change. The clk logic must take   | the port, the minimum delay from rst_n   |
|      | budget before that edge. head_valid and  |           | its reset one edge after the ports close | through u_reset_sync to its data input   |
|      | spare_valid clear at that edge if rst_n  |           | (one register on the assertion side of   | plus its setup time, less its clock      |
|      | reached their inputs through             |           | rst), so that the existing 600 ps bound  | arrival (plus one period after the fix). |
|      | u_reset_sync before their setup time. In |           | from rst_n to row_ready shuts the port   | It fails on c08c813 for row_ready. The   |
|      | the routed layout of c08c813 the first   |           | before that edge. Section 9.2, the       | bench cannot show the race because it    |
|      | delay is longer than the second at both  |           | release argument and the minimum length  | has no delays.                           |
|      | corners, so a fall between the two lets  |           | must then be redone. On pri_* and idx_*  |                                          |
|      | the merge unit see a beat taken at the   |           | the block gives a beat taken at that     |                                          |
|      | edge that clears the row input, and the  |           | edge, so nothing is lost there.          |                                          |
|      | beat is lost.                            |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P5   | A pulse on rst_n shorter than the        | Minor     | Outside the specification, which         | None. A runt pulse is not modelled in    |
|      | minimum, down to the minimum pulse width |           | requires 16 clk cycles. In release 1.0   | simulation, and the minimum length is an |
|      | of the flops, can clear u_reset_sync and |           | the port and the logic shared rst and    | obligation of the system.                |
|      | leave a copy set, because each has its   |           | could not part. Section 9.2 must say     |                                          |
|      | own wire and flops. The logic then       |           | that a shorter pulse can leave a port    |                                          |
|      | resets while the port stays open for a   |           | open for one edge and lose a row.        |                                          |
|      | whole edge.                              |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P6   | The three copies are equal registers     | None      | Holds. Synthesis keeps every register,   | Existing: the crossings check of         |
|      | from reset on, and their first two       |           | and the synthesized netlist of c08c813   | sign-off finds the 14 reset flops of     |
|      | stages equal those of u_reset_sync, so   |           | has four flops in each copy and two in   | rst_n, each with the structure of its    |
|      | synthesis could join them into one chain |           | u_reset_sync. The layout shares the pin  | scheme, on the routed netlist of c08c813 |
|      | at one place. The layout's repair steps  |           | and mode inverters among the four        | (run with --only crossings, passed). The |
|      | can also rework the kit cells of the     |           | instances and folds each sync inverter   | equivalence check of sign-off covers the |
|      | bypass.                                  |           | into its flop's inverted output, but     | reworked inverters but was not run for   |
|      |                                          |           | each AO22 keeps test_mode on its A1      | this review.                             |
|      |                                          |           | input, so rst_n stays blocked in the     |                                          |
|      |                                          |           | func mode.                               |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P7   | Section 9.2 says that the register and   | Minor     | In the layout of c08c813 each copy lies  | Existing: the port report                |
|      | the copy of each port stand beside its   |           | with its register on the rst_n buffer    | (flow/port_report.tcl, slow corner) on   |
|      | pin, but neither the floorplan nor the   |           | row near the south edge, while row_ready | the layout of c08c813 gives the register |
|      | placement puts them there.               |           | sits near the north end of the west edge | distance and slack of each port group.   |
|      |                                          |           | and pri_valid and idx_valid in the upper | It is not part of make or CI, and        |
|      |                                          |           | half of the east edge. The               | sign-off timing was not run for this     |
|      |                                          |           | clock-to-output paths still meet at the  | review.                                  |
|      |                                          |           | slow corner with margin, and the worst   |                                          |
|      |                                          |           | path of each of these ports is the one   |                                          |
|      |                                          |           | from rst_n. Section 9.2 must describe    |                                          |
|      |                                          |           | the placement as built, or the floorplan |                                          |
|      |                                          |           | must place the copies and registers at   |                                          |
|      |                                          |           | the pins.                                |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P8   | The 12 flops of the copies have an       | Minor     | Holds for shift and capture, because the | Existing: check-scan on the layout of    |
|      | asynchronous clear, so they are not scan |           | scan swap skips every reset_sync flop    | c08c813 shifts through all 16 chains and |
|      | flops. In test_mode the AO22 masks them, |           | and the copies pass rst_n to the ports.  | finds every scan flop of the netlist on  |
|      | so they are neither loaded nor observed, |           | Section 14 still names only the two      | a chain, passed. The flops of the        |
|      | and their faults cannot be tested.       |           | flops of ixm_reset_sync as non-scan      | synthesized netlist less those scan      |
|      |                                          |           | flops, and the wrapper table of section  | flops are the 14 reset flops.            |
|      |                                          |           | 3 still gives ixm_reset_sync two flops.  |                                          |
|      |                                          |           | Both must name the 14 reset flops and    |                                          |
|      |                                          |           | the stage parameter.                     |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P9   | ``ready_register`` must read             | None      | Holds from any start state after one clk | New: a proof by k-induction on           |
|      | ``config_seen & !spare_valid``. Its next |           | edge, reset or not, and in capture after | ixm_row_input from an unconstrained      |
|      | value, ``(config_seen | config_valid) &  |           | one functional edge. rst_n is low at     | state that ready_register equals         |
|      | (spare_valid ? head_take :               |           | power-up, so the copy holds row_ready    | ``config_seen & !spare_valid`` after the |
|      | !spare_load)``, equals the next value of |           | low before that edge.                    | first edge, with a bad form that         |
|      | that term whether or not rst is high,    |           |                                          | replaces head_take by 1 and must fail.   |
|      | and rst clears all three flops.          |           |                                          | Such a proof passes on c08c813 and its   |
|      |                                          |           |                                          | bad form fails at the first step, but it |
|      |                                          |           |                                          | is not a project check yet.              |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P10  | rst_n falls in cycle c of a row, and     | None      | Holds, apart from the edge of P4. (a)    | Existing: test=resets resets once in     |
|      | edge c + 1 is the first to sample it.    |           | row_ready falls in cycle c, and the beat | mid-traffic with a row offered through   |
|      | (a) A beat is offered with row_ready     |           | stays offered until the cycle after the  | the reset, and test=errors resets        |
|      | high. (b) A beat was taken at edge c.    |           | first configuration word. (b) The beat   | between the two beats of a flagged row   |
|      | (c) The head is stalled and the spare    |           | is cleared at c + 1 with the rows in the | (both passed in the sign-off bench check |
|      | register is full. (d) The spare register |           | pipelines. (c) row_ready is already low. | on c08c813).                             |
|      | empties at edge c + 1. (e) A flagged row |           | (d) rst wins over the load of            |                                          |
|      | was taken and its old-version beat is    |           | ready_register. (e) The flagged row is   | New: the clk reset with rst_n falling in |
|      | offered.                                 |           | lost, and after the reset the            | each of cycles (a) to (d) in turn, with  |
|      |                                          |           | old-version beat is dropped and counted  | pri_ready held low to fill the spare     |
|      |                                          |           | in ERRORS, as in release 1.0.            | register for (c) and (d). Expected: no   |
|      |                                          |           |                                          | transfer on row_* from the fall to the   |
|      |                                          |           |                                          | cycle after the first configuration      |
|      |                                          |           |                                          | word, the offered beat taken then, and   |
|      |                                          |           |                                          | the run exact against the model.         |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P11  | rst_n falls in cycle c while idx_valid   | None      | Holds, apart from the edge of P4. The    | Existing: every clk reset of test=resets |
|      | is held against idx_ready low, after a   |           | valid falls in cycle c and the held beat | checks pri_valid and idx_valid low while |
|      | beat was taken at edge c, or with a beat |           | is withdrawn, which the 'In reset'       | rst_n is low, and the bench checks that  |
|      | about to be taken at edge c + 1, and     |           | column of the interface description      | a held beat does not change.             |
|      | likewise on pri_*.                       |           | allows. A beat taken at edge c has left, |                                          |
|      |                                          |           | and a beat not taken at c + 1 is cleared | New: rst_n falls in the cycle after      |
|      |                                          |           | with the stage.                          | idx_valid rises against idx_ready low,   |
|      |                                          |           |                                          | and likewise on pri_* with pri_ready     |
|      |                                          |           |                                          | low. Expected: the valid low from that   |
|      |                                          |           |                                          | cycle on, and no transfer on that port   |
|      |                                          |           |                                          | until a beat after the reset.            |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P12  | The 'In reset' column of the interface   | Minor     | Not caused by the change, and no         | New: hold a descriptor beat against      |
|      | description gives idx_kind as all zero   |           | transfer is taken because idx_valid is   | idx_ready low and lower rst_n in the     |
|      | and idx_last as low. main_word has no    |           | low. The column must read 'meaningful    | next cycle. With the present column the  |
|      | reset and reloads through stage_kind     |           | only with idx_valid' for both ports, as  | test expects idx_kind 0 and idx_last 0   |
|      | from phase, so both keep the held beat's |           | for idx_data, or the RTL must gate them. | from that cycle, which c08c813 does not  |
|      | values in the cycle in which rst_n falls |           |                                          | give. With the column fixed it expects   |
|      | and up to the third clk edge of the      |           |                                          | idx_valid 0 from that cycle, and         |
|      | reset.                                   |           |                                          | idx_kind and idx_last 0 from the third   |
|      |                                          |           |                                          | edge of the reset.                       |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P13  | rst_n falls in each cycle of a           | None      | Holds. The copies read neither           | Existing: test=resets, with a clk reset  |
|      | configuration or status transfer,        |           | ahb_resetn nor a handshake, and the      | at each of 16 clk cycles after a slot    |
|      | ahb_resetn falls alone, and both fall    |           | handshake ends still take rst from       | write, an ahb reset at each of 12 hclk   |
|      | together.                                |           | u_reset_sync through their registered    | cycles after one, each reset alone in    |
|      |                                          |           | crossings, so section 9.4 and the        | mid-traffic with an access in its first  |
|      |                                          |           | minimum lengths of section 9.2 stand. An | cycle after, and both together (passed   |
|      |                                          |           | hclk reset alone leaves the copies and   | in the sign-off bench check on c08c813). |
|      |                                          |           | ready_register as they are, and the      | check-reset holds both resets at their   |
|      |                                          |           | resent word only closes the run. After   | minimum lengths, alone and together, and |
|      |                                          |           | both resets row_ready rises in the cycle | finds no unknown control output          |
|      |                                          |           | after the first configuration word, as   | (passed). The status handshake is reset  |
|      |                                          |           | in release 1.0.                          | only where these cases happen to meet    |
|      |                                          |           |                                          | it.                                      |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P14  | In capture and shift each copy passes    | None      | Holds. The port shuts with rst_n at once | Existing: check-scan shifts with the     |
|      | rst_n through its AO22 to the port, as   |           | and opens when it rises, and the         | copies bypassed. Capture is not          |
|      | u_reset_sync does to the logic. The AO22 |           | register it gates is then cleared or     | simulated, and sign-off lists rst_n in   |
|      | is free of hazards only while test_mode  |           | loaded by scan. A change of test_mode    | capture and shift with a reason but does |
|      | is still.                                |           | while rst_n is low could glitch rst and  | not verify it.                           |
|      |                                          |           | the port resets low, but the gated       |                                          |
|      |                                          |           | registers are cleared then and keep the  | New: a four-state simulation of the      |
|      |                                          |           | ports low. The constraints hold          | synthesized netlist with test_mode 1,    |
|      |                                          |           | test_mode still in each mode.            | scan_en 0 and rst_n low for one clk      |
|      |                                          |           |                                          | cycle. Expected: row_ready, pri_valid    |
|      |                                          |           |                                          | and idx_valid low in that cycle, and     |
|      |                                          |           |                                          | equal to ready_register, the last        |
|      |                                          |           |                                          | pass-through valid and the index output  |
|      |                                          |           |                                          | valid from the next cycle on.            |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P15  | Section 2.3 of the interface description | Minor     | The sentence leads an integrator to      | New: a bench check that row_ready is low |
|      | says that the three outputs open at the  |           | expect row_ready four cycles after the   | in every cycle from the release of rst_n |
|      | fourth clk edge after rst_n rises in the |           | release. It must say that the copies     | to the cycle after the first             |
|      | usual case. Only the copies release      |           | release at the fourth edge and that      | configuration word reaches the clk       |
|      | there. row_ready opens in the cycle      |           | row_ready stays low until the first      | domain. The existing check covers the    |
|      | after the first configuration word, and  |           | configuration word has arrived, as the   | first three edges only.                  |
|      | the two valids with the first beat.      |           | port table says.                         |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| P16  | Section 9.2 writes the magnitude of d    | Minor     | Must be written as a literal or in       | New: a parse of every document in doc/   |
|      | between vertical bars, which             |           | words.                                   | with docutils that fails on any error.   |
|      | reStructuredText reads as an undefined   |           |                                          | On c08c813 the parse of the              |
|      | substitution, so the specification no    |           |                                          | specification reports the undefined      |
|      | longer builds without an error.          |           |                                          | substitution in section 9.2, and the     |
|      |                                          |           |                                          | other documents parse cleanly.           |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+

P4 needs a change of the RTL, and P12 a change of the interface description
or of the RTL. P2, P3, P5, P7, P8 and P16 need changes of the specification,
and P15 a change of the interface description. The other findings hold as
built.

The bench check of sign-off and check-reset were run on the RTL of c08c813,
and the crossings check of sign-off, check-scan and the port report on its
layout, built at four threads. All of them passed. The delays of P4 and P7
come from timing reports of that layout at the slow and fast corners, which
are not project checks. Sign-off timing, equivalence, netlist simulation,
coverage and mutants were not run, and none of the new tests above exists yet.

4.1 Resolution in release 1.1
-----------------------------

The findings were settled in the RTL and documents of commit e0f2eb6, the
placement of commit cbed8b8 and the layout timing of commit dd160f7, as
listed below, with the test that covers each.

+------------+------------------------------------------------------------+------------------------------------------------------+
| ID         | Resolution                                                 | Test                                                 |
+============+============================================================+======================================================+
| P1         | Holds. The copies now have five stages against the two     | make check-reset-ports-early runs copies that        |
|            | stages and late register of u_reset_sync (section 9.2).    | release two clk edges before the logic: every port   |
|            |                                                            | rule still holds on the RTL and both netlists, so an |
|            |                                                            | early release cannot be seen at the ports (run 21).  |
|            |                                                            | The order rests on make check-reset-order, whose bad |
|            |                                                            | form with a four-stage copy fails (run 21).          |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P2         | Section 9.2 now counts the clock skew into d and gives the | make check-reset-order proves by k-induction that a  |
|            | release edges with it.                                     | five-stage copy never releases while late_reset      |
|            |                                                            | holds the logic in reset, in the windows of section  |
|            |                                                            | 9.2, with a cover of a release in one cycle. Its bad |
|            |                                                            | form fails with a four-stage copy and with           |
|            |                                                            | u_reset_sync without late_reset (run 21).            |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P3         | Changed in the RTL. The ready of the last pass-through     | make review-ports binds port and last-stage          |
|            | stage and of the index output stage is ANDed with the      | assertions into a bench of its own with 12           |
|            | port's reset, so a late copy only delays the port.         | mid-traffic resets and copies released late or       |
|            |                                                            | early: 0 violations. review-ports-bad fails on both  |
|            |                                                            | damaged readies (run 22).                            |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P4         | Changed in the RTL. late_reset in u_reset_sync asserts rst | make reset-order times the clear arcs of the routed  |
|            | one clk edge after the copies, which rst_n clears at once. | layout at SS and FF and is one of the own checks;    |
|            | The order rests on the delay from rst_n to each pin plus   | reset-order-bad fails on a budget that breaks the    |
|            | its budget being within one period of the delay from rst_n | order (runs 18 and 24). Sign-off does not time       |
|            | to late_reset. The layout times the clear arcs, so rst_n's | through clear pins.                                  |
|            | one-period bound holds at the ports (run 24).              |                                                      |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P5         | Section 9.2 states that a pulse shorter than the minimum   | None.                                                |
|            | has no specified outcome.                                  |                                                      |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P6         | Holds.                                                     | As in the review.                                    |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P7         | Changed in the placement. Each output's register, reset    | make port-report (runs 18 and 24).                   |
|            | copy and gate are moved to its pin after timing-driven     |                                                      |
|            | placement, 2.2 to 13.8 µm from it (run 24).                |                                                      |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P8         | Sections 3 and 14 now name the 17 flops that are not scan  | check-scan (runs 18 and 24).                         |
|            | flops and the stage and late parameters.                   |                                                      |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P9         | Holds.                                                     | make review-ready-proof proves by k-induction from a |
|            |                                                            | free state that ready_register equals config_seen &  |
|            |                                                            | !spare_valid after the first edge; its bad form      |
|            |                                                            | fails at step 1 (run 22).                            |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P10, P11   | Hold.                                                      | row_sweep, pri_sweep and idx_sweep in make           |
|            |                                                            | check-reset-ports lower rst_n in each cycle of a row |
|            |                                                            | sequence and of a beat held on pri_* and idx_*, and  |
|            |                                                            | pass on the RTL and both netlists with an exact      |
|            |                                                            | replay after the reset (runs 21 and 24). Their bad   |
|            |                                                            | forms fail in check-reset-ports-bad.                 |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P12        | The interface description now gives idx_kind and idx_last  | make review-descriptor holds a descriptor, lowers    |
|            | as meaningful only with idx_valid.                         | rst_n in the next cycle and expects idx_valid low at |
|            |                                                            | once and idx_kind and idx_last 0 from the third edge |
|            |                                                            | of the logic's reset: 8 cases pass, and the bad form |
|            |                                                            | fails (run 22).                                      |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P13        | Holds.                                                     | As in the review.                                    |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P14        | Holds.                                                     | make review-capture-random runs the synthesized      |
|            |                                                            | netlist with test_mode 1 and one-cycle pulses from a |
|            |                                                            | two-state random start: the ports are low in each    |
|            |                                                            | pulse and equal their registers after it. Its bad    |
|            |                                                            | form fails. The four-state form, make                |
|            |                                                            | review-capture, fails on an unknown index output     |
|            |                                                            | from the merge nodes and is a listed miss (run 22).  |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P15        | Section 2.3 of the interface description now says when the | ready_wait in make check-reset-ports checks that     |
|            | copies release and that row_ready waits for the first      | row_ready stays low until a configuration word can   |
|            | configuration word.                                        | have reached the clk domain, on the RTL and both     |
|            |                                                            | netlists (runs 21 and 24); its bad form fails in     |
|            |                                                            | check-reset-ports-bad.                               |
+------------+------------------------------------------------------------+------------------------------------------------------+
| P16        | The magnitude is written in words.                         | make docs-check parses every document with docutils  |
|            |                                                            | and fails on any message; docs-check-bad fails on    |
|            |                                                            | the undefined substitution (run 22). It runs in CI.  |
+------------+------------------------------------------------------------+------------------------------------------------------+

A port copy released before the logic cannot be seen at the ports, so that
order rests on the proof of ``check-reset-order`` (run 21). The reset tests
force late and early copies in the RTL only, and do not skew the fall of
``rst_n``.

The RTL's own refill deadline assertion fires at the one ``clk`` edge that
the logic runs on its power-up state before its reset, from a random start
(run 21). The port rules hold there, and the reset bench switches the RTL's
assertions off until the logic has taken its reset.

5. Macro clock gates
====================

Release 1.3 gates every macro clock pin by its own access (section 11.1). The
plan was reviewed before its RTL, against the requirements and the
specification alone, by working the cases below through it cycle by cycle.
The findings are listed below with the fix now in the specification and the
test or run that covers each. Section numbers refer to the specification.

+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| ID   | Finding                                  | Severity  | Fix in the design                        | Covered by                               |
+======+==========================================+===========+==========================================+==========================================+
| G1   | Drain of a filter macro. The drain reads | Medium    | Section 6.3 states that the read and the | make check-macro-gate and                |
|      | a block and writes it back to zero at    |           | write of a block share one edge and that | check-port-beats (the filter beats of    |
|      | one edge, and the plan named the read    |           | the read returns the old word. Both      | every run), and the clock tree report of |
|      | enable after a term of the write enable. |           | gates of a filter macro hang on one      | the pins of one macro apart (runs 39 and |
|      | With separate gates on separately tuned  |           | chain, so the two pins see one edge.     | 40).                                     |
|      | chains the two pins could lie up to the  |           |                                          |                                          |
|      | 80 ps window apart, and the macro model  |           |                                          |                                          |
|      | has no timing between them, so whether   |           |                                          |                                          |
|      | the read sees the old word or zero would |           |                                          |                                          |
|      | rest on the offset.                      |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G2   | Enable setup at SS and hold at FF. The   | Low       | The budget counts OCV, and the hold      | Sign-off timing of the gate enables at   |
|      | budget left out the OCV below the common |           | claim rests on the lead at each corner.  | SS and FF in every mode, and make        |
|      | point (about 20 ps, 765 ps left), and    |           |                                          | gate-report (runs 39 and 40).            |
|      | the hold claim named the SS lead at FF.  |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G3   | Refill checker. It binds to the clock    | Low       | Section 5.7 states that the checker      | The second bench's note of 50 leaf clock |
|      | gate cell, and 16 more gates of that     |           | keeps the leaves' five gates by path,    | gates at F = 10 in sign-off, and its     |
|      | cell could disturb the count it checks.  |           | ignores every other gate and fails       | refusal of any other count.              |
|      |                                          |           | unless it finds all 5F.                  |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G4   | Outline and schedule. The plan did not   | Low       | Both outlines are built with the gates,  | The clock schedule check of each         |
|      | say which outline and schedule release   |           | each to its own schedule of section 11.  | outline (runs 39 and 40).                |
|      | 1.3 builds.                              |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G5   | Stale text. Sections 2, 11 and 14 still  | Low       | The sections are brought to the gates.   | make docs-check.                         |
|      | gave the macros ungated and the hook     |           |                                          |                                          |
|      | buffers, and "clocked in exactly the     |           |                                          |                                          |
|      | cycles of access" is false in reset and  |           |                                          |                                          |
|      | shift.                                   |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G6   | An access in a gated cycle, and a read   | None      | Holds. Each gate's enable is the access  | make check-macro-gate on the RTL and the |
|      | word that a gated cycle must hold. The   |           | enable of its own pin, so no edge and no | netlists, and check-port-beats against   |
|      | refill word is taken one cycle after the |           | access can come apart, and a gated macro | the RTL of release 1.2.                  |
|      | read, and a gated macro can only hold it |           | gets no edge that could change its read  |                                          |
|      | longer.                                  |           | data.                                    |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G7   | Reset, scan, a region changing role, and | None      | Holds. Reset forces the gates open, scan | test=resets, the four-state reset check, |
|      | the refill deadline. The enable is       |           | enable opens them in shift, and the      | the scan shift check, make               |
|      | loaded in the register that also loads   |           | refill keeps its four cycles with one to | check-macro-gate-test on the RTL and the |
|      | the address, so no role enters it, and   |           | spare of the five.                       | netlists in reset, capture and shift     |
|      | the gate passes the same edge as before. |           |                                          | (run 46), and the refill deadline        |
|      |                                          |           |                                          | assertion of every run.                  |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+

The bench keeps ``scan_en`` and ``test_mode`` low. The macro gates' opening
in reset and shift is checked on an idle block by ``make
check-macro-gate-test`` (run 46), not under traffic.

6. Four-tap clock trunk
=======================

Release 1.3 builds the ``clk`` trunk with four taps on two inverter levels in
place of eight on four (section 11), to save the clock gates copied into
further columns and the trees ahead of them. The change was reviewed against
the requirements and the specification alone, and the findings are listed
below.

+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| ID   | Finding                                  | Severity  | Fix in the design                        | Covered by                               |
+======+==========================================+===========+==========================================+==========================================+
| T1   | The root. The sizing rule named only     | Medium    | The root is a buffer over an even count  | The clock schedule check, which finds    |
|      | inverters, so a root buffer had no rule, |           | of inverter levels and an inverter over  | every sink clocked on the rising edge at |
|      | and read as a trunk stage it would turn  |           | an odd one, and takes the smallest cell  | its scheduled latency (runs 39 and 40).  |
|      | into a third inversion.                  |           | of its kind that holds the slew.         |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| T2   | The schedule. The targets came from the  | Medium    | Both schedules are derived anew from the | The clock schedule check and the         |
|      | eight-tap trees. If the four-tap flops   |           | four-tap trees as built, and the macro   | hand-off schedule of each outline (runs  |
|      | came out earlier, the lists of the       |           | chains are tuned against the flops' mean | 39 and 40).                              |
|      | hand-off would not be the tree's.        |           | latency as built.                        |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| T3   | The slew at the taps. Wider columns load | Low       | The shortfall is stated with its figures | The electrical check of sign-off and the |
|      | the lower trunk stages more, and the     |           | in section 11. It is accepted because    | insertion and skew of the tree as built  |
|      | rule's fallback to the largest cell      |           | the tree as built meets its insertion    | (runs 39 and 40).                        |
|      | accepts a miss of the 55 ps target       |           | and skew.                                |                                          |
|      | without notice.                          |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| T4   | The gate's hold at FF. The 80 ps window  | Low       | The claim is dropped. Hold is left to    | make gate-report at FF, and sign-off's   |
|      | allows a macro pin to lie late against   |           | sign-off, and the gate report gives each | hold in every mode (runs 39 and 40).     |
|      | its enable flop, so "met without         |           | gate's slack.                            |                                          |
|      | buffers" did not follow.                 |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| T5   | Stale text: the chains named the same,   | Low       | The text is brought to the change.       | make docs-check.                         |
|      | the trunk shortened by the core's 78 µm, |           |                                          |                                          |
|      | the plan's hclk offset in the scan       |           |                                          |                                          |
|      | section, and two tap rules.              |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| T6   | Clock sense, the evening-out buffers,    | None      | Holds.                                   | As in the review.                        |
|      | the hclk tree, the scan chains and the   |           |                                          |                                          |
|      | hold buffers.                            |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+

7. Four states and spare cells
==============================

Release 1.4 makes two changes. Every end marker that a leaf offers now
carries a zero payload, so that the merge nodes run in four states in the
bench and in the capture run of the synthesized netlist (section 5.9), and
the layout holds eleven islands of spare cells for changes of the metal
layers alone (section 10.7). The cases below were worked through the
specification, the RTL of the merge tree and the run buffer and the layout
scripts of the spare cells, and backed by simulations of the RTL and by
reads of the placed and routed layouts of both outlines as built from the
tree of release 1.4 (runs 47 to 50 record the builds that followed). The findings
are listed below with their severity, the fix or the reason for none, and
the test or run that covers each. Section numbers refer to the
specification.

+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| ID   | Finding                                  | Severity  | Fix in the design                        | Covered by                               |
+======+==========================================+===========+==========================================+==========================================+
| X1   | An unknown that the fix moves but does   | None      | Holds as built. Section 5.9 now states   | The twelve bench runs pass in four       |
|      | not remove. The slot data registers      |           | the rule that this rests on, that a leaf | states. Not yet a project check. A       |
|      | still load unknowns in reset, a leaf's   |           | reads only addresses that the run wrote  | checker bound into every leaf, node and  |
|      | head keeps the stale data of its slot    |           | and that every unknown left sits behind  | the run buffer found no unknown pop,     |
|      | after a pop onto a slot whose word has   |           | a valid at 0.                            | push, valid, done, tail_valid, request,  |
|      | not arrived, and a node's head and tail  |           |                                          | write enable, root_pop or valid end bit  |
|      | words are unknown until their first      |           |                                          | at any clk edge after the first reset    |
|      | load. None of them reaches a pop, a      |           |                                          | edge in the twelve runs, and flagged     |
|      | valid or a ready. A valid head is either |           |                                          | release 1.3's form of the leaf at its    |
|      | filled by a word that the run itself     |           |                                          | first joined end markers in              |
|      | wrote or ended with the zero payload. A  |           |                                          | test=short_runs, which then fails. It    |
|      | node pops only on push, which needs both |           |                                          | should become a make target with that    |
|      | of its inputs valid, and every other     |           |                                          | form as its bad case.                    |
|      | unknown word sits behind a valid at 0 or |           |                                          |                                          |
|      | is loaded in reset.                      |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| X2   | A reset in mid-pass. At the first reset  | None      | Holds as built (section 5.9).            | test=resets in four states, which passed |
|      | edge the restart takes slot 0 and the    |           |                                          | with the checker of X1 bound and no      |
|      | select ignores the read return, so every |           |                                          | unknown control in 27,473 clk edges. The |
|      | head register loads {1, 0, 0} whatever   |           |                                          | three one-cycle pulses of make           |
|      | the return bus holds. The same edge      |           |                                          | review-capture, and make check-reset.    |
|      | clears issued_valid and return_valid, so |           |                                          |                                          |
|      | a word granted before the reset never    |           |                                          |                                          |
|      | writes a slot, even with a pulse of one  |           |                                          |                                          |
|      | cycle. The slot data registers load the  |           |                                          |                                          |
|      | return through their forced-open gates,  |           |                                          |                                          |
|      | but every slot is then empty and masked. |           |                                          |                                          |
|      | After the reset the leaves offer end     |           |                                          |                                          |
|      | markers, the nodes join them, and the    |           |                                          |                                          |
|      | run buffer takes nothing with            |           |                                          |                                          |
|      | pass_active at 0.                        |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| X3   | Capture after a random scan load. An end | Low       | Section 5.9 is corrected. It gives the   | make check-node, from a reset. Nothing   |
|      | marker can then carry any payload, which |           | one-cycle argument, and states that a    | covers capture straight after a load     |
|      | changes no pop, valid or done and        |           | pattern with more than one capture edge  | yet. make review-capture starts from a   |
|      | reaches only the payload of the joined   |           | must treat the merge tree's state as     | reset, and make review-capture-random    |
|      | marker passed up. This follows from one  |           | unknown after a capture edge that takes  | gives the macros random rows, so neither |
|      | cycle of the node's logic, so it holds   |           | a read return. No change of the design.  | can show it. A four-state netlist run    |
|      | from any loaded state, while make        |           |                                          | that loads every scan flop at random     |
|      | check-node proves it from a reset. The   |           |                                          | through the chains, holds rst_n high and |
|      | old claim that every bit is known after  |           |                                          | takes two capture edges with the macros  |
|      | a load was wrong. The macros are black   |           |                                          | unknown would, with unknown pops         |
|      | boxes to the test patterns and unknown   |           |                                          | expected only above a leaf whose slot    |
|      | in four states. A capture edge whose     |           |                                          | took a read return.                      |
|      | loaded return_valid, return_leaf and     |           |                                          |                                          |
|      | return_bank select a slot writes their   |           |                                          |                                          |
|      | read data into that slot and into a      |           |                                          |                                          |
|      | valid head, so from the next capture     |           |                                          |                                          |
|      | edge the compares, pops and valids above |           |                                          |                                          |
|      | that leaf can be unknown.                |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| X4   | An end marker meets an entry at the root | None      | Holds as built (sections 5.6 and 5.9).   | The reference model's check of every run |
|      | in pass 2. The end bit is the top bit of |           |                                          | in the twelve bench runs, which pass in  |
|      | the compare, so {1, 0, 0} loses to every |           |                                          | four states, and make check-port-beats,  |
|      | entry whatever its key, and a node gives |           |                                          | which compares every port beat of the    |
|      | up an end marker only when both of its   |           |                                          | twelve runs with release 1.3's RTL.      |
|      | inputs hold one. The run buffer takes a  |           |                                          |                                          |
|      | root word only with pass_active,         |           |                                          |                                          |
|      | root_valid and an end bit of 0, and the  |           |                                          |                                          |
|      | pass ends at the pop of its last entry,  |           |                                          |                                          |
|      | so the final marker is never taken and   |           |                                          |                                          |
|      | no entry is lost or gained.              |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S1   | A spare flop with a tied clock. The      | Medium    | Fixed (commits 1fe7bad and 61cdf8f). The | make check-clock on the routed layouts   |
|      | flops tie only D. Up to the clock tree   |           | clock tree stage hangs each spare flop   | of run 48: all 88 spare flops on clk, at |
|      | they are on clk, and the placement       |           | on the leaf of its nearest flop that     | 275.6 to 303.4 ps against 281 ps and at  |
|      | stage's check_setup                      |           | runs on clk with no clock gate on the    | 290.6 to 323.3 ps against 294 ps.        |
|      | -unconstrained_endpoints passes with     |           | way, and the clock schedule check judges | check_setup -unconstrained_endpoints in  |
|      | them in on both outlines. The first      |           | the spare flops apart and fails unless   | the placement stage, in CI. Sign-off's   |
|      | clock tree stage of release 1.4 then     |           | each runs on clk within half the window  | constrained check in the release 1.4     |
|      | hung each on the net of the nearest      |           | of the flops' target (sections 10.7 and  | sign-off runs.                           |
|      | clock pin whose path to a port holds no  |           | 11).                                     |                                          |
|      | gate, and that pin could be a clock      |           |                                          |                                          |
|      | gate's input, a macro gate's delay chain |           |                                          |                                          |
|      | or an hclk register's. On release 1.1's  |           |                                          |                                          |
|      | outline seven spare flops ran on hclk    |           |                                          |                                          |
|      | and the other 81 arrived at 196.4 to     |           |                                          |                                          |
|      | 280.3 ps against the flops' 277 ps, and  |           |                                          |                                          |
|      | on the compact one at 189.4 to 314.5 ps  |           |                                          |                                          |
|      | against 294 ps.                          |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S2   | Spare state seen by equivalence. The     | None      | Holds as built (section 10.7).           | make equivalence on the placed netlist,  |
|      | placed and routed netlists hold 88 flops |           |                                          | as CI runs it, which passed on both      |
|      | and 759 gates that the synthesized       |           |                                          | outlines. Sign-off's equivalence and RTL |
|      | netlist and the RTL lack. No spare       |           |                                          | checks of the routed netlists passed on  |
|      | output is connected, so no spare lies in |           |                                          | both outlines (runs 49 and 50).          |
|      | the cone of an output or of a compared   |           |                                          |                                          |
|      | register. The equivalence step leaves    |           |                                          |                                          |
|      | the registers free rather than pairing   |           |                                          |                                          |
|      | them one to one, and it proves the       |           |                                          |                                          |
|      | placed netlist of each outline, spares   |           |                                          |                                          |
|      | included, equal to the RTL (EQUIVALENT,  |           |                                          |                                          |
|      | exit 0, in 32 and 35 s).                 |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S3   | A tie cell shared by many spares. The    | Low       | Section 10.7 now says that a change      | make check-floorplan, whose spare_inputs |
|      | routed layouts hold 66 ties of 6 to 43   |           | removes only the used spare's own vias   | holds every spare data input to its own  |
|      | inputs, 164 in an island, and each tie   |           | and stubs and leaves the row's wire      | island's tie with no other load, with    |
|      | net runs as one M2 wire along its row    |           | whole, and that the tie nets meet no     | its bad form in make                     |
|      | with a via to each input. The repair     |           | electrical limit.                        | check-floorplan-spares-bad. Nothing      |
|      | steps find 55 ties over their limits and |           |                                          | checks a metal change yet. The ECO's own |
|      | leave them, as the do-not-touch marks    |           |                                          | checks must show every unused input of a |
|      | ask. The kit gives the tie no timing arc |           |                                          | touched row still on its tie.            |
|      | and no capacitance limit, and the        |           |                                          |                                          |
|      | constraints set no fanout limit, so the  |           |                                          |                                          |
|      | timer holds the tie nets to no limit. A  |           |                                          |                                          |
|      | metal change that cut the M2 wire beside |           |                                          |                                          |
|      | a used spare, in place of that spare's   |           |                                          |                                          |
|      | own vias, would leave every input beyond |           |                                          |                                          |
|      | the cut floating, and section 10.7 did   |           |                                          |                                          |
|      | not say which cut is meant.              |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S4   | A spare swept by synthesis or repair, or | Low       | Holds. Section 10.7 is corrected for the | The spare checks of make check-floorplan |
|      | moved by legalization. Synthesis never   |           | flops.                                   | (spare_count, spare_mix, spare_status),  |
|      | sees the spares, which the placement     |           |                                          | which pass on the placed layouts of both |
|      | stage adds before the first placement.   |           |                                          | outlines, and make spare-report on the   |
|      | On both outlines all 847 spares and 66   |           |                                          | routed layout of each outline. Their bad |
|      | ties of the placed layout stand in the   |           |                                          | forms are make                           |
|      | routed one with the same master, place   |           |                                          | check-floorplan-spares-bad and make      |
|      | and orientation. The scan reorder skips  |           |                                          | spare-report-bad.                        |
|      | do-not-touch buffers, and the stitch     |           |                                          |                                          |
|      | removes only ties without a load.        |           |                                          |                                          |
|      | Section 10.7 said that the spare flops   |           |                                          |                                          |
|      | are do-not-touch, but only the gates,    |           |                                          |                                          |
|      | buffers and ties are. The flops are kept |           |                                          |                                          |
|      | by FIRM alone, because the clock tree    |           |                                          |                                          |
|      | moves their clock pins, and they lie on  |           |                                          |                                          |
|      | no timing path for repair to change.     |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S5   | An island under a macro channel or the   | None      | Holds as built (section 10.7). Section   | The placement stage's line for each      |
|      | clock trunk. On both outlines the column |           | 10.7 now says where an island goes when  | island with its place and target, make   |
|      | islands stand at y = 25.38 to 27.00 µm   |           | its target lies in a keep-out.           | check-clock for the trunk, and the       |
|      | below the centre of each pair's channel, |           |                                          | router's congestion report of the        |
|      | 5 µm below the macros' halo and 8 µm     |           |                                          | repaired global route of each outline.   |
|      | above the trunk's cells. The registers   |           |                                          | make check-floorplan's spare_spread      |
|      | island stands on the line from the clk   |           |                                          | bounds the distance from every logic     |
|      | pin to the root buffer in release 1.1's  |           |                                          | cell to an island.                       |
|      | outline and 2.7 µm west of it in the     |           |                                          |                                          |
|      | compact one. An island takes placement   |           |                                          |                                          |
|      | sites only, and the trunk runs over it   |           |                                          |                                          |
|      | on M6 and M7. Of the gcell edges left    |           |                                          |                                          |
|      | over the adjusted capacity, none lies at |           |                                          |                                          |
|      | an island. Release 1.1's outline has     |           |                                          |                                          |
|      | one, at the south end of column3's       |           |                                          |                                          |
|      | channel 8 µm above its island.           |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S6   | The compact outline's congestion with    | Low       | Holds with less margin. No change.       | The router's congestion report of the    |
|      | the islands in. Its global route leaves  |           |                                          | repaired global route of the compact     |
|      | 15.0% of the die above what detailed     |           |                                          | outline, and sign-off's routing and DRC  |
|      | routing can fill, against 12.3% for the  |           |                                          | checks, which have not been run on       |
|      | frozen outline in run 29, and 44 edges   |           |                                          | release 1.4's compact layout. Nothing    |
|      | over the adjusted capacity after repair, |           |                                          | separates the islands' share yet. A      |
|      | against 12 in release 1.3's run 40, all  |           |                                          | route of the same tree without the       |
|      | with free tracks. They lie in a line at  |           |                                          | islands, compared edge for edge, would.  |
|      | x = 179.6 to 186.4 µm along the west     |           |                                          |                                          |
|      | edge of the east macro group, with one   |           |                                          |                                          |
|      | in its first channel and one 6 µm east   |           |                                          |                                          |
|      | of the merge island, away from every     |           |                                          |                                          |
|      | other island. Detailed routing ends with |           |                                          |                                          |
|      | no violation, and the flow's final       |           |                                          |                                          |
|      | timing holds (+37.2 ps setup, +12.3 ps   |           |                                          |                                          |
|      | hold). The same build also holds the     |           |                                          |                                          |
|      | change of section 5.9, the wider clock   |           |                                          |                                          |
|      | trunk and the new hook-up of the spare   |           |                                          |                                          |
|      | flops, so it does not show that the      |           |                                          |                                          |
|      | islands caused the rise.                 |           |                                          |                                          |
+------+------------------------------------------+-----------+------------------------------------------+------------------------------------------+

S1 led to a change of the clock tree stage and of the clock schedule check,
and a rule in section 11. X3, S1, S3, S4 and S5 led to changes in the text
of sections 5.9 and 10.7. The other findings hold as built.

The twelve bench runs were run on the RTL in four states with the checker
of X1 bound in, and the same checker on release 1.3's form of the leaf in
test=short_runs. The clock schedule check was run on the routed layouts of
both outlines, the floorplan check on their placed layouts, and the
equivalence step on their placed netlists. Sign-off, make review-capture,
make review-capture-random and make check-port-beats were not run for these
findings; they ran later in runs 47, 49 and 50, and run 48 gives the
figures of S1, S5 and S6 on the layouts that were signed off. S6's
figures above come from an earlier build of the same flow. On the compact
layout that was signed off, the global route ends with 201 edges over the
adjusted capacity, every one with tracks left, detailed routing ends with no
violation, and sign-off's routing check passed (runs 48 and 50).

Section 5.9 gives make review-capture as passing in four states on the
synthesized netlist, so the miss listed under P14 in section 4.1 no longer
stands on the tree of release 1.4.
