# ==============================================================================
#  3_spares.tcl                Spare cell stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/setup.tcl

source $flow_dir/spares.tcl
detailed_placement

# Fixed from here on, and held from repair and buffer removal. A held
# flip-flop or clock gate would stop the tree builder, so those stay free.
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
source $flow_dir/spare_chains.tcl
check_placement -verbose
global_connect

write_db $results_dir/3_spares.odb
write_def $results_dir/3_spares.def
write_verilog $results_dir/3_spares.v

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set stage 3_spares
source $flow_dir/report_stage.tcl
