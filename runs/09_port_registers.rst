=================================================
Run 09: port registers beside their pins
=================================================

In the layout of run 04 the west logic region, the 32.5 µm between the west
core edge and the west macro group, held almost no cells. Timing-driven
placement had pulled the row skid buffer of ``ixm_row_input`` toward the
centre, so its registers stood 125 µm from their pins on average and up to
288 µm, and all 256 row bits crossed under the west macro group before their
first register. The last stage of the pass-through stood 254 µm on average
from the ``pri_*`` pins on the east edge. The ports met their budgets, but
their slack then followed the placement of the inside, and so did the timing
model of the ports.

1. Choice from the data flow
============================

Rows enter on the west edge over its whole height and leave as ``pri_data``
on the east edge, entries leave on ``idx_*`` and the watermark enters on the
east edge. Moving the macro groups west to give the unused width to the centre
would put the backs of the west macros against 85 µm of the 116 µm of row
pins, so row data would still pass the macro group, or squeeze into the south
band, before any register, and the east ports would gain nothing. The macro
groups and the logic regions therefore stay as they are, and the port
registers are placed at their edges.

Before the first placement, ``flow/place.tcl`` takes the ports of each edge
from the pin settings of the floorplan and asks the timer for the registers
that the inputs reach first and those that drive the outputs last. A register
whose output reaches more than a tenth of all registers (the synchronized
reset) is left out, and a clock gate is added when every register that it
clocks is among them. These cells, and the port buffers once inserted, go
into a region along their edge, set back behind the filter macros and their
pin keep-out. The legalizer treats a region as a fence, so each strip is only
as wide as its cells need at 40% density: 4.48 µm on the west edge for 520
registers and clock gates with 258 port buffers, and 4.32 µm on the east
edge for 467 with 415.

2. Results
==========

The figures below come from ``flow/port_report.tcl`` in the functional mode
(``constraints/func.sdc``) on the routed layout with the flow's SPEF, one
corner a run. Before is the layout of run 04 rebuilt at commit d3debdb, after
is the layout of commit b43a9a1. A group's slack is the worst over all paths
from its inputs or to its outputs, and the distance is the Manhattan distance
from each pin to each of its registers. Each entry gives the figure before
and after.

==========  ======  ===============  ===============  ===============  ===============  ===============  ===============
Group       Dir.    Setup SS (ps)    Hold SS (ps)     Setup FF (ps)    Hold FF (ps)     Max dist. (µm)   Mean dist. (µm)
==========  ======  ===============  ===============  ===============  ===============  ===============  ===============
``row_*``   in      98.1 / 98.8      76.1 / 76.8      288.2 / 327.2    28.0 / 18.8      287.6 / 105.1    125.3 / 16.8
``row_*``   out     103.1 / 76.8     272.4 / 140.0    303.7 / 295.1    139.2 / 59.6     288.3 / 103.9    286.3 / 102.0
``pri_*``   in      65.5 / 84.6      90.4 / 86.2      223.3 / 270.5    46.1 / 28.6      287.0 / 46.6     286.9 / 42.1
``pri_*``   out     63.6 / 50.3      96.2 / 97.0      238.7 / 223.8    39.8 / 36.0      404.7 / 40.6     253.8 / 12.0
``idx_*``   in      68.5 / 58.3      84.1 / 91.4      200.6 / 242.7    32.3 / 34.1      370.6 / 112.6    341.5 / 101.6
``idx_*``   out     102.5 / 40.3     93.2 / 102.1     249.8 / 215.7    30.2 / 39.9      72.5 / 60.8      26.0 / 23.0
``wm_*``    in      174.0 / 187.6    110.9 / 81.2     347.3 / 354.4    41.0 / 23.2      22.2 / 19.1      16.8 / 16.0
==========  ======  ===============  ===============  ===============  ===============  ===============  ===============

Every group now stands nearer its pins, and every slack is still positive.
The single-bit ports keep a long maximum because their few registers (two
behind ``row_ready``, 51 behind ``idx_ready``) sit along the strip away from
the one pin. The data buses gain at the slow corner, as the worst setup slack
of each bus alone shows:

========================  ===========  ===========
Bus, setup at SS          Before (ps)  After (ps)
========================  ===========  ===========
``pri_data`` out          63.6         160.8
``idx_data`` out          131.9        159.1
``row_data`` in           150.7        98.8
========================  ===========  ===========

The worst output path of ``pri_*``, ``idx_*`` and ``row_*`` now starts at
the synchronized reset in ``ixm_reset_sync`` at mid-south, because the RTL
gates ``pri_valid``, ``idx_valid`` and ``row_ready`` with the reset after the
last register (``out_valid = chain_valid[STAGES] & !rst``). With the last
gate at the edge, the reset crosses about 240 µm in the final cycle::

    Startpoint: u_reset_sync.stage2_n$_DFF_PN0_
    Endpoint: idx_valid (output port clocked by clk)
                              721.77   data arrival time
                              762.06   data required time
                               40.29   slack (MET)

Behind the row pins the registers are now reached by a few microns of wire,
so hold at the fast corner is met by delay cells. The repair put four to
ten of them on each row input (1,490 in all, mostly five to seven a bit),
against none to seven before (778), which costs the row data about 50 ps
of setup at the slow corner. The layout has 3,631 hold buffers
(292.2 µm², 2.30% of cell area) against 2,311 (1.55%) before.

3. Clock tree
=============

The clock tree built on the new placement misses its insertion cap. Each
column's local tree is padded to the deepest column, and the deepest, one of
the two centre columns, came out at 173 to 187 ps from its tap against 148 to
165 ps before, so every flop moved about 25 ps later. The project's clock
schedule script (``make check-clock``) reports::

    insertion          379.2 ps at u_run_buffer.g_region[2].g_bank[1].bank_address[2]$_SDFFE_PP0P_/CLK (limit 350 ps)  FAIL
    skew clk           49.2 ps over 19504 sinks (limit 80 ps)  PASS

The clock figures of the two layouts are compared below.

==============================  ===========  ===========
Clock figure, SS                Before       After
==============================  ===========  ===========
clk flops, min to max (ps)      309.7-348.4  330.0-379.2
clk flops, mean (ps)            324.5        349.5
Insertion (limit 350 ps)        348.4        379.2, FAIL
clk window (limit 80 ps)        38.7         49.2
==============================  ===========  ===========

Two other forms were tried. With every clock gate on a port path in the
strips, the insertion reached 392.5 ps at the pass-through's last spare
registers, whose gate stood in the east strip away from them. With the east
strip left out, the deepest centre tree still came out at 166 to 179 ps
(insertion not measured). The 1.6 ps that run 04 had in hand does not
survive a change of the placement of this size, so the cap needs a change to
the clock tree.

4. Sign-off
===========

``signoff run signoff/catfish_ixm.toml --only slack,electrical,clocks`` ran
on both layouts, each from a frozen copy of its layout folder. The worst
slacks it found are given below, over the ``func`` and ``capture`` modes
for setup and over all three modes for hold.

==========================  ===========  ===========
Sign-off figure             Before       After
==========================  ===========  ===========
Setup WNS, SS (ps)          +57.2        +36.9
Setup WNS, FF (ps)          +197.1       +243.9
Hold WNS, SS (ps)           +28.1        +36.5
Hold WNS, FF (ps)           +14.2        +13.7
slack                       63 of 63     63 of 63
electrical                  19 of 19     19 of 19
clocks                      24 of 24     24 of 24
Port skew (ps)              23.3         21.7
Clock latency (ps)          295.0        316.8
Clock skew (ps)             35.8         39.7
==========================  ===========  ===========

The port registers stay near the mean clock arrival, so the ``clocks`` check
passes. The project's clock schedule script likewise puts them within
11.7 ps of the mean clk flop latency at the slow corner, against 19.2 ps
before. Sign-off does not hold the tree to the 350 ps cap, which only the
project's script measures.

At the slow corner the worst setup path after the change lies inside the
merge tree, from a leaf head register to a leaf clock gate. At the typical
and fast corners the worst path starts at ``idx_ready``, before as after,
and gained 47 ps at the fast corner.

5. Not checked
==============

The testbench and equivalence were not run on the new netlist, nor were the
scan shift and four-state checks, IR drop, DRC and LVS, or the whole
sign-off. The floorplan check passed (11 of 11) on the new placement. The
capture and shift modes were judged by sign-off only, not by the port report.
The layout was built again from commit b43a9a1 and came out identical to
the one measured.
