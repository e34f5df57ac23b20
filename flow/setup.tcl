# ==============================================================================
#  setup.tcl                   Libraries, design and constraints
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set design       $::env(DESIGN_NAME)
set results_dir  $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef

# Timing views
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# Design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Constraints, with their warnings kept for the flow checks
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

# Wire parasitics
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
