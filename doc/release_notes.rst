=========================
Catfish-IXM Release Notes
=========================

1. Releases
===========

Each release of Catfish-IXM is a set of layouts and figures that a fresh
clone of one commit rebuilt and signed off. From release 1.2 on, one set of
scripts builds two outlines, release 1.1's and the compact one. The releases
are listed below with the commit at which each is declared, the commit from
which its layouts are rebuilt and the runs that signed it off.

=======  ===========  ====================  ===================================
Release  Declared at  Rebuilt from          Sign-off runs
=======  ===========  ====================  ===================================
1.0      07febc2      3a19001               11, 14
1.1      d193eb2      aa25a03               24, 26, 27
1.2      8b5ca57      fc31d2e               32, 33, 34
1.3      e3edd0f      0a580b0 (c0b0b63 for  39, 40, 41, 42, 43, 44
                      run 41)
1.4      5ae4f98      106327e               49, 50, 51, 52, 53, 54
=======  ===========  ====================  ===================================

Figures that rest on the kit's abstract SRAM models (typical-only Liberty,
no layout, power from the requirements' estimates) are estimates.

2. Release 1.0
==============

Release 1.0 is the release of commit 3a19001 (runs 11 and 14), and the
release before release 1.1.

3. Release 1.1
==============

3.1 Changes
-----------

Release 1.1 changes the RTL in one place (commit e0f2eb6). ``row_ready``,
``pri_valid`` and ``idx_valid`` each come from a register and a five-stage
reset copy of their own beside their pins, and the logic takes its reset one
``clk`` edge after the ports close (the specification, section 9.2). The
design review, section 4, lists the 16 findings on that change and the test
that covers each. The layout times the reset copies' clear arcs, so the
closure of the ports at the fall of ``rst_n`` holds the one-period bound of
the constraints (run 24).

The release adds the timing models of every mode, a ``make signoff`` that
decides every step, bench cases for joined closes, bench runs at F = 8 and
F = 16 in CI, the port-level reset tests with the proof of the release order,
and a count of the DRC windows checked. The RTL is frozen at commit e0f2eb6,
and an RTL change needs a reason from a report, a review or a failing test.

3.2 Verdict
-----------

Release 1.1 holds the layout and figures that a fresh clone of commit
aa25a03 rebuilt and signed off in run 27 with ``make signoff THREADS=8``:
SIGNOFF PASS (28 checks passed, the record check among them; lock, frozen,
antenna, rebuilt, levels and faults not applicable), with the own checks and
the model check passing. The same layout passed sign-off at the release bars
in run 26 (29 checks passed). Its figures against the targets are in the
record of run 24 and in the run table.

3.3 Commits and rebuild
-----------------------

Later commits of the release change documents only. The list of open
sign-off items (``signoff/pending``) is empty. The layout is rebuilt and
signed off from a checkout of aa25a03 with ``make signoff THREADS=8``.

3.4 Frozen outline
------------------

The outline is frozen as listed below, and the floorplan takes the width
from its settings (run 24).

=====================  ==============================================
Frozen outline         Value
=====================  ==============================================
Die                    479.736 x 118.260 µm (56,733.6 µm²)
Core                   477.576 x 116.100 µm (55,446.6 µm²)
Utilization            51.95% at the floorplan, flops at scan area
Merge-tree fan-in      F = 10 (runs of 400 entries)
=====================  ==============================================

4. Release 1.2
==============

4.1 Compact outline
-------------------

Release 1.2 holds the layouts and figures that a fresh clone of commit
fc31d2e rebuilt and signed off in runs 32 to 34. It adds the compact outline
of the same block, with the same RTL (frozen at commit e0f2eb6), netlist,
F = 10, function, clocks, modes, port budgets and port groups, pin edges and
layers, in a die of 323.784 x 118.260 µm (38,290.7 µm², 67.49% of release
1.1's) at the same height. The outline is chosen by one variable,
``OUTLINE``. Each outline has its own build folders, and sign-off judges the
compact one with the same configuration and the same locked limits under the
name ``catfish_ixm-compact`` (``-D name=catfish_ixm-compact -D
layout=build/pnr-compact``), with record rows of its own. Release 1.1's
outline builds and signs off from the same commands as before, and its name,
record and figures are unchanged. The specification, section 10.6, gives the
compact floorplan, and the integration notes, section 10, what differs at
the chip. The compact outline's figures against the targets are in the
record of run 30 and in the run table.

4.2 Verdict lines
-----------------

The verdict lines of release 1.2 come from one fresh clone of commit fc31d2e
with an empty build folder and an empty home (the lock is not applicable in a
lone clone):

- Release 1.1's outline, ``make signoff THREADS=8 RUN=32`` (run 32):
  ``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults``. The make ended with status 0, with the
  own checks and the model check passing, and the layout is byte for byte
  that of release 1.1 (runs 28 and 32). The record check passed against
  run 24's figures.
- The compact outline, ``make signoff THREADS=8 OUTLINE=compact RUN=33``,
  after a make of its build targets at 4 threads (run 33): ``SIGNOFF PASS
  catfish_ixm-compact: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults``. The make ended with status 0, with the own
  checks and the model check passing, and the record check passed against
  run 30's figures.
- The compact outline at the release bars, ``signoff run
  signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D
  layout=build/pnr-compact --release -j 10 --out build/check-compact/release``
  (run 34):
  ``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults``, at the release bars with nothing open,
  mutants 28 of 30 (93.3%) and 19 of 20 in control (95%).

4.3 Commits and rebuild
-----------------------

Later commits of the release change documents and the scripts that count the
channel tracks and the DRC windows (runs 28, 30 and 31) only. The list of
open sign-off items (``signoff/pending``) is empty. Release 1.2 is declared
at commit 8b5ca57. Its layouts are rebuilt and signed off from a checkout of
fc31d2e with ``make signoff THREADS=8`` and ``make signoff THREADS=8
OUTLINE=compact``.

4.4 Outlines
------------

The two outlines of release 1.2 are compared below.

=====================  ==========================================  ==========================================
Outline                Release 1.1 (default, ``OUTLINE=full``)     Release 1.2 (``OUTLINE=compact``)
=====================  ==========================================  ==========================================
Die                    479.736 x 118.260 µm (56,733.6 µm²)         323.784 x 118.260 µm (38,290.7 µm²)
Core                   477.576 x 116.100 µm (55,446.6 µm²)         321.624 x 116.100 µm (37,340.5 µm²)
Utilization            51.95% at the floorplan, 54.5% at the end   77.05% at the floorplan, 80.9% at the end
Channels and center    16 µm channels, 119.2 µm center             8 µm channels, 46 µm center
Sign-off name          ``catfish_ixm``                             ``catfish_ixm-compact``
Runs                   24, 26, 27, 32                              29, 30, 31, 33, 34
=====================  ==========================================  ==========================================

The compact outline is the smallest of six trial outlines (80% to 60% of
release 1.1's die) that routes globally with no gcell edge short of tracks
and meets placed timing within 5% of the period. At 65% the merge tree,
squeezed into a 34 µm center, missed placed timing by 98.4 ps (run 29). Its
first whole sign-off passed (run 30), so no violation was left to fix.

5. Release 1.3
==============

5.1 Changes
-----------

Release 1.3 is power recovery on the signed-off block, in both outlines,
with the same function, ports, port timing, outlines, pins and F = 10. Its
first RTL change since the freeze puts each macro clock pin behind a clock
gate enabled by that pin's own access (the specification, section 11.1), and
the ``clk`` trunk now has four taps in place of eight (the specification,
section 11). The design review, sections 5 and 6, lists the findings on both
changes. The workload's power falls from 106.0 mW to 66.3 mW on release
1.1's outline and from 106.9 mW to 66.8 mW on the compact one (estimates).
The figures of both outlines against the targets are those of runs 39 and
40.

5.2 Runs
--------

The runs that led to the release are listed below.

- Run 35 splits release 1.2's workload power by group. The 16 macro clock
  pins took 43.0 mW, because the macro models charge every clock edge, and a
  bank is accessed in 8 to 17% of the cycles (``make power-breakdown``).
- Run 36: with the gates, release 1.1's outline passed every sign-off check
  but the record of release 1.1's figures, at 67.2 mW.
- Run 37: four taps save a further 0.92 mW and 1.09 mW, in the gates copied
  into further columns and the trees ahead of them. The other recoveries
  tried or left are listed in its record.
- Run 38: an assertion bound into the macro models finds no access at a
  gated edge on the RTL and both netlists, and every bench run's port beats
  equal those of the RTL of release 1.2 (e0f2eb6), cycle by cycle. Both
  checks fail on copies with a wrong enable.
- Runs 39 and 40: each outline passed the whole sign-off with ``--record``,
  which wrote its figures to ``runs/signoff.csv``, with every own check and
  the model check passing.
- Run 46: every macro clock pin runs at every ``clk`` edge in reset and shift
  and stays still when idle, on the RTL and the netlists
  (``make check-macro-gate-test``).

5.3 Verdict lines
-----------------

The verdict lines of release 1.3 come from fresh clones with an empty build
folder and an empty home (the lock is not applicable in a lone clone):

- Release 1.1's outline, ``make signoff THREADS=8 RUN=41`` in a clone of
  c0b0b63 (run 41): ``SIGNOFF PASS catfish_ixm: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults``. The make ended with
  status 0, with the own checks and the model check passing, the record
  check passing against run 39 and the DEF byte for byte run 39's.
- The compact outline, ``make signoff THREADS=8 OUTLINE=compact RUN=42`` in a
  clone of 0a580b0 (run 42): ``SIGNOFF PASS catfish_ixm-compact: 28 passed;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults``. The make
  ended with status 0, with the own checks and the model check passing, the
  record check passing against run 40 and the DEF byte for byte run 40's.
- The compact outline at the release bars, ``signoff run
  signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D
  layout=build/pnr-compact --release -j 10 --out build/check-compact/release``
  in the clone of run 42 (run 43): ``SIGNOFF PASS catfish_ixm-compact: 28
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
  at the release bars with nothing open, mutants 28 of 30 (93.3%) and 19 of
  20 in control (95%).
- Release 1.1's outline at the release bars, ``signoff run
  signoff/catfish_ixm.toml --release -j 10 --out build/check/release`` in the
  clone of run 41 (run 44): ``SIGNOFF PASS catfish_ixm: 28
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``,
  at the release bars with nothing open, mutants 28 of 30 (93.3%) and 19 of
  20 in control (95%).

5.4 Commits and rebuild
-----------------------

Commits from c0b0b63 to 0a580b0 change documents only, and later commits of
the release add documents, the measurement of run 45 and the check of run
46, and leave the layouts as they are. The list of open sign-off items
(``signoff/pending``) is empty. Release 1.3 is declared at commit e3edd0f.
Both of its layouts are rebuilt and signed off from a checkout of 0a580b0,
or of any later commit of the release, with ``make signoff THREADS=8`` and
``make signoff THREADS=8 OUTLINE=compact``.

6. Release 1.4
==============

6.1 Changes
-----------

Release 1.4 is a base-layer release of both outlines with the same
function, ports, port timing, outlines, pins, F = 10 and macro clock gates as
release 1.3. It changes the RTL in one place, the merge leaf's head register
(commit 2d6b9ce), so that every end marker carries a zero payload and the
block runs known in four-state simulation from its first reset edge (run
47). It places eleven islands of 77 spare cells in each outline for
metal-only changes, hangs the spare flops on the clock tree beside them, and
widens the clock trunk to 0.160 µm (run 48). The specification, sections
5.9, 10.7 and 11, and the integration notes, section 12, describe them.

6.2 Runs
--------

- Run 47: the merge leaf's change. Every bench run passes in four states,
  and the same runs on release 1.3's RTL fail 3 of 12
  (``make bench-four-state-bad``). The capture run of the synthesized
  netlist is known, and the port beats equal release 1.3's RTL, cycle by
  cycle.
- Run 48: the spare islands, the wider trunk and the clock schedule
  derived anew from the tree (clk 281 / macro 231 ps on release 1.1's
  outline, 294 / 244 ps on the compact one).
- Runs 49 and 50: each outline passed a whole sign-off with ``--record`` in
  the project's build folder, which wrote its figures to
  ``runs/signoff.csv``, with every own check and the model check passing.
- Runs 51 and 52: fresh clones rebuilt both layouts byte for byte and
  signed them off with ``make signoff THREADS=8``.
- Runs 53 and 54: both layouts passed at the release bars with nothing
  open.
- Run 55: the layouts of releases 1.1, 1.2 and 1.3 were rebuilt from their
  commits byte for byte.

6.3 Verdict lines
-----------------

The verdict lines of release 1.4 come from two fresh clones of commit
106327e with an empty build folder and an empty home (the lock is not
applicable in a lone clone; the working checkout passes it):

- Release 1.1's outline, ``make signoff THREADS=8 RUN=51`` (run 51):
  ``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults``. The make ended with status 0, with the
  own checks and the model check passing, the record check passing against
  run 49 and the DEF byte for byte run 49's.
- The compact outline, ``make signoff THREADS=8 OUTLINE=compact RUN=52``,
  after a make of its build targets at 4 threads in the same clone (run
  52): ``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults``. The make ended with
  status 0, with the own checks and the model check passing, the record check passing against run 50 and the
  DEF byte for byte run 50's.
- Release 1.1's outline at the release bars, ``signoff run
  signoff/catfish_ixm.toml --release -j 12 --out build/check/release`` in
  the clone of run 51 (run 53): ``SIGNOFF PASS catfish_ixm: 28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults``, at the
  release bars with nothing open, mutants 28 of 30 (93.3%) and 19 of 20 in
  control (95%).
- The compact outline at the release bars, ``signoff run
  signoff/catfish_ixm.toml -D name=catfish_ixm-compact -D
  layout=build/pnr-compact --release -j 12 --out
  build/check-compact/release`` in the clone of run 52 (run 54):
  ``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, at the
  release bars with nothing open, mutants 28 of 30 (93.3%) and 19 of 20 in
  control (95%).

6.4 Commits and rebuild
-----------------------

Commits after 106327e record the runs and bring the documents to them, and
leave the layouts as they are. The list of open sign-off items
(``signoff/pending``) is empty. Release 1.4 is declared at commit 5ae4f98,
which records runs 53 and 54. Both of its layouts are rebuilt and signed off from a checkout of 106327e,
or of any later commit of the release, with ``make signoff THREADS=8`` and
``make signoff THREADS=8 OUTLINE=compact``.

7. Rebuilding a release
=======================

Each release is rebuilt from the commit in the column "Rebuilt from" of
section 1, in a fresh clone with an empty build folder:

.. code-block:: sh

   git clone <repository> catfish && cd catfish
   git checkout <commit>
   make signoff THREADS=8                   # release 1.1's outline
   make signoff THREADS=8 OUTLINE=compact   # the compact outline, from release 1.2 on

``make final THREADS=8`` builds the layout alone. Release 1.0 (3a19001) and
release 1.1 (aa25a03) have one outline, and their Makefiles have no
``OUTLINE``. Each clone needs the tools of its own tools document, and a
clone's sign-off runs its own configuration and record, without the lock,
which is not applicable outside the working checkout. The layouts repeat
exactly at a fixed thread count, and those of releases 1.1 to 1.4 came out
the same at 4 and at 8 threads.

In run 55 the layouts of releases 1.1, 1.2 and 1.3 were rebuilt so on this
machine, at 4 threads, and each routed DEF came out byte for byte that of
its release's sign-off: release 1.1's outline from aa25a03 and from fc31d2e
(runs 28 and 32), the compact outline from fc31d2e (runs 30 and 33), and
both outlines from 0a580b0 (runs 39 to 42). Their sign-offs were not run
again. Release 1.0's layout was not rebuilt.
