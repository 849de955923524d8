================================================
Run 03: second sign-off, hold and static drop
================================================

Run 02's two faults were mended at commits f8ebcaf (scan ports timed against
clk alone) and 414784a (clock-tree nets named apart from their cells), and
the layout was rebuilt and judged whole again (``-D layout=build/snap2``).
Every netlist check now ran and passed: equiv, rtl, structure, gatesim (24
runs), crossings, power and parasitics. Setup met in every mode at every
corner (+43.7 ps worst). Four items failed::

    FAIL  slack        57 of 63 items passed, 393 s
            fail hold/func/FF: -0.012695 ns (at least 0), row_data[181] to
            u_row_input.spare_data[181]$_DFF_P_/D; 12 of 41509 endpoints miss
    FAIL  ir           0 of 2 items passed, 1037 s
            fail drop/VDD: 5.1981 % (at most 2), 36.4 mV at
            u_filter_build.g_macro[0].u_filter.u_macro (474.456, 100.2)
            fail drop/VSS: 2.0306 % (at most 2), 14.2 mV at
            u_filter_build.g_macro[1].u_filter.u_macro (474.456, 66.984)
    FAIL  electrical   18 of 19 items passed, 376 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: scan_in[5]
    FAIL  crossings    11 of 12 items passed, 198 s
            fail pending/*: nothing fails under the pending row
            catfish_ixm:crossings: remove the row

Hold. The flow repaired hold on placement estimates only, and a few
``row_data`` port paths came out 6 to 13 ps short once extracted. A hold stage
on the routed, extracted design (``flow/eco.tcl``, commit 0de9470) now
repairs them with a 5 ps margin before the design is finished.

Static drop. The drop sat at the two filter macros on the east edge and
nowhere else (under 1% across the rest of the core). The solver's currents
showed 10 mA running east along the M8 strap at y = 70.9 µm from the last VDD
strap on M9, 19 µm west of the macros. A grid of their own with M7 straps
over the filter macros gave only 5.2% to 5.0%, which ruled out the macro
connection. The M9 straps now stand every 10.8 µm, so a VDD strap lies 2.7 µm
from the macros. Halving the M8 pitch as well brought the drop to 0.92%, but
the denser M7-to-M8 vias slowed the clock trunk by about 40 ps (column means
at the tree stage 362 to 380 ps, against 325 to 336), so M8 keeps its 21.6 µm
pitch.

Scan input buffer. The chain reorder after the clock tree stitched the first
flop of chain 5 straight to the port net, and the port buffer, left with no
load, was swept away with the old repeaters. The reorder now stitches behind
the port buffer (commit 7c9080b).

The crossings row of the open items was removed, since the registered reset
crossings of commit 5dbae55 pass.
