=========================================
Run 02: first layout to GDS and sign-off
=========================================

The first netlist at F = 10 with the registered merge engine (61,618 cells)
went through the whole layout flow to GDS at commit 5bf6ffd, and the whole
sign-off ran on a frozen copy of that layout (``-D layout=build/snap1``).

Most netlist checks could not run. The clock tree gave each macro's hook
buffer and its net the same name (``clock_macro_0``), so the written Verilog
held a cell and a net of one name, and every netlist reader stopped::

    ERROR rtl          0 of 1 items passed, 23 s
            error run: yosys exited with 1: final.v:265424: ERROR: Cannot add
            cell `\clock_macro_0' because a signal with the same name was
            already created at final.v:64466.7-64466.20!
    FAIL  parasitics   0 of 3 items passed, 381 s
            fail SS: 114 of 83092 loaded nets have no or partial parasitics
            (unrouted or open?): clock_macro_0, clock_macro_0_delay_0, ...

The same fault stopped equiv, structure, crossings, power, ir and gatesim.
The clock tree script now gives every net it makes a suffix of its own.

Setup missed on the scan inputs alone::

    FAIL  slack        61 of 63 items passed, 388 s
            fail setup/func/SS: -0.086444 ns (at least 0), scan_in[10] to
            u_merge_tree.g_leaf[0].g_used.u_leaf.slot_row[2][3]$_DFFE_PP_/SI;
            16 of 41560 endpoints miss, by 0.9307 ns in all

The scan ports had delays against both clocks, so scan_in[10] was also
launched by hclk at 600 ps and captured by a clk flop 400 ps later, behind
14 hold buffers that the clk delay had called for. The ports are now timed
against clk alone (the tester drives both clocks from one source in shift).

The run also showed what already held: lock, size, placement, grid, macros,
design, bench, coverage, electrical, corners, clocks, sdc, constrained,
exceptions, drc, lvs, routing and mutants passed, and hold met at every
corner (+10.2 ps). The record check failed because no figures were
recorded yet.

============================  ==============  ==============
Figure                        Run 02          Run 03
============================  ==============  ==============
Setup WNS, func SS (ps)       -86.4           met
Setup TNS, func SS (ns)       -0.931          0
Hold WNS, FF (ps)             +10.2           -12.7
Netlist checks that ran       none            all
============================  ==============  ==============
