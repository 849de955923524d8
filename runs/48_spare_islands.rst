=====================================================
Run 48: spare islands and the clock trunk
=====================================================

Release 1.4 places eleven islands of spare cells for metal-only changes
(specification, section 10.7), and widens the clock trunk, whose two levels
drove 83 and 69 ps of slew on release 1.1's outline against the schedule's
55 ps target (run 37). Both outlines were built from the RTL of run 47 with
``make final`` at 8 threads (7 for the compact outline) on the flow of commit
1fe7bad, and measured with ``make spare-report``, ``make check-floorplan``,
``make check-cells`` and ``make check-clock``. A rebuild of each outline at 4
threads in a folder of its own gave the same routed DEF byte for byte.

1. Islands
==========

The placement stage packs every island at the free spot nearest its target,
outside macro halos, blockages and the port strips. The report of release
1.1's routed layout lists them below (µm). On the compact outline the west
column is taken by the port strip and the filter macros' west side by the
east macro group, so ``row_input`` lands at (8.6, 29.2) below the first
bank and ``filter`` at (307.3, 45.6) below the filter stack; the other
islands stand at their targets.

.. code-block:: text

   island      cells  ties  area um2   box um                                  center um
   row_input      77     6     9.914   ( 13.770,  58.320) ( 20.790,  59.940)   ( 17.280,  59.130)
   column0        77     6     9.914   ( 54.756,  25.380) ( 61.776,  27.000)   ( 58.266,  26.190)
   column1        77     6     9.914   (104.220,  25.380) (111.240,  27.000)   (107.730,  26.190)
   column2        77     6     9.914   (153.630,  25.380) (160.650,  27.000)   (157.140,  26.190)
   merge          77     6     9.914   (237.978,  74.520) (244.998,  76.140)   (241.488,  75.330)
   registers      77     6     9.914   (237.978,   8.370) (244.998,   9.990)   (241.488,   9.180)
   column3        77     6     9.914   (325.782,  25.380) (332.802,  27.000)   (329.292,  26.190)
   column4        77     6     9.914   (368.172,  25.380) (375.192,  27.000)   (371.682,  26.190)
   column5        77     6     9.914   (417.636,  25.380) (424.656,  27.000)   (421.146,  26.190)
   filter         77     6     9.914   (452.736,  82.890) (459.756,  84.510)   (456.246,  83.700)
   ports          77     6     9.914   (460.512,  24.840) (467.532,  26.460)   (464.022,  25.650)
   total         847    66   109.058

The totals of both routed layouts are given in the table below. The
farthest logic cells stand at the north ends of the macro channels, above
the column islands.

===============================  ==========================  ==========================
Figure                           Release 1.1's outline       Compact outline
===============================  ==========================  ==========================
Spare cells, ties                847, 66                     847, 66
Spare area                       109.058 µm²                 109.058 µm²
Logic cells                      72,388, 12,386.6 µm²        72,793, 12,478.7 µm²
Spare share of cell area         0.87%                       0.87%
Farthest logic cell              90.1 µm from ``column1``    90.0 µm from ``column1``
Overflow at global route         3 edges                     201 edges
Routing violations               0                           0
Utilization, end                 54%                         81%
===============================  ==========================  ==========================

The floorplan check passes its six new spare checks on both outlines, for
example on release 1.1's outline::

   PASS  spare_count            847 cells, 11 islands of 77 wanted, 66 ties
   PASS  spare_inputs           1804 inputs on their island's ties, 88 flop clocks from clk
   PASS  spare_spread           11 of 11 islands, farthest logic cell 90.111 um from column1 (rebuffer1416), bound 100.0 um

``make check-floorplan-bad`` fails it on a copy without the ``merge``
island (``spare_count``, ``spare_mix``, ``spare_spread``) and on a copy with
one spare unfixed, one input on another island's tie and one output used
(``spare_inputs``, ``spare_outputs``, ``spare_status``).

The compact outline's overflow at global route rose from 12 edges in
release 1.3 (run 40) to 201, every edge with tracks left, and detailed
routing ends with no violation. The islands add 109 µm² to its rows and the
wider trunk takes more tracks on M6 and M7 along the south band, and this
run does not separate the two.

2. Clock trunk and spare flops
==============================

A first build hung the spare flops on the clock net like every other
register. The local trees then reached out to the islands, and the clk flops'
mean latency rose to 303.9 ps on release 1.1's outline. The clock stage now
takes the spare flops off the net before the trunk and trees are built and
then connects each to the leaf net of its nearest flop that runs on clk with
no clock gate on the way. A version that took any register's leaf put 7
spare flops on hclk and others on clock-gate inputs, 68 ps early (design
review, section 7, S1).

The trunk wire went from the least width (0.032 µm) to the next of the
width table (0.160 µm). The stage's own report of the worst slew that each
trunk stage drives, and ``make check-clock`` on the routed layouts, gave the
figures below (ps).

=====================  ===============  ===============  ===============  ===============
Figure                 Full, runs 37    Full, this run   Compact, runs    Compact, this
                       and 39                            37 and 40        run
=====================  ===============  ===============  ===============  ===============
Trunk slew by level    64 / 83 / 69     44 / 53 / 59     46 / 53 / 54     38 / 45 / 52
clk flops, mean        264.6            280.9            280.0            294.1
Insertion              285.8            303.6            316.9            328.4
Skew clk / hclk        39.0 / 5.7       39.4 / 5.1       57.0 / 5.4       54.6 / 7.5
Spare flops            n/a              275.6 to 303.4   n/a              290.6 to 323.3
=====================  ===============  ===============  ===============  ===============

The trunk slews are those of the stage's report at the clock tree (runs 37
and 48). The wider wire brings the root and first level under the 55 ps
target on both outlines. On release 1.1's outline the second level still drives 59 ps
on its longest edge, 4 ps over, with the largest inverter of the list. The
wire's own capacitance now bounds that edge, and a repeater pair on an edge
of about 120 µm came out later than the bare wire in run 37, so the figure
stands. The wider wire costs 16 ps of mean latency on release 1.1's outline
and 14 ps on the compact one once extracted, as run 37 found for the same
width, and both stay under the 350 ps cap and within the 80 ps window. The
schedule was re-derived from these trees: clk 281 and macro 231 ps on
release 1.1's outline, clk 294 and macro 244 ps on the compact one.

3. Not covered
==============

The spare flops are outside the scan chains. The tie nets carry no
electrical limit, so their loads of 6 to 43 pins are not judged. The ECO
that would use the islands is not tried here.
