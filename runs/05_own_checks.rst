=================================
Run 05: the project's own checks
=================================

The project's own scripts measure what the sign-off command does not. Each
was run on the layout of commit c78d08b and once on a damaged input, to see
it fail. The make targets are ``check-floorplan``, ``check-cells``,
``check-clock``, ``check-scan`` and ``check-reset``, and each has a ``-bad``
form.

The results on the layout of commit c78d08b are given below.

================  ==========================================================  =======
Check             Result                                                      Verdict
================  ==========================================================  =======
Floorplan         11 of 11: outline 477.6 x 116.1 µm, 51.96% at the           PASS
                  floorplan, macro pairs and orientations, keep-outs,
                  pins by edge, layers, 16 chains
Cells             SLVT 5,654 of 73,021 cells, 7.74% (limit 32%)               PASS
Hold buffers      2,311 cells, 194.3 µm², 1.55% of cell area (limit 10%)      PASS
Clock schedule    insertion 348.4 ps (limit 350), windows 38.7 ps on clk      PASS
                  and 6.2 ps on hclk (limit 80)
Scan shift        16 chains of 1,233 or 1,234 flops, one lockup latch,        PASS
                  1,330 bits shifted through each
Four-state reset  no unknown control output after both resets, and after      PASS
                  each alone, at their minimum lengths
================  ==========================================================  =======

The damaged inputs and the lines each check printed:

- Floorplan, one run-buffer macro turned to R0 in a copy of the placed DEF:
  ``FAIL  ram_orientation  u_run_buffer.g_region\[0\].g_bank\[0\].u_sram.u_macro is R0``
  (with macro_legal and ram_pairs, 8 passed, 3 failed).
- Cells, every cell renamed to its SLVT flavour:
  ``SLVT cells 64574 of 64574, 100.00 % (limit 32 %)  FAIL``.
- Clock schedule, one SRAM pin made 120 ps late in a latency list:
  ``skew clk 179.0 ps over 413 sinks ... (limit 80 ps)  FAIL``.
- Scan shift, the scan enable of one scan flop tied low:
  ``chain 6 length 1446 straight to scan_out[6] 785 of 1543 bits wrong, first at bit 0 FAIL``.
- Four-state reset, the reset synchronizer's reset removed:
  ``reset_xcheck: FAIL: 3168 unknown control outputs after reset``.

The cell, clock and scan failures were seen on an earlier netlist of the
same design (F = 16 placed trial, and a small stand-in for the clock list,
because the design's own list failed at the time). The floorplan failure was
seen on the layout of commit c78d08b.
