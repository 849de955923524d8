===================================================
Run 12: the project's own checks on run 11's layout
===================================================

The project's own checks were run on the layout of run 11 (commit 8655238,
``make THREADS=4 RUN=11 own-checks``), and each once on its damaged input
(the ``-bad`` targets), to see it fail. The model check of the hand-off views
(``make model-check``, run 13) ran beside them.

The results on the layout of run 11 are given below.

================  ==========================================================  =======
Check             Result                                                      Verdict
================  ==========================================================  =======
Floorplan         11 of 11: outline 477.6 x 116.1 µm, 51.96% at the           PASS
                  floorplan, macro pairs and orientations, keep-outs,
                  pins by edge, layers, 16 chains
Cells             SLVT 6,705 of 73,650 cells, 9.10% (limit 32%)               PASS
Hold buffers      2,180 cells, 187.1 µm², 1.48% of cell area (limit 10%)      PASS
Clock schedule    insertion 307.9 ps (limit 350), windows 39.8 ps on clk      PASS
                  and 3.7 ps on hclk (limit 80)
Scan shift        16 chains of 1,233 or 1,234 flops, 1,330 bits each          PASS
Reset             no unknown control output after either reset, on the RTL    PASS
                  and on the routed netlist
Merge node        end-marker payload proved by k-induction, 3 of 3 covers     PASS
Timing model      every port group within 5 ps of flat timing at SS and FF    PASS
================  ==========================================================  =======

Each damaged input and the line that failed are listed below.

================  ======================================  =================================================
Check             Damaged input                           Failing line
================  ======================================  =================================================
Floorplan         one run-buffer macro turned R0          ``ram_orientation ... u_macro is R0``
Cells             every cell swapped to SLVT              ``SLVT cells 73650 of 73650, 100.00 %``
Clock schedule    one macro clock pin 120 ps later        ``skew clk 127.9 ps ... (limit 80 ps) FAIL``
Scan shift        scan enable of the 100th flop tied low  ``chain 12 ... 1330 of 1330 bits wrong``
Reset             reset synchronizer without its reset    ``3168 unknown control outputs after reset``
Merge node        ``!both_end`` taken out of ``a_pop``    ``returned FAIL for basecase ... step 3``
Timing model      SS judged with the FF model             ``ahb_in setup 432.6 678.4 +245.8 ... FAIL``
================  ======================================  =================================================

The own checks measure only what the sign-off command does not. The clock
schedule and the hold-buffer figures use the layout tool's timer with the
flow's parasitics, not sign-off's extraction.
