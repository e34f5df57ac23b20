# ==============================================================================
#  3_place.tcl                 Placement stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/setup.tcl

# First placement, to order the scan chains
global_placement -density $place_density {*}$place_options
source $flow_dir/scan_stitch.tcl
global_connect

# Placement with the chains in
global_placement -timing_driven -density $place_density {*}$place_options

# Constant pins onto tie cells beside them, before repair can buffer a
# constant net
source $flow_dir/ties.tcl
estimate_parasitics -placement

# Port buffers and electrical repair, scan enable tree included. The
# functional constraints hold scan_en and test_mode by case analysis, which
# leaves their nets unbuffered, so the analysis is lifted for this repair and
# read back after.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# Tie cells stay where legalization put them, since later stages legalize
# around new cells and could move one out of reach of its loads.
foreach inst $tie_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set stage 3_place
source $flow_dir/report_stage.tcl
puts [format "place: setup wns %.3f ns, tns %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
