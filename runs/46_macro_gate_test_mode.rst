=================================================
Run 46: the macro clock gates in reset and shift
=================================================

The bench of ``design.json`` keeps ``scan_en`` and ``test_mode`` low, so the
macro clock gates' test enable and their opening in reset had been seen only
through the scan shift check and timing (run 38). ``make
check-macro-gate-test`` runs a testbench of its own
(``scripts/macro_gate_test.sv``) on an idle block, with a counter bound into
every macro model's clock pin, and ``-netlist`` runs it on a netlist. It
opens each window at a falling ``clk`` edge and counts the ``clk`` edges and
each pin's edges, and the run fails unless it finds the 12 ``clk`` pins and
the 2 ``wclk`` and 2 ``rclk`` pins, every pin stays known, and each case
gives what the specification, sections 9.1, 9.2 and 11.1, asks.

=================  =============  ===========  =======  ===========  =====================
Case               ``test_mode``  ``scan_en``  Reset    Cycles       Pin edges wanted
=================  =============  ===========  =======  ===========  =====================
``func_idle``      0              0            no       1,000        none
``func_reset``     0              0            held     200          one at every edge
``capture_reset``  1              0            held     200          one at every edge
``capture_idle``   1              0            no       1,000        none
``shift``          1              1            no       300 (10 ns)  one at every edge
=================  =============  ===========  =======  ===========  =====================

Every case passed on the RTL, on the synthesized netlist, and on the routed
netlists of both outlines of release 1.3 (runs 39 and 40), with the same
counts at each of the 16 pins::

   check-macro-gate-test: func_idle, gates closed: 16 pins, 1000 clk edges, 0 to 0 pin edges, passed
   check-macro-gate-test: func_reset, gates open: 16 pins, 200 clk edges, 200 to 200 pin edges, passed
   check-macro-gate-test: capture_reset, gates open: 16 pins, 200 clk edges, 200 to 200 pin edges, passed
   check-macro-gate-test: capture_idle, gates closed: 16 pins, 1000 clk edges, 0 to 0 pin edges, passed
   check-macro-gate-test: shift, gates open: 16 pins, 300 clk edges, 300 to 300 pin edges, passed

``make check-macro-gate-test-bad`` runs three copies of the run-buffer
wrapper, each with one line changed, and a copy of the testbench. Each fails
through its own line:

=======================  =====================================  ===================================
Copy                     Change                                 Cases failed
=======================  =====================================  ===================================
``ram_no_test_enable``   the gate's test enable tied low        ``shift``, at the 12 banks
``ram_no_force_open``    the gate's reset force-open tied low   ``func_reset``, ``capture_reset``
``ram_always_open``      the gate's enable tied high            ``func_idle``, ``capture_idle``
``checker``              13 run-buffer macros expected          every case, at the pin count
=======================  =====================================  ===================================

The checks run in under 10 s each. ``make own-checks`` now runs the RTL and
the synthesized netlist forms, and CI the RTL form. The windows wait 400
cycles after each reset, because the filter macros' 128-cycle clear after a
reset is an access and clocks the write pins. The gates' timing is left to
sign-off and ``make gate-report``.
