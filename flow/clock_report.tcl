# ==============================================================================
#  clock_report.tcl            Insertion delay, skew and SRAM clock advance
# ==============================================================================

# Arrivals are midway between early and late, as the port budgets count them.
# The slew is the largest at a register clock pin in any scene of the mode.
# Macros and clock gates are no sinks of the tree and are left out of the
# registers; the SRAM clock pins are given against the registers' mean.

set report [open $reports_dir/${stage}_clocks.rpt w]
puts $report [format "%-10s  %-9s  %9s  %8s  %8s  %8s  %8s  %10s  %21s" \
  scene clock registers "min ns" "mean ns" "max ns" "skew ns" "slew ns" "SRAM advance ns"]

foreach scene $scenes {
  if {[llength $modes] > 1} {
    set_mode [sta::scene_mode_name [sta::find_scene $scene]]
  }
  foreach clock [all_clocks] {
    set name      [get_name $clock]
    set registers {}
    set macros    {}
    set slew      0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {lgcp} [get_property $cell ref_name]]} {
        continue
      }
      set arrival [clock_arrival $pin $name $scene]
      if {![llength $arrival]} {
        continue
      }
      set mid_arrival [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $mid_arrival
      } else {
        lappend registers $mid_arrival
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    if {![llength $registers]} {
      puts $report [format "%-10s  %-9s  %9d  no tree" $scene $name 0]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set advance ""
    if {[llength $macros]} {
      set advance [format "%.3f to %.3f" [expr {$mean - [tcl::mathfunc::max {*}$macros]}] \
                                         [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
    }
    set line [format "%-10s  %-9s  %9d  %8.3f  %8.3f  %8.3f  %8.3f  %10.3f  %21s" \
      $scene $name [llength $registers] $low $mean $high [expr {$high - $low}] $slew $advance]
    puts $report $line
    puts "$stage: clock $line"
  }
}
if {[llength $modes] > 1} {
  set_mode [lindex $modes 0]
}
close $report
