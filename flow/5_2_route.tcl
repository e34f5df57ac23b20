# ==============================================================================
#  5_2_route.tcl               Detailed routing stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB)         $::env(RESULTS_DIR)/5_1_grt.odb
set ::env(CLOCK_TREE_BUILT) 1
source $flow_dir/setup.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ------------------------------------------------------------------------------
#  Global route verdict
# ------------------------------------------------------------------------------
# The global route stops on overflow, so only its timing is judged here.
set source [open $results_dir/5_1_grt.summary]
set verdict [dict create {*}[read $source]]
close $source
if {[dict get $verdict setup_wns_ns] < $route_setup_floor} {
  error "5_2_route: setup misses by [dict get $verdict setup_wns_ns] ns at global route"
}

# ------------------------------------------------------------------------------
#  Fill and detailed route
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "5_2_route: $violations routing violations"

# Antennas left on the detailed routes get diodes and are routed again; a
# rerouted net can break the rule anew, so this takes up to three rounds.
set antennas [check_antennas -report_file $reports_dir/5_2_route_antenna.rpt]
for {set round 0} {$antennas && $round < 3} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports_dir/5_2_route_antenna.rpt]
}
puts "5_2_route: $violations routing violations, $antennas antenna violations"

write_db $results_dir/5_2_route.odb

# ------------------------------------------------------------------------------
#  Reports on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set stage 5_2_route
source $flow_dir/report_stage.tcl
