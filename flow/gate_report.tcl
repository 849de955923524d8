# ============================================================================
# gate_report.tcl   Macro clock gates: enable slack and pin latency
# ============================================================================

# Run on the final layout with PORT_CORNER slow (setup) or fast (hold) and a
# mode's constraints in PNR_SDC. It fails on a negative slack, or unless
# every macro clock pin is behind a gate of its own.
source [file join [file dirname [info script]] final_timing.tcl]

set delay [expr {$view_corner eq "slow" ? "max" : "min"}]
set report $out_dir/reports/gates_$view_corner.rpt
set channel [open $report w]
set header [format "%-62s %-5s %9s %11s %10s" gate pin slack_ps gate_clk_ps pin_clk_ps]
puts $channel "Macro clock gates at the $view_corner corner, [expr {$delay eq "max" ? "setup" : "hold"}], [file tail $sdc_file]"
puts $channel $header
puts $header

set gated 0
set failed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate {}
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
      }
    }
    if {$gate eq {}} {
      puts "gate_report: [$inst getName]/$pin_name is not behind a clock gate"
      incr failed
      continue
    }
    incr gated
    set path [lindex [find_timing_paths -to [get_pins $gate/ENA] -path_delay $delay] 0]
    if {$path eq {}} {
      puts "gate_report: no timed path to $gate/ENA"
      incr failed
      continue
    }
    set slack [get_property $path slack]
    set gate_clock [get_property [get_pins $gate/CLK] arrival_[expr {$delay}]_rise]
    set pin_clock [get_property [get_pins [$inst getName]/$pin_name] arrival_[expr {$delay}]_rise]
    set line [format "%-62s %-5s %9.1f %11.1f %10.1f" $gate $pin_name $slack $gate_clock $pin_clock]
    puts $channel $line
    puts $line
    if {$slack < 0} {
      incr failed
    }
  }
}
close $channel
puts "gate_report: $gated macro clock pins behind a gate, $failed failed"
if {$gated == 0 || $failed > 0} {
  exit 1
}
