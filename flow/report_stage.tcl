# ==============================================================================
#  report_stage.tcl            Timing, limits and clocks of a stage
# ==============================================================================

# Expects stage, the name of the stage, and parasitics already estimated or
# extracted.

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ------------------------------------------------------------------------------
#  Timing in every mode and corner
# ------------------------------------------------------------------------------
set report [open $reports_dir/${stage}_timing.rpt w]
foreach scene $scenes {
  set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]
  set whs [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
  set ths [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]}]
  set line [format "%s: %-10s setup wns %7.3f ns tns %9.3f ns, hold wns %7.3f ns tns %9.3f ns" \
    $stage $scene $wns $tns $whs $ths]
  puts $line
  puts $report $line
}
close $report

foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $reports_dir/${stage}_timing.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $reports_dir/${stage}_timing.rpt
}
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
    >> $reports_dir/${stage}_timing.rpt
  report_checks -scenes $scene -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} \
    >> $reports_dir/${stage}_timing.rpt
}

# ------------------------------------------------------------------------------
#  Slew, capacitance and fanout
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_electrical.rpt
set violations 0
set source [open $reports_dir/${stage}_electrical.rpt]
foreach line [split [read $source] "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr violations
  }
}
close $source
puts "$stage: $violations slew, capacitance or fanout violations"

report_design_area > $reports_dir/${stage}_area.rpt
puts "$stage: [string trim [exec cat $reports_dir/${stage}_area.rpt]]"

# Clock figures only once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] clock_report.tcl]
}
