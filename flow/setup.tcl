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

# Modes, one for each constraint file with the functional one first, and
# corners, both unless CORNERS names one
set sdc_files  [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : $::env(SDC_FILE)}]
set modes      [lmap sdc $sdc_files {lindex [split [file tail $sdc] .] end-1}]
set corners    [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set cell_views [dict create slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_views [dict create slow ${sram_master}_slow_1p08V_125C fast ${sram_master}_fast_1p32V_m55C]

# Timing views. The SRAM views state the read data's capacitance limit as
# 6.4e-14 in a library counted in pF, where their delay tables reach 0.064 pF.
# The flow reads copies with 0.064, so that repairs do not chase a limit of 0.
file mkdir $results_dir/views
if {[llength $modes] == 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set view   [dict get $sram_views $corner]
  set source [open $platform_dir/lib/$view.lib]
  set text   [regsub -all {max_capacitance *: *"6.4e-14"} [read $source] {max_capacitance : "0.064"}]
  close $source
  set copy   [file join $results_dir views $view.lib]
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy

  set liberty_corner [expr {[llength $modes] == 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$liberty_corner $platform_dir/lib/[dict get $cell_views $corner].lib
  read_liberty {*}$liberty_corner $copy
}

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

# Scenes: the corners alone with one mode, MODE_CORNER with several
if {[llength $modes] > 1} {
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [list [dict get $cell_views $corner] [dict get $sram_views $corner]]
    }
  }
}
set scenes [lmap scene [sta::scenes] {$scene name}]

# Constraints, with their warnings kept for the flow checks. Behind the clock
# tree the port delays count from the registers' mean clock arrival, so the
# files are read again once it is built.
proc read_constraints {} {
  global sdc_files modes
  if {[llength $modes] == 1} {
    read_sdc [lindex $sdc_files 0]
    return
  }
  foreach mode $modes sdc $sdc_files {
    read_sdc -mode $mode $sdc
  }
  set_mode [lindex $modes 0]
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
sta::redirect_string_begin
read_constraints
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

# Early and late arrival of a clock's rising edge at a pin, in one scene
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early]} {
    return [list $early $late]
  }
  return {}
}

# Wire parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

source $::env(PNR_HOOKS)

set_dont_use $dont_use_cells
