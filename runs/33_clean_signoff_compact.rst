=====================================================================
Run 33: clean rebuild and sign-off of the compact outline, hand-off
=====================================================================

In the same fresh clone of commit fc31d2e as run 32 (empty build folder at
the start, empty home), the compact outline was built and signed off::

   make vectors bench synth final handoff THREADS=4 OUTLINE=compact RUN=33
   make signoff THREADS=8 OUTLINE=compact RUN=33

The first make ran while run 32's sign-off was still going, and took
10 min 38 s; the second found every stage built, except the clock schedule,
which each hand-off measures again, and went on to the sign-off, the own
checks and the model check. The layout does not depend on the thread count
(runs 28 and 30). The second make ended with
status 0 after 1 h 11 min 50 s, with the own checks and the model check
passing.

1. Layout
=========

The routed DEF and netlist are byte for byte those of run 30::

   c5717c89a7d4348224f20da192fc1184d4e2a28820dd1db8b9f73c814ea81b60  build/pnr-compact/catfish_ixm.def
   5a2a3de055bf4224ee933789913e7595c2b98adc3dcbf0ac8493ded57f1e9b64  build/pnr-compact/catfish_ixm.v

2. Sign-off
===========

``SIGNOFF PASS catfish_ixm-compact: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``. The record check passed all 17
items against the compact outline's rows of ``runs/signoff.csv``, and every
figure equals run 30's. ``33_signoff_report_excerpt.txt`` holds the console
output.

3. Hand-off views and clock schedule
====================================

``build/handoff-compact`` holds the GDS, the LEF abstract, the routed
netlist, DEF and SPEF, the SDC of the three modes, the six timing models
(``func``, ``capture`` and ``shift`` at SS and FF, each written in a session
of its own) and the clock schedule, which names run 33 and commit fc31d2e
at each of its 1,087 SRAM clock pins and port registers. Against the
compact targets of commit de61c52:

=========================  =====  =====  ===========  ========  ========  =========
Sink class or port group   Clock  Sinks  Target (ps)  Min (ps)  Max (ps)  Mean (ps)
=========================  =====  =====  ===========  ========  ========  =========
clk flops                  clk    19505  270          245.8     294.2     268.1
SRAM clock pins            clk    16     220          207.5     225.7     217.2
hclk flops                 hclk   257    101          99.2      102.9     101.2
``row_*`` inputs           clk    518    270          252.4     267.8     255.2
``row_*`` outputs          clk    2      270          263.2     263.3     263.2
``pri_*`` inputs           clk    2      270          269.2     270.0     269.6
``pri_*`` outputs          clk    258    270          268.8     273.7     270.8
``idx_*`` inputs           clk    51     270          267.5     274.6     271.4
``idx_*`` outputs          clk    132    270          263.4     277.6     266.3
``wm_seq``                 clk    24     270          266.9     273.9     271.0
``ahb_*`` inputs           hclk   87     101          99.2      102.1     100.8
``ahb_*`` outputs          hclk   34     101          100.9     102.1     101.5
=========================  =====  =====  ===========  ========  ========  =========

The SRAM figures rest on the kit's abstract SRAM model and are estimates.
Insertion is at most 294.2 ps, and the deviations from target run from
-24.2 to +24.2 ps (clk, 48.4 ps) and -1.8 to +1.9 ps (hclk, 3.7 ps),
against a window of 80 ps.

``make model-check`` (within the second make) compares each model with flat
timing of the routed block by port group, and every group lies within
0.6 ps of the reference at SS and 0.3 ps at FF, in every mode (tolerance
5 ps): PASS. With the clock reconvergence credit, flat timing of the outputs
is up to 29.4 ps better at SS (``pri_data``) and 8.6 ps at FF, which is the
model's safe side, as in release 1.1 (28.2 and 16.0 ps).

4. Own checks
=============

Every own check of ``make own-checks`` passed on the compact layout, in
``build/checks-compact``:

- ``check-floorplan``: 11 of 11 (aspect 2.77, utilization 77.05% against
  77%, 8 µm channels).
- ``check-cells``: utilization 80.9%, SLVT 6.99%, hold buffers 0.93%.
- ``check-clock``: above.
- ``check-scan``: 16 chains of 1,234 flops shift through.
- ``check-reset``: no unknown control output after reset, on the RTL and
  the synthesized netlist (the four-state reset check).
- ``reset-order``: margins 281.5, 223.4 and 194.1 ps at SS, 415.3, 331.3
  and 302.0 ps at FF.
- ``check-node``, ``check-reset-order`` and the review checks: pass, as on
  release 1.1's outline (they do not depend on the outline).
