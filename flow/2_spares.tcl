# ==============================================================================
#  2_spares.tcl                Spare cell stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/setup.tcl

source $flow_dir/spares.tcl

write_db $results_dir/2_spares.odb
