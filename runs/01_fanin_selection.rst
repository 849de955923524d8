=====================================
Run 01: merge-tree fan-in selection
=====================================

The specification sets the fan-in F to the value whose first synthesized
cell count comes nearest 50,000. The complete RTL was synthesized at the
slow corner (SS, LVT first with SLVT allowed, registers kept, 1.0 ns) at
F = 16 and then at the neighbouring values that the count pointed to.

The counts below are total cells of the synthesized netlist, macros
included, from the synthesis script of the repository at the time.

===  ============  =======  ===================  ==========================
F    Total cells   Flops    Worst slack (ps)     Worst path
===  ============  =======  ===================  ==========================
16   64,016        23,142   -172.7               AHB write data to HRESP
11   53,396        18,921   -228.9               refill address
10   51,121        18,127   -200.7               refill address
9    48,850        17,283   -146.8               refill address
===  ============  =======  ===================  ==========================

F = 10 lies 1,121 cells above the target and F = 9 lies 1,150 below it,
so F = 10 was chosen and set in the package. The run length at F = 10 is
400 entries and the filter has 64 blocks. The testbench passed every run
at F = 10 with the new vectors (workload 466 entries per 1,000 cycles).

Both worst paths were then taken up in the RTL before layout. The AHB path
ran from write data in the data phase to HREADYOUT and HRESP, because the
slot check decided the response in the same cycle, so a write to a slot
register now takes one wait state (commit 5cd3c2d). The refill address path
ran from a leaf's slot state through the rank adders and the group arbiter to
the channel address register, about 1,160 ps before any wire. The leaf now
registers its request, rank and head word, the arbiter picks from registers,
each merge node compares registered heads, and the filter hash is split over
two registered half parities (commits ac5f443, aced4d2, d2495b0, 6c6ce8c).

Those registers raised the count at F = 10 from 51,121 to 61,671 cells
(18,127 to 19,740 flops, cell area +5.2%), above the planned 50,000 but
within the sign-off's bound of 1.5 times the locked 100,000. F stays at 10,
because the rule sets it from the first synthesis. Placed timing at F = 10
came within 50 ps after the change, while F = 16 still missed by 97 to 193 ps
on the merge-node compare.
