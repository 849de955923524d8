==========================================
Run 08: power grid over the filter macros
==========================================

The sign-off drop check on the layout of run 04 gave 1.92% on ``VDD`` and
1.41% on ``VSS``, both at the southern filter macro on the east edge::

    PASS  ir           2 of 2 items passed, 777 s
            drop/VDD: 1.9247 % (at most 2), 13.5 mV at
            u_filter_build.g_macro[1].u_filter.u_macro (474.456, 66.6)
            drop/VSS: 1.4051 % (at most 2), 9.84 mV at
            u_filter_build.g_macro[1].u_filter.u_macro (474.456, 66.984)

The drop map held one hot spot. The northern filter macro read 8.3 mV on
``VDD`` and 6.0 mV on ``VSS``, the run-buffer macros 5.0 mV at most, and no
standard cell more than 3.3 mV. The solver's currents showed the largest
current of the net, 10.0 mA, in the M8 strap at y = 70.5 µm just east of the
``VDD`` strap on M9 at x = 470.1 µm, which is the whole current of the
southern filter macro.

Cause. Each filter macro draws 7.0 mW (5.5 mW of Liberty power at the
workload and the 1.5 mW estimate), 10 mA on either rail from 281 µm², as much
as a run-buffer macro draws from five times the area. The M9 straps of both
rails run along the macros' west and east edges, but the core's M8 straps at
a pitch of 21.6 µm cross the southern macro only once on each rail (y = 70.5
and 67.9 µm) and the northern one twice. The southern macro's current
therefore ran along one M8 strap and then up to 20 µm along three M7 straps
before it spread over the macro. Splitting the drop in the analysis, by
taking out the resistance of each part from the top down, gave 5.7 mV in M8,
M9 and their vias, 7.1 mV in M5 to M7 and their vias and 0.6 mV in the
macro's own M4 stripes on ``VDD``. The M9 pitch and the macros' M5 and M6
straps were left as they were.

Fix. The filter macros' own grid now carries M8 straps of 1.6 µm every
5.4 µm, six pairs on each macro, joined to its M7 straps below and to the
core's M9 straps above. The core's M8 straps now stop at the filter macros'
halo. The floorplan stops if a filter macro has no M8-to-M9 via on either
rail, since whether an M9 strap of each rail crosses a macro follows from the
M9 offset and the macro's place (commit 578ad42). A copy of the grid script
without the M8-to-M9 connection stopped as it should::

    filter macro u_filter_build.g_macro\[0\].u_filter.u_macro has no M8-to-M9 via on VDD

The layout was rerun from the floorplan (``make THREADS=4 final``) and judged
with ``signoff run signoff/catfish_ixm.toml --only
ir,grid,routing,slack,electrical,drc --out build/so_pdn_A -j 4``, which
passed every item::

    PASS  ir           2 of 2 items passed, 1266 s
            drop/VDD: 0.782 % (at most 2), 5.47 mV at
            clkbuf_4_6__f_clock_trunk_3_6_net (418.122, 66.15)
            drop/VSS: 0.61743 % (at most 2), 4.32 mV at
            clkbuf_leaf_19_clock_trunk_3_6_net (418.122, 65.88)
    PASS  grid         7 of 7 items passed, 880 s
    PASS  routing      6 of 6 items passed, 1271 s
    PASS  slack        63 of 63 items passed, 984 s
    PASS  electrical   19 of 19 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1926 s

Of the project's own checks, the floorplan check passed 11 of 11 and the
cell check gave 6.17% SLVT cells and hold buffers at 1.75% of cell area, both
within their limits. The clock schedule check failed, as listed at the end.

The figures before and after are given below. Run 04's layout was judged
again for the drop figures of the filter macros and gave exactly the figures
of run 04.

=======================================  ===========================  ===========================
Figure                                   Run 04, commit c78d08b       Run 08, commit 578ad42
=======================================  ===========================  ===========================
``VDD`` drop, worst                      1.92% (13.5 mV), filter      0.78% (5.47 mV), clock
                                         macro 1                      buffers at (418.1, 66.2)
``VSS`` drop, worst                      1.41% (9.84 mV), filter      0.62% (4.32 mV), same
                                         macro 1                      clock buffers
``VDD`` drop, filter macros 1 and 0      13.5 and 8.3 mV              4.6 and 4.8 mV
``VSS`` drop, filter macros 1 and 0      9.8 and 6.0 mV               4.1 and 4.2 mV
``VDD`` drop, worst run-buffer macro     5.0 mV                       5.0 mV
Largest current in one grid segment      10.0 mA (M8)                 1.9 mA
Setup slack, SS                          +57.2 ps                     +49.9 ps
Hold slack, FF                           +14.3 ps                     +14.2 ps
Global-route overflow after repair       7 edges                      2 edges
Router markers after the ECO             0                            0
Clock insertion (own check)              348.4 ps                     362.1 ps, fails 350 ps
=======================================  ===========================  ===========================

The new worst point on both rails is a pair of clock buffers
(``BUFx12f`` and ``BUFx6f``) at the west edge of the channel between banks 2
and 3 of region C. The core's M5 strap there falls inside the macro halo, so
the nearest M5 straps stand about 4.5 µm east and none west, and 5.1 mV of
the 5.47 mV lies in the M1 and M2 rails. It stays far inside the limit, but a
larger clock buffer at a channel edge would read more.

The shares of the budget in the specification, section 10.5, come from the
same split, run on this layout with the solver that sign-off uses, its layer
resistances, its M9 sources and its instance power. That split is the
project's own analysis and not a sign-off figure.

Open and unchecked items:

- The clock insertion fails. The floorplan, placement and clock tree stages
  rerun whenever the grid changes, and the placement moved by a median of
  7 µm against run 04. The flow is deterministic (the same inputs placed
  every cell in the same spot twice), but any change to the grid's shapes
  moves the placement. The clock tree, which had 1.6 ps in hand in run 04,
  now reaches 362.1 ps at
  ``u_run_buffer.g_region[1].g_bank[0].bank_address[2]`` in the west macro
  group, far from the filter macros (mean 337.5 ps over the clk flops,
  window 43.5 ps, within 80). A trial with five pairs of M8 straps on each
  filter macro in place of six moved the placement by a median of 6.5 µm and
  reached 360.7 ps, at a merge-tree leaf, with 36 overflowing edges and
  +13.4 ps of setup slack in the flow, so six pairs were kept. The tree needs
  margin of its own against placement noise.
- Only the checks listed above ran on this layout. The whole sign-off, the
  power check as an item, LVS, the clock checks of sign-off and the scan and
  reset checks did not.
- The DRC deck ran on 116 of the die's 576 windows, as sign-off draws them,
  and the macros have no layout.
- The drop rests on the macro power estimates of the specification, section
  10.4, and on typical-only Liberty power for the macros.
