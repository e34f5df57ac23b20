# ==============================================================================
#  2_floorplan.tcl             Floorplan stage
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

source $flow_dir/scan_swap.tcl
source $flow_dir/floorplan.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/2_floorplan.odb
