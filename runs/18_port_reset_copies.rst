=====================================================
Run 18: valid and ready outputs beside their pins
=====================================================

In release 1.0 ``row_ready``, ``pri_valid`` and ``idx_valid`` were gated
with the synchronized reset after their last register, so their worst path
started at ``u_reset_sync`` at mid-south and crossed the block (runs 09 and
11). Each output is now the AND of a register and a reset copy of its own,
both moved to the pin (the specification, section 9.2). The RTL is that of
commit e0f2eb6 and the layout that of commit 2aeb90f, built with
``make THREADS=8 final``. Release 1.0 (commit 07febc2) was rebuilt at the
same thread count for the before figures, which equal those of run 11.

1. Changes
==========

- Three copies of ``ixm_reset_sync`` with five stages, one for each output,
  cleared by ``rst_n`` at once and released two edges after the logic in
  simulation.
- ``late_reset`` in ``u_reset_sync`` passes the reset to the logic one edge
  after the copies close the ports. A first form (commit c08c813) reset the
  logic on the same edge, so that a row could be seen taken by the merge
  unit at the edge that cleared the row input (the design review,
  section 4, finding P4).
- ``row_ready`` has a register of its own, and the last output stages give a
  beat only while their port shows it.
- After timing-driven placement the register, the copy and the gate of each
  output are moved to the pin and legalized there (``flow/place.tcl``).
- The routed ECO stage repairs slew on the extracted wires with a 10% margin.
  Sign-off's electrical check on the first layout of this form failed on two
  pins of one 135 µm net in the centre, at 0.338 ns against 0.32 ns, and the
  stage cleared it with one buffer and one resized cell.

2. Results
==========

The figures below come from ``make port-report`` (the functional mode, the
routed layout with the flow's parasitics, one corner a session). Distance is
the Manhattan distance from the pin to each register behind the output, and
the worst startpoint is that of the worst setup path.

==========  ==================  ===================  ====================  ==================  ==================
Output      Setup SS (ps)       Hold FF (ps)         Worst startpoint      Start (µm)          Max (µm)          
==========  ==================  ===================  ====================  ==================  ==================
row_ready   82.8 / 382.9        78.3 / 29.6          u_reset_sync /        310.9 / 2.1         310.9 / 2.1
                                                     u_reset_sync_row
pri_valid   88.6 / 211.3        58.6 / 47.6          u_reset_sync /        313.7 / 13.5        313.7 / 13.7
                                                     u_reset_sync_pri
idx_valid   90.9 / 136.8        52.5 / 51.8          u_reset_sync /        351.0 / 13.6        351.0 / 13.6
                                                     u_reset_sync_idx
==========  ==================  ===================  ====================  ==================  ==================

Each entry gives release 1.0 and then this layout. The setup slack of
``idx_valid`` rises less than the others because its worst path now runs
through the copy's bypass gate, which legalization placed 13.6 µm from the
pin.

The order of the port closure and the logic's reset at the fall of ``rst_n``
is measured by ``make reset-order``, which times the clear pins that the
sign-off timing leaves out. A port is seen closed by the edge that resets
the logic when its delay from ``rst_n`` plus its budget is within one period
plus the shortest delay from ``rst_n`` to ``late_reset``:

.. code-block:: text

   Port closure at the fall of rst_n, slow corner, func.sdc
   port          pin_ps budget_ps   late_ps    period margin_ps
   row_ready      550.8     400.0     241.5    1000.0     290.7
   pri_valid      507.6     500.0     241.5    1000.0     233.9
   idx_valid      579.5     500.0     241.5    1000.0     162.0

At the fast corner the least margin is 323.8 ps (``idx_valid``). With a row
budget of 900 ps (``make reset-order-bad``) the check fails at -209.3 ps on
``row_ready``, as it must.

The clock schedule (``make check-clock``) on this layout gives the ``hclk``
flops 90.3 to 97.9 ps, mean 94.9 ps, against 110.6 to 114.3 ps in run 11.
The ``hclk`` target is now taken from the tree as built (the specification,
section 11), and its window is 7.6 ps.

3. Unchecked
============

- The sign-off timing bound of one period on every ``rst_n`` path does not
  reach the closure through the clear pins. Timed with them, the delays to
  ``pri_valid`` and ``idx_valid`` exceed that bound less their budgets by 7.6
  and 79.5 ps at SS. The order above holds with margin, but the constraint's
  reading in the specification, section 9.2, is only met through the
  measured order.
- The tests that the design review lists as not written (forced early
  release, the assertion on late copies, resets in each cycle of a row and of
  an output beat, the capture-mode simulation) are open.
