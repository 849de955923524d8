# ============================================================================
# crossing_report.tcl   Crossing paths between clk and hclk: bound and slack
# ============================================================================

# Run on the final layout at the slow corner with a mode's constraints in
# PNR_SDC. For each group of crossing paths it gives the endpoint count, the
# longest required time (the bound less setup and uncertainty, since the
# clock latency is ignored) and the worst slack with its data arrival and
# endpoint. It fails when a group has no path, or when a path's required time
# exceeds the clk period, that is when its bound is longer than one period.
set view_corner slow
source [file join [file dirname [info script]] final_timing.tcl]

# The groups are the constraints' own: first stages of the synchronizers by
# their capturing clock, words by their launching clock
foreach group {core_stages fabric_stages config_words status_words} {
  if {![info exists ::$group] || [set ::$group] eq {}} {
    error "the constraints give no $group"
  }
}

set clk_period [get_property [get_clocks clk] period]

set report $out_dir/reports/crossings_$view_corner.rpt
set channel [open $report w]
set header [format "%-24s %9s %11s %10s %10s  %s" group endpoints required_ps slack_ps arrival_ps worst_endpoint]
puts $channel "Crossing paths at the $view_corner corner, [file tail $sdc_file], clk period [format %.0f $clk_period] ps"
puts $channel $header
puts $header

set failed 0
foreach {group from to} [list \
    "config words into clk"  [list -from $config_words]     [list -to [get_clocks clk]] \
    "other paths into clk"   [list -from [get_clocks hclk]] [list -to $core_stages] \
    "status words into hclk" [list -from $status_words]     [list -to [get_clocks hclk]] \
    "other paths into hclk"  [list -from [get_clocks clk]]  [list -to $fabric_stages]] {
  set paths [find_timing_paths {*}$from {*}$to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no path in the group $group"
  }
  set worst {}
  set longest 0
  foreach path $paths {
    set slack [get_property $path slack]
    # With the clock latency ignored, the required time is the bound less
    # the endpoint's setup time and the uncertainty
    set arrival  [get_property [lindex [get_property $path points] end] arrival]
    set required [expr {$arrival + $slack}]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $arrival $endpoint]
    }
    set longest [expr {max($longest, $required)}]
    # A required time over a clk period means a bound that lets the path
    # arrive after its receiver may load it
    if {$required > $clk_period} {
      puts "crossing path to $endpoint has a required time of [format %.1f $required] ps, over the clk period"
      incr failed
    }
  }
  lassign $worst slack arrival endpoint
  set line [format "%-24s %9d %11.1f %10.1f %10.1f  %s" $group [llength $paths] $longest $slack $arrival $endpoint]
  puts $channel $line
  puts $line
}
close $channel

if {$failed} {
  error "$failed crossing paths are bounded over one clk period"
}
