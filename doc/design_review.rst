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
plusarg. CI and sign-off run them at the built F = 10. The testbench's second
build, at F = 16, runs the same tests but is not part of CI or sign-off.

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
| R5   | A slot offset changes while rows   | Serious  | A new configuration applies at the   | test=config: a slot      |
|      | flow and the word lands between a  |          | next row boundary and closes the run | write at every clk cycle |
|      | row and its old-version beat, so   |          | there (sections 3.1 and 5.8).        | offset around a row and  |
|      | the old key is taken from another  |          |                                      | its old-version beat     |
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
change no output. The survivors of the draw at the RTL freeze are listed below
with what covers them. Mutant numbers are those of sign-off's mutants
table, in its default draw.

+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| Mutant | Change                             | Verdict     | How it was settled                   | Covered by               |
+========+====================================+=============+======================================+==========================+
| 20     | ixm_run_buffer: bit 0 of the run   | No          | By argument and by simulation, not   | The twelve bench runs    |
|        | region inverted at one place of    | observable  | by proof (sign-off's proof stayed    | pass with the change at  |
|        | the oldest-full-run select.        | output      | undecided). Pass 1 can start from    | place 1 and at place 2,  |
|        | Sign-off does not name the place.  |             | place 1 or 2 of the run queue only   | each on a copy of the    |
|        |                                    |             | while every older run is merged and  | RTL. At place 0 the      |
|        |                                    |             | waits for release. The fill then     | change fails             |
|        |                                    |             | takes the one free region in the     | test=short_runs.         |
|        |                                    |             | same cycle (section 5.3 of the       |                          |
|        |                                    |             | specification), so pass 1 never      |                          |
|        |                                    |             | starts there and the select is never |                          |
|        |                                    |             | used.                                |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| 23     | ixm_merge_leaf, leaf 2: bit 1 of a | Caught by   | By the refill arbitration checker,   | test=orders seed 3 with  |
|        | request's place stuck at 0 in one  | the         | which rebuilds the leaves' slot      | ixm_refill_check, the    |
|        | term of the rank count. In the     | arbitration | states from their clock gates and    | second bench of the      |
|        | mutated netlist it drops the slot  | bench       | checks every group grant against the | sign-off configuration,  |
|        | one place ahead of the west        |             | rank order (section 5.7 of the       | not counted at a         |
|        | request that follows a cycle in    |             | specification). The burst run of     | release. The bench of    |
|        | which leaf 2 took a west and an    |             | test=orders makes leaf 2 win a west  | design.json keeps to the |
|        | east grant without a pop, so the   |             | tie with leaf 0 at rank 2. No port   | ports and lets it live.  |
|        | rank is one too low for one cycle. |             | beat moves, so only the checker sees |                          |
|        |                                    |             | it.                                  |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
| 97     | ixm_sort4: gather_close resets to  | No          | By argument and by simulation, not   | The twelve bench runs    |
|        | 1 instead of 0.                    | observable  | by proof (sign-off's proof stayed    | pass with the change.    |
|        |                                    | output      | undecided). The flag is read only    |                          |
|        |                                    |             | when a gathered group moves to the   |                          |
|        |                                    |             | first compare stage, which needs     |                          |
|        |                                    |             | gather_full. Reset clears            |                          |
|        |                                    |             | gather_full, and the beat that sets  |                          |
|        |                                    |             | it loads gather_close as well.       |                          |
+--------+------------------------------------+-------------+--------------------------------------+--------------------------+
