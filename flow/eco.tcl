# ==============================================================================
#  eco.tcl                     Repairs on the routed database
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB)         $::env(RESULTS_DIR)/5_2_route.odb
set ::env(CLOCK_TREE_BUILT) 1
source $flow_dir/setup.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# Every cell but the fillers, with its master and place
proc layout_digest {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
#  What the route left
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
foreach scene $scenes {
  puts [format "eco: before, %-10s setup wns %7.3f ns, hold wns %7.3f ns" $scene \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
}
set digest [layout_digest]

# A sink that the tree reaches only over a macro can see more slew on the
# routed wire than the tree's estimate gave. Its buffer is sized up once.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  set worst  0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  set index [expr {$driver eq "" ? -1 : [lsearch -exact $cts_buffers [[$driver getMaster] getName]]}]
  if {$worst > $eco_clock_slew && $index >= 0 && $index < [llength $cts_buffers] - 1} {
    lappend clock_drivers [list $driver [lindex $cts_buffers [expr {$index + 1}]]]
  }
}

# ------------------------------------------------------------------------------
#  Setup, hold and slew repair
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
remove_fillers
global_route -start_incremental
foreach entry $clock_drivers {
  replace_cell [sta::db_inst_to_sta [lindex $entry 0]] [lindex $entry 1]
}
puts "eco: [llength $clock_drivers] clock buffers sized up for the slew of their sinks"
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
#  Route the changes
# ------------------------------------------------------------------------------
# The router loads the standing wires and routes only what the repairs left
# open, so it runs even when nothing changed, to count what is left.
set changed 0
set after   [layout_digest]
dict for {name cell} $after {
  if {![dict exists $digest $name] || [dict get $digest $name] != $cell} {
    incr changed
  }
}
puts "eco: $changed cells added, moved or resized, [expr {[dict size $digest] + $changed - [dict size $after]}] removed"
detailed_route -output_drc $reports_dir/6_final_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $reports_dir/6_final_antenna.rpt]
for {set round 0} {$antennas && $round < 3} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports_dir/6_final_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
  set antennas [check_antennas -report_file $reports_dir/6_final_antenna.rpt]
}
puts "eco: [drt::detailed_route_num_drvs] routing violations, $antennas antenna violations"
check_placement -verbose

write_db $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# ------------------------------------------------------------------------------
#  Reports on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set stage 6_final
source $flow_dir/report_stage.tcl
