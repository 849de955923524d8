=====================================================
Run 47: the merge tree in four states
=====================================================

Run 15 traced an unknown from the leaves' slot data registers, through two
end markers compared on their unwritten payload, to an unknown end bit at
the root, and the bench has since run ``ixm_merge_node`` in two states.
Run 22's capture run of the synthesized netlist (``review-capture``) failed
in four states with ``idx_valid`` unknown from 135 ns. Commit 2d6b9ce
changes the leaf so that every end marker it offers carries a zero payload
(specification, section 5.9), and commit 279ddaa takes the two-state option
off the simulator's command line. Every figure below was made on the RTL of
commit 2d6b9ce at 4 threads, F = 10.

1. Cause and fix
================

The leaf's head register takes its word from the target slot, or from the
read return when the target is written in that cycle. An empty slot reads as
the end marker, and its data register still held whatever it last loaded,
which after reset is the read return of macro ports never read. Two end
markers compare equal on the end bit and the tag, so the node's compare
rested on that payload. The capture run holds ``rst_n`` low for a single
``clk`` cycle, and there the head register took an unknown value even at
the reset edge, because the read return's select (``write_enable`` of the
target slot) was itself unknown before the first edge.

The slot leg of the head register's input is now masked when the target
slot is empty or at a restart (``rst`` or ``start``), and a restart never
takes the read return. No register is added or given a reset. The mask
reads only registers and sits on the slot leg, and the restart term sits on
the select, so the read return's data path into the head register and the
node's compare are unchanged.

Synthesis of both RTL trees with the same script gave the figures below
(synthesis' own area, macros included).

==================  =======================  ===================
Figure              Release 1.3 (5c19f2d)    This run
==================  =======================  ===================
Cells               60,764                   60,934
Flops               19,761                   19,761
Area (µm²)          26,797.2                 26,783.1
==================  =======================  ===================

The 170 cells are the mask, folded into the existing select, and the area
moved within synthesis' own spread between runs.

2. Results
==========

The runs of the table below each passed on this tree (``make bench``,
``make bench-sizes`` and the named own checks).

======================================  ===================================================
Check                                   Result
======================================  ===================================================
``make bench``, 12 runs, F = 10         12 passed in four states, no module in two states
``make bench-sizes``, F = 8 and 16      8 passed
``make bench-four-state-bad``           release 1.3's RTL fails 3 of 12 runs in four states
``make review-capture``                 pass, 0 unknown cycles on any port
``make check-port-beats``               12 of 12 runs equal release 1.3's, 93,362 records
``make check-macro-gate``, ``-test``    pass on the RTL
``-netlist``, ``-test-netlist``         pass on the synthesized netlist
``make check-reset``                    pass (the four-state reset check)
``make check-node``                     proved, 3 of 3 covers reached
``make review-ports``, ``-descriptor``  pass
======================================  ===================================================

On release 1.3's RTL the three runs that run 15 traced fail again in four
states, with the refill assertion or a hang, and the other nine pass:

.. code-block:: text

   run 7  +test=short_runs: ERROR: rtl/ixm_merge_leaf.sv:421: leaf 4 head not refilled within five cycles
   run 8  +test=close:      ERROR clk cycle 22629: hang: no transfer on row_*, pri_*, idx_* or the register bus
   run 11 +test=config:     ERROR: rtl/ixm_merge_leaf.sv:421: leaf 1 head not refilled within five cycles

The capture run of the synthesized netlist before and after the change:

.. code-block:: text

   before: capture: row_ready, pri_valid and idx_valid unknown in 6253, 6245 and 8155 cycles
           port_reset: FAIL: 20654 errors
   after:  capture: 9971 cycles compared, registers high in 4979, 3445 and 3929 of them, 2799 rows, 2792 pri beats, 3323 idx beats
           capture: row_ready, pri_valid and idx_valid unknown in 0, 0 and 0 cycles
           port_reset: PASS

The port beats are compared with release 1.3's RTL run as its bench ran it,
with the merge nodes in two states, since in four states it hangs. The
run-15 and run-22 misses close on these runs. The routed netlists' capture
runs are in the sign-off records of this release.

3. Not covered
==============

The unknowns that a scan load leaves in the slot data registers are not
simulated, because the capture run starts from an unknown state with a reset
and not from a random scan load. The payload of a slot that waits for its
word is still stale, but such a head is not valid and no compare reads it.
