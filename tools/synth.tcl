# ============================================================================
# synth.tcl   Synthesis of the block to ASAP7 cells
# ============================================================================

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so LVT leads. SLVT is offered
# for the late paths. The RVT buffers are read only because the port driver
# of the constraints is BUFx4_ASAP7_75t_R. The macros' Liberty, in ns and
# pF, comes last.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a QN flop that
# the scan swap can replace. The fractional drives stay barred as on the
# platform, because the router reaches their pins poorly.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_*
    DFFLQx4_*
    *_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped when constant,
# so that the netlist pairs register by register with the RTL in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design $top

# A clock gate whose enable is constant would be removed without this.
set_dont_touch [get_cells *.u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out/timing.rpt
report_checks -path_delay max -path_count 1 >> $out/timing.rpt
report_wns -max >> $out/timing.rpt
report_tns -max >> $out/timing.rpt

# Cell counts. Logic cells are all but buffers and ties, as sign-off counts
# them; combinational cells also leave out flops, clock gates and macros.
set total   0
set flops   0
set buffers 0
set ties    0
set macros  0
set gates   0
set slvt    0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr flops
    } elseif {[string match TIE* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
}
set logic [expr {$total - $buffers - $ties}]
set combinational [expr {$logic - $flops - $macros - $gates}]
set standard [expr {$total - $macros}]

set counts [open $out/counts.txt w]
puts $counts [format "%-22s %8d" total_cells $total]
puts $counts [format "%-22s %8d" standard_cells $standard]
puts $counts [format "%-22s %8d" flops $flops]
puts $counts [format "%-22s %8d" logic_cells $logic]
puts $counts [format "%-22s %8d" combinational_cells $combinational]
puts $counts [format "%-22s %8d" buffers $buffers]
puts $counts [format "%-22s %8d" ties $ties]
puts $counts [format "%-22s %8d" clock_gates $gates]
puts $counts [format "%-22s %8d" macros $macros]
puts $counts [format "%-22s %8d" slvt_cells $slvt]
puts $counts [format "%-22s %8.1f" slvt_percent [expr {100.0 * $slvt / $standard}]]
puts $counts [format "%-22s %8.1f" worst_slack_ps [worst_slack -max]]
close $counts
