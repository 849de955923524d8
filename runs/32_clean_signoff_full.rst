=====================================================================
Run 32: clean rebuild and sign-off of release 1.1's outline, at 1.2
=====================================================================

A fresh clone of commit fc31d2e, with an empty build folder and an empty
home, ran release 1.1's outline from nothing (``OUTLINE`` left at its
default)::

   make signoff THREADS=8 RUN=32

The make ended with status 0 after 1 h 25 min 23 s of wall time, with the
two DRC draws of run 31 beside it on the machine; its largest process held
9.4 GB. It ran the vectors, the bench, synthesis, the layout to GDS, the
hand-off views, the whole sign-off, the own checks and the model check.

1. Layout
=========

The routed DEF and netlist are byte for byte those of run 28::

   8ec1d2c9270e80c798a2d979d6af6aa3e607b865c29ed15dff53da27804c594c  build/pnr/catfish_ixm.def
   63a1e7a59ab12556a2c9e9e751cb0d9fcb26197cbc33b1e1dddff1f9dbcb2b53  build/pnr/catfish_ixm.v

2. Sign-off
===========

``SIGNOFF PASS catfish_ixm: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. The lock is not applicable because a lone
clone has no locked files beside it (the working checkout passes it). The
record check passed all 17 items against release 1.1's rows of
``runs/signoff.csv``, and every figure equals run 24's: setup +39.9 ps, hold
+12.3 ps, power 105.97 mW, cell area 12,581 µm², wire length 1.0238 m.
``32_signoff_report_excerpt.txt`` holds the console output.

3. Own checks and model check
=============================

Every own check of ``make own-checks`` passed, and ``make model-check``
passed every mode and corner within 0.7 ps. On the layout:

- ``check-floorplan``: 11 of 11, aspect 4.11 within 3.5 to 4.5,
  utilization 51.95% against 52%.
- ``check-cells``: utilization 54.5%, SLVT 7.71%, hold buffers 1.87%.
- ``check-clock``: insertion 318.9 ps, skew 46.8 ps (clk) and 3.8 ps (hclk).
- ``check-scan``: 16 chains.
- ``reset-order``: margins 210.9, 198.1 and 181.7 ps at SS.
- ``check-reset``: no unknown control output after reset, on the RTL and
  the synthesized netlist.

Release 1.1's outline therefore builds and signs off from the same command
as before, with its figures unchanged.
