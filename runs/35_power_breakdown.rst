================================================
Run 35: Power breakdown of release 1.2's layouts
================================================

Sign-off's power check gives one figure for the workload run on the final
netlist, with its parasitics, at TT. This run splits that figure by group,
clock gate and macro, from the sign-off results of runs 32 (release 1.1's
outline) and 33 (compact outline), with::

   make power-breakdown POWER_SIGNOFF=<run's sign-off folder> POWER_DEF=<run's routed DEF>

The script reads sign-off's power table by instance, the activity that power
was computed with, the routed DEF for the clock nets and connections, the
macro power of the limits and the kit's Liberty for the clock pin energy. It
fails unless its groups add up to sign-off's ``power_mw`` within 0.005 mW.
``make power-breakdown-bad`` cuts every register's internal power by a tenth
and fails as it should::

   power_breakdown: FAIL: groups do not add up: 60.482 mW of instances and
   45.000 mW of macro allowance make 105.482 mW, sign-off gives 105.968 mW

Power by group
==============

The groups of both layouts are listed below, in mW and as a share of
``power_mw``.

================================  ================  ================
Group                             Release 1.1       Compact
================================  ================  ================
Macro clock pins                  43.040 (40.6%)    43.040 (40.2%)
Other macro pins                  0.141 (0.1%)      0.122 (0.1%)
Macro leakage                     1.805 (1.7%)      1.805 (1.7%)
Macro power of the limits         45.000 (42.5%)    45.000 (42.1%)
Clock network                     6.173 (5.8%)      7.487 (7.0%)
Registers                         5.303 (5.0%)      5.307 (5.0%)
Logic                             4.355 (4.1%)      4.038 (3.8%)
Leakage RVT / LVT / SLVT          0.009 / 0.008 /   0.009 / 0.009 /
                                  0.135             0.127
Sum, and sign-off's power_mw      105.969, 105.968  106.943, 106.943
================================  ================  ================

Every macro clock pin toggles on both edges of every cycle, at 1.345 pJ an
edge, which is 2.69 mW for each of the 16 pins. The macro power of the limits
(3.5 mW for each run-buffer macro and 1.5 mW for each filter macro, given for
the IR analysis) is added by sign-off to every macro instance on top of the
macros' own Liberty power, so the macros are counted twice in ``power_mw``.
No layout change recovers that 45.0 mW.

The clock network of release 1.1's outline splits into 4.037 mW in the trunk
and the trees ahead of the gates (483 cells), 1.268 mW behind the gates
(1,356 cells), 0.578 mW in the 263 gate cells and 0.290 mW in the macro hook
chains. The compact outline's gates are copied into more columns (459 gate
cells), and its clock network costs 1.31 mW more.

Clock gates and registers
=========================

Of the 19,762 registers, 18,384 (93.0%) are behind a clock gate, 93.3% on
``clk`` and 76.3% on ``hclk``. Their clock pins take 3.59 mW, 57% of it
behind gates. With every gate open they would take 22.4 mW, and gating the
ungated registers in exactly the cycles in which they change would save at
most 1.51 mW. The largest groups of gates are listed below for release 1.1's
outline, and the compact outline differs by less than 0.03 mW in each.

===========================================  =====  ============  =========  =========
Gates                                        Count  Enable (%)    Registers  Saved (mW)
===========================================  =====  ============  =========  =========
Leaf slot gates                              40     2.1 to 2.3    5,120      5.68
Sort network stage gates                     3      9.1           1,554      1.63
Run-buffer bank data gates                   12     4.5 to 9.0    1,536      1.63
Leaf head gates                              10     7.5 to 8.1    1,320      1.38
Merge node head and tail gates               18     13.6 to 69.0  2,386      1.95
Pass-through stage gates                     6      0.5 to 15.1   1,536      1.58
===========================================  =====  ============  =========  =========

Macro access
============

The macros are accessed in the share of cycles below, from the duty of each
pin's access enable.

=========================  ============  ==========
Macros                     Enable        Access (%)
=========================  ============  ==========
Run-buffer region 0 banks  ``ce_in``     9.0
Run-buffer region 1 banks  ``ce_in``     8.1
Run-buffer region 2 banks  ``ce_in``     17.1
Filter macros, write       ``wen_in``    23.7, 20.9
Filter macros, read        ``ren_in``    3.4, 2.6
=========================  ============  ==========

Clocked only in those cycles, the 16 macro clock pins would take 5.04 mW
instead of 43.04 mW.

Largest shares
==============

1. The macro power of the limits, 45.0 mW (42.5%). It is a fixed estimate,
   and nothing in the design recovers it.
2. The macro clock pins, 43.0 mW (40.6%). Gating each by its own access
   saves 38.0 mW (35.9% of the total), less the gates' own power.
3. The clock network, 6.2 mW (5.8%), 7.5 mW on the compact outline. Of it,
   4.0 mW (5.3 mW) runs on every edge ahead of the gates, and 0.29 mW is in
   the macro hook chains.

The registers (5.3 mW) come next, and the standard cells' leakage is 0.15 mW
in all, so a change of threshold voltage can recover little.

Not counted: sign-off leaves out the energy of the macros' bus input pins,
which the Liberty puts at 0.38 mW at these toggle rates, and the script takes
the registers' clock pin energy at a fixed 20 ps slew.
