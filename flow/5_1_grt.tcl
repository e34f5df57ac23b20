# ==============================================================================
#  5_1_grt.tcl                 Global routing stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB)         $::env(RESULTS_DIR)/4_cts.odb
set ::env(CLOCK_TREE_BUILT) 1
source $flow_dir/setup.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ------------------------------------------------------------------------------
#  Layers and capacity
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
#  Global route and repair on its wires
# ------------------------------------------------------------------------------
# A route that leaves any edge short of tracks stops the stage here. The
# router itself goes on from such a route, so the stage stops on its figure.
# The router writes its congestion report only for a route that overflows, so
# a report of an earlier run is taken away first.
set congestion_report $reports_dir/5_1_grt_congestion.rpt
file delete -force $congestion_report
sta::redirect_string_begin
global_route -verbose -congestion_report_file $congestion_report
set route_messages [sta::redirect_string_end]
puts -nonewline $route_messages
lassign [route_overflow $route_messages] adjusted_overflow tracks_short
puts "5_1_grt: overflow $adjusted_overflow tracks over the adjusted capacity, $tracks_short beyond the real tracks"
if {$tracks_short > 0} {
  error "5_1_grt: some gcell edges have more wires than free tracks"
}
estimate_parasitics -global_routing
puts [format "5_1_grt: before repair, setup wns %.3f ns, hold wns %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
sta::redirect_string_begin
global_route -end_incremental
set route_messages [sta::redirect_string_end]
puts -nonewline $route_messages
lassign [route_overflow $route_messages] final_overflow final_short
puts "5_1_grt: at the end, overflow $final_overflow tracks over the adjusted capacity, $final_short beyond the real tracks"
if {$final_short > 0} {
  error "5_1_grt: after repair some gcell edges have more wires than free tracks"
}
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_db $results_dir/5_1_grt.odb
write_def $results_dir/5_1_grt.def
write_guides $results_dir/5_1_grt.guide

set stage 5_1_grt
source $flow_dir/report_stage.tcl
puts "5_1_grt: [check_antennas -report_file $reports_dir/5_1_grt_antenna.rpt] antenna violations"

# ------------------------------------------------------------------------------
#  Figures for detailed routing
# ------------------------------------------------------------------------------
set summary [open $results_dir/5_1_grt.summary w]
puts $summary "adjusted_overflow $adjusted_overflow"
puts $summary "tracks_short      $tracks_short"
puts $summary "final_overflow    $final_overflow"
puts $summary "final_short       $final_short"
puts $summary [format "setup_wns_ns      %.3f" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [lindex $scenes 0]] max]}]]
puts $summary [format "hold_wns_ns       %.3f" [expr {1e9 * [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack_scene [sta::find_scene $scene] min}]]}]]

# Standard cells and macros over the core
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts $summary [format "utilization_pct   %.1f" [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]]
close $summary
