=====================================
Run 06: constraints in one place
=====================================

The flow's SDC (``constraints/catfish_ixm.sdc``) and the three sign-off modes
(``func.sdc``, ``capture.sdc``, ``shift.sdc``) each held a full copy of the
clocks, uncertainty, derates, port drivers and loads, port groups, the reset
bound and the crossing exceptions, so a change to one budget had to be made
in four files. These now stand once in ``constraints/common.sdc``, arranged by
clock and interface: clocks and derates, drive and load, then the ports of
``row_``, ``pri_``, ``idx_``, ``wm_``, ``ahb_`` and ``scan_``, the reset, and
the crossings between ``clk`` and ``hclk``.

Each mode's file now sets ``clk_period``, ``hclk_period`` and six port budgets,
applies its case analysis, and sources ``constraints/common.sdc`` from the
project's root. The flow's SDC keeps ``test_mode`` free and carries its bound
itself, because in every sign-off mode ``test_mode`` is held by case analysis
and the bound would match no path there. The shared bounds are written from
the periods: ``rst_n`` and every crossing into ``hclk`` take ``clk_period``,
every crossing into ``clk`` takes ``hclk_period``. This gives the figures of
the old files in every mode (1,000 and 2,000 ps, and 10,000 ps in shift).
The content stamps of synthesis and of every layout stage now include
``constraints/common.sdc``.

The hand-off views read the flow's SDC without its ``set_driving_cell`` lines,
so the drivers now in the shared file would have reached the timing models.
The shared file leaves them out where ``view_corner`` is set, which only the
views' session does. A copy of the SDC read as the views read it gave no
driver before or after the change, and 357 driver lines without the guard.

1. Neutrality
=============

Everything below ran on the frozen layout of run 04 (``build/snap3``, commit
c78d08b), with the old files (commit d3debdb) and with the new ones (commit
e9cfc01). The new files were judged in a copy of the tree, while the run on
the old files went on in the work tree. Sign-off was run twice as::

    signoff run signoff/catfish_ixm.toml --only sdc,constrained,exceptions,slack \
      -D layout=build/snap3 -D synth=build/snap3/synth.v --out build/so_NAME -j 2

The table below gives, for each mode and corner, the timed setup and hold
endpoints and the endpoints whose worst setup path ends under a
``set_max_delay`` (from the endpoint script in section 2), and the worst
slacks from sign-off. Every figure is the same before and after.

=======  ======  ===============  ===============  ===============  =================  =================
Mode     Corner  Setup endpoints  Hold endpoints   Under max delay  Setup WNS (ps)     Hold WNS (ps)
                 before, after    before, after    before, after    before, after      before, after
=======  ======  ===============  ===============  ===============  =================  =================
func     SS      42,115  42,115   42,112  42,112   164    164       +57.25   +57.25    +28.14  +28.14
func     TT      42,115  42,115   42,112  42,112   164    164       +154.41  +154.41   +22.98  +22.98
func     FF      42,115  42,115   42,112  42,112   164    164       +197.06  +197.06   +14.25  +14.25
capture  SS      42,114  42,114   42,108  42,108   3,246  3,246     +57.25   +57.25    +28.14  +28.14
capture  TT      42,114  42,114   42,108  42,108   3,246  3,246     +154.41  +154.41   +22.98  +22.98
capture  FF      42,114  42,114   42,108  42,108   3,246  3,246     +197.06  +197.06   +14.25  +14.25
shift    SS      62,151  62,151   62,145  62,145   3,246  3,246     +4468.82 +4468.82  +28.14  +28.14
shift    TT      62,151  62,151   62,145  62,145   3,246  3,246     +4672.87 +4672.87  +22.98  +22.98
shift    FF      62,151  62,151   62,145  62,145   3,246  3,246     +4781.69 +4781.69  +14.25  +14.25
=======  ======  ===============  ===============  ===============  =================  =================

The endpoints that each exception reaches are given below. They are the
same at every corner and before and after. Each ``set_false_path -hold``
reaches the same endpoints as the ``set_max_delay`` above it, and no early
path is left through any of them.

======================================  ======  =======  =====  =====
Exception                               func    capture  shift  flow
======================================  ======  =======  =====  =====
``rst_n``, one ``clk`` period           3       3,145    3,145  3,145
``test_mode``, one ``clk`` period       none    none     none   3,143
``hclk`` into ``clk`` synchronizers     4       4        4      4
``clk`` into ``hclk`` synchronizers     4       4        4      4
Configuration words into ``clk``        56      56       56     56
Status words into ``hclk``              97      97       97     97
======================================  ======  =======  =====  =====

The flow's SDC, read by the same script at each corner, gave 62,151 setup
and 62,149 hold endpoints and 3,246 under a ``set_max_delay`` before and
after. The constraints as the timer holds them (``write_sdc``) are the same
files before and after in all twelve sessions of the script, and in all
nine sessions of sign-off (``timing/MODE/CORNER/effective.sdc``). The slack
of every endpoint in sign-off's ``sta.tsv`` and its setup and hold reports
are the same as well.

Sign-off passed every check of the run on the old files:

.. code-block:: text

    PASS  slack        63 of 63 items passed, 1382 s
    PASS  exceptions   3 of 3 items passed, 6755 s
    PASS  constrained  26 of 26 items passed, 6755 s
    PASS  sdc          30 of 30 items passed, 6756 s
    figures: period_ns=1 setup_slack_ns=0.057246 hold_slack_ns=0.01425 timed_endpoints=1.4638e+05
             exceptions=35 excepted_endpoints=13552 max_delays_ns=13

On the new files ``slack`` passed again (63 of 63 items). The ``sdc``,
``constrained`` and ``exceptions`` verdicts of that run were not in when
this record was written, because sign-off audits the modes one after
another, about half an hour each. The audits of ``func`` and ``capture``
had finished, and their findings were the same as before line for line,
apart from the file and line that each constraint now stands at. The audit
of ``shift`` was still running.

An early run on the new files (``signoff run signoff/catfish_ixm.toml
--early build/snap3/catfish_ixm.def --out build/so_early -j 1``), which reads
the SDC of every mode with ideal clocks, passed the same three checks:

.. code-block:: text

    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  constrained  26 of 26 items passed, 780 s
    PASS  sdc          30 of 30 items passed, 781 s
    figures: timed_endpoints=1.4638e+05 exceptions=15 excepted_endpoints=13552 max_delays_ns=13

The timed and excepted endpoints and the longest bound are those of the
old files. The ``exceptions`` figure fell from 35 to 15, because sign-off
counts each exception where it is written, and the ten shared ones now stand
in one file instead of three (10 in each mode's file and 5 case analyses
before, 10 and 5 now). ``runs/signoff.csv`` still holds 35, so the ``record``
check of the next whole sign-off will fail until that file is recorded
again.

Synthesis (``make THREADS=2 synth``) read the new files with no new warning
and wrote a netlist equal to the old one, byte for byte, with the same
timing and estimate reports. The floorplan (``make THREADS=2 floorplan``)
read the flow's SDC with no warning, and its log and DEF are the same as
before. Note that synthesis takes a line of an SDC that it cannot run as a
warning (SDC-002) and goes on: with ``constraints/common.sdc`` removed it
still wrote a netlist, after the warning below.

.. code-block:: text

    Warning: [SDC-002] constraints/catfish_ixm.sdc:40: couldn't read
    "constraints/common.sdc": no such file in the folders that may be read

The clock schedule check, which reads ``constraints/func.sdc``, gave the
figures of run 04 on the new files (``make check-clock`` with the netlist
and SPEF of ``build/snap3``):

.. code-block:: text

    insertion          348.4 ps at u_release.run_number[7]$_SDFFE_PP0P_/CLK (limit 350 ps)  PASS
    skew clk           38.7 ps over 19504 sinks ... (limit 80 ps)  PASS
    skew hclk          6.2 ps over 257 sinks ... (limit 80 ps)  PASS

2. Endpoint script
==================

The counts come from the script below, run by the layout tool in one
session for each SDC and corner from the project's root, with the kit's
Liberty of that corner, the DEF of ``build/snap3`` and sign-off's SPEF of
its own extraction. It reads the kit's Liberty files and not sign-off's
copies, so its slacks differ from sign-off's (31.5 ps against 57.2 ps at
SS) and are only compared with each other. It is kept here and not in
``scripts/``, because it answers one question about one change.

.. code-block:: tcl

    # ============================================================================
    # endpoint_counts.tcl   Timed and excepted endpoints of one mode
    # ============================================================================

    source flow/settings.tcl
    set corner $::env(COUNT_CORNER)
    set out [open $::env(COUNT_OUT) w]

    # ----------------------------------------------------------------------------
    # Design at one corner
    # ----------------------------------------------------------------------------

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    foreach vt {RVT LVT SLVT} {
      dict for {group date} $lib_dates {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        read_liberty [expr {[file exists $file.gz] ? "$file.gz" : $file}]
      }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_def $::env(COUNT_DEF)

    # ----------------------------------------------------------------------------
    # Constraints, with every exception noted
    # ----------------------------------------------------------------------------

    set exceptions {}
    foreach command {set_max_delay set_false_path} {
      rename $command real_$command
      proc $command {args} [format {
        lappend ::exceptions [list %1$s $args]
        real_%1$s {*}$args
      } $command]
    }

    set clock_tree_built 1
    read_sdc $::env(COUNT_SDC)
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    read_spef $::env(COUNT_SPEF)
    write_sdc -no_timestamp [file rootname $::env(COUNT_OUT)].sdc

    # ----------------------------------------------------------------------------
    # Counts
    # ----------------------------------------------------------------------------

    proc ends {side args} {
      find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args
    }

    proc endpoints {paths} {
      lsort -unique [lmap path $paths { get_full_name [$path pin] }]
    }

    proc label {arguments} {
      lmap word $arguments {
        if {[string match _*_p_* [lindex $word 0]]} {
          set names [lsort [lmap object $word { get_full_name $object }]]
          expr {[llength $names] == 1 ? $names : "[llength $names]:[lindex $names 0]"}
        } else {
          set word
        }
      }
    }

    puts $out "endpoints\t[sta::endpoint_count]"
    foreach side {max min} {
      set paths [ends $side]
      set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
      set bounded [lmap path $paths { if {![$path is_path_delay]} continue; set path }]
      puts $out "timed_$side\t[llength [endpoints $paths]]"
      puts $out "under_max_delay_$side\t[llength [endpoints $bounded]]"
      puts $out [format "worst_%s_ps\t%.2f" $side [expr {$worst * 1e12}]]
    }

    # Each exception by the endpoints its -from and -to reach, late paths, and
    # the early paths that still pass it
    foreach exception $exceptions {
      lassign $exception command arguments
      set range {}
      foreach key {-from -through -to} {
        set at [lsearch -exact $arguments $key]
        if {$at >= 0} {
          lappend range $key [lindex $arguments $at+1]
        }
      }
      set late [llength [endpoints [ends max {*}$range]]]
      set early [llength [endpoints [ends min {*}$range]]]
      puts $out "exception\t$command [label $arguments]\t$late\t$early"
    }
    close $out

3. Not compared
===============

- The hand-off views were not built. Only the constraints that the views
  read were compared, as described above.
- ``corners`` was not part of the sign-off runs above, and no whole sign-off
  was run.
- The layout was not rebuilt past the floorplan, so placement, the clock
  tree and routing were not compared.
