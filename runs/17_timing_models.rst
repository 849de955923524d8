==========================================
Run 17: timing models of every mode
==========================================

The hand-off held timing models of the ``func`` mode only
(``catfish_ixm_slow.lib`` and ``catfish_ixm_fast.lib``), while the chip also
times the scan ports in ``shift`` and the block in ``capture``. Everything
below ran on the release 1.1 layout, built with ``make THREADS=4 final`` at
commit c08c813 (DEF sha256 d3937c20), with the views and the check of commits
d210dd8 and 1f5a9d5.

The two points that a model depends on were checked first. Each model
session already loaded only its own corner, since the layout setup reads one
corner's Liberty unless the hold corner is asked for. That was kept, and the
session now stops when more than one corner is loaded. The port drivers were
taken out of the model by a filter on the lines of the mode's own SDC file,
which holds none. They stand in the shared constraints, which leave them out
wherever ``view_corner`` is set, and that guard alone kept them out of the
models. The filter is gone, the guard stays, and the session now writes the
applied constraints and stops if they hold a ``set_driving_cell``. The views
script had also set ``view_corner`` for the mode SDCs of the hand-off, so
those had lost their drivers (0 driver lines in ``catfish_ixm_func.sdc``,
against 357 now).

Models and check
================

``make views`` now writes ``catfish_ixm_MODE_CORNER.lib`` for the ``func``,
``capture`` and ``shift`` modes at SS and FF, each in a session of its own,
and the LEF abstract in a session of its own. The library names follow the
files (``catfish_ixm_capture_fast`` and so on), and the cell stays
``catfish_ixm``. The six models, the abstract and the three SDCs took 54 s at
4 threads.

``make model-check`` runs flat timing and the model under a top for every
mode and corner, twelve sessions in 26 s. Four groups were added to the nine
data groups: the scan inputs, the scan outputs, ``scan_en`` and ``rst_n``.
A group without a constrained path is written as ``none`` and passes only
where neither side has a path. This holds for ``scan_en`` under case analysis
in ``func`` and ``capture``, and for the hold of ``rst_n`` in every mode.

The first run failed in every mode on the reset, and at SS in ``capture`` and
``shift`` on the ``idx_ready`` hold::

    rst_in   setup      585.7     828.4    +242.7     585.7    +242.7  FAIL  u_reset_sync_row.u_select/A2
    idx_in   hold        73.3      67.9      -5.4      73.3      -5.4  FAIL  u_index_out.runs_sent[10]$_SDFFE_PP0P_/D

The reset's bound of one ``clk`` period leaves out the clock latency, and the
model's arcs from ``rst_n`` count from its ``clk`` pin with the insertion
delay inside them, so the model read the bound 134 to 243 ps better than flat
timing (242.7 ps in ``func`` at SS). No arc can carry that exception. The reference of the check now times
``rst_n`` as an input at 0 ps of a virtual copy of ``clk``, on both sides,
and the output groups count only paths launched by ``clk`` or ``hclk``. The
model then agrees within 0.3 ps. The integration notes, section 5, now tell
the chip to time ``rst_n`` against ``clk``.

The hold difference came from one AO32 (``_089942_``) on the ``idx_ready``
path. The layout tool times two inputs of one gate that carry one signal as
switching together, which took 5.48 ps off its A1 arc (5.2 ps with the
derate). Flat timing of ``func`` took that credit and flat timing of
``capture`` and ``shift`` did not, while the models of all three modes took
it. The sign-off timer, run by hand on the ``func`` mode at SS, read that
path at 74.6 ps, without the credit. The models and their check now time
such inputs one by one (``tools/timing_hook.tcl``). Both sides then read
73.3 ps in every mode, and the ``func`` figure rises from 67.9 ps.

Results
=======

After both changes ``make model-check`` passes (commit 1f5a9d5). The largest
difference of each model from the reference is listed below by kind of
group, in ps, with the outputs' largest difference from flat timing with
CRPR beside it.

===========  ======  ======  =======  =========  =================
Mode         Corner  Inputs  Outputs  ``rst_n``  Outputs against
                                                 flat with CRPR
===========  ======  ======  =======  =========  =================
``func``     SS      -0.1    -0.6     +0.0       -14.8
``func``     FF      +0.1    -0.3     +0.0       -10.9
``capture``  SS      -0.1    -0.6     +0.1       -14.8
``capture``  FF      +0.1    -0.3     -0.2       -10.9
``shift``    SS      -0.1    -0.6     -0.3       -14.8
``shift``    FF      +0.1    -0.3     -0.1       -10.9
===========  ======  ======  =======  =========  =================

Every one of the 156 rows passes within the 5 ps tolerance. The rows without
a path are three in ``func`` and ``capture`` and one in ``shift``. The last
lines of the run were::

    model_check: func at slow, largest difference -0.6 ps from the reference, tolerance 5.0 ps: PASS
    model_check: capture at slow, largest difference -0.6 ps from the reference, tolerance 5.0 ps: PASS
    model_check: shift at slow, largest difference -0.6 ps from the reference, tolerance 5.0 ps: PASS
    model-check: PASS

The ``shift`` models alone carry arcs from ``scan_en``, which the check
matched within 0.0 ps at both corners (setup to a clock gate's SE pin, hold
to a flop's SE pin). The ``capture`` and ``shift`` models carry arcs from
``rst_n`` to ``row_ready``, ``pri_valid`` and ``idx_valid`` through the
``test_mode`` bypass of the reset copies.

Bad inputs
==========

``make model-check-bad`` judges the shift mode at SS with the ``func`` model
and the ``func`` mode at SS with the fast model. Both failed, on 4 and on 22
of 26 rows, for example::

    scan_en  setup     6440.8      none         -    6440.8         -  FAIL  u_run_buffer.g_run[1].u_gate.u_icg/SE
    idx_out  hold       100.9     -31.9    -132.8      98.4    -130.3  FAIL  idx_data[102]

``make views-bad`` runs the views script once with both corners loaded and
once with a driver added to the ``func`` constraints. Both sessions stopped
without writing a model::

    the fast model needs one corner loaded, not 2
    the constraints of func hold 1 set_driving_cell lines, see build/pnr/views/func_slow.sdc

``make handoff RUN=16`` built every view, and its clock schedule passed.

Before and after
================

The views and the check before and after this run are compared below, on the
same layout.

============================  ========================================  ========================================
Item                          Before (commit c08c813)                   After (commit 1f5a9d5)
============================  ========================================  ========================================
Timing models                 ``func`` at SS and FF                     ``func``, ``capture``, ``shift`` at SS
                                                                        and FF
Model file names              ``catfish_ixm_slow.lib``,                 ``catfish_ixm_MODE_CORNER.lib``
                              ``catfish_ixm_fast.lib``
One corner, no driver         true, unchecked                           checked in each session
Drivers in the mode SDCs      0 lines                                   357 lines
Inputs of one gate together   timed as switching together               timed one by one
Groups compared               9                                         13, with scan ports and ``rst_n``
Rows compared                 36, within 0.6 ps                         156, within 0.6 ps
``idx_ready`` hold at SS      67.9 model, 67.9 flat (``func``)          73.3 model, 73.3 flat (every mode)
Bad inputs seen to fail       fast model as slow                        ``func`` model as ``shift``, fast model
                                                                        as slow, two corners, a driver
============================  ========================================  ========================================

Unchecked and open
==================

- In the ``capture`` mode the check cannot tell the ``shift`` model from the
  ``capture`` model. A probe judged ``capture`` at SS with the ``shift`` model
  and passed within 0.6 ps, because the only arcs that differ are those of
  ``scan_en``, which case analysis holds there. The ``func`` model fails
  there on the reset (+561.2 ps) and on the ``row_ready`` hold (-13.0 ps).
- The reset's bound is not carried by any model. A chip that put a bound of
  the block's form on the model's ``rst_n`` pin would read it up to 242.7 ps
  optimistic at SS.
- In ``func`` the fall of ``rst_n`` reaches ``row_ready``, ``pri_valid`` and
  ``idx_valid`` through the clear pins of the reset copies. The timer does
  not pass through clear pins, so neither flat timing nor the ``func`` models
  time that path, and the ``func`` models have no arc from ``rst_n`` to a
  port. The ``capture`` and ``shift`` models carry one, through the
  ``test_mode`` bypass.
- The sign-off timer read only the one ``idx_ready`` path. Flat timing in the
  check is the layout tool's timer on the routed netlist and its SPEF,
  without port drivers, as the models are written, and sign-off did not judge
  the views.
- The outputs of the models stay pessimistic by the CRPR credit, up to
  14.8 ps (``scan_out`` hold at SS).
- The mode SDCs are written at SS. Their reference pins were chosen there and
  may differ from the ones chosen at FF.
- The release 1.1 layout was not signed off in this run. A new layout needs
  ``make handoff`` and ``make model-check`` again.
