# ==============================================================================
#  window_power.tcl            Timer power of every instance in each window
# ==============================================================================

proc fail {text} {
  puts "check_window_ir: FAIL $text"
  exit 1
}

foreach name {WINDOW_DEF WINDOW_SPEF WINDOW_MODES WINDOW_DIR POWER_DIR POWER_SCOPE SDC_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(WINDOW_DEF) $::env(WINDOW_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ------------------------------------------------------------------------------
#  Design at the typical corner
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_typ_1p20V_25C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(WINDOW_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Power of each instance in each window
# ------------------------------------------------------------------------------
foreach mode $::env(WINDOW_MODES) {
  set vcd [file join $::env(POWER_DIR) $mode.vcd]
  if {![file readable $vcd]} {
    fail "$vcd is missing"
  }
  # A window dumped from another top names its own scope
  set scope $::env(POWER_SCOPE)
  if {[info exists ::env(POWER_SCOPE_$mode)]} {
    set scope $::env(POWER_SCOPE_$mode)
  }

  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {\nvcd +([0-9]+)} $annotation -> annotated] ||
      ![regexp {\nunannotated +([0-9]+)} $annotation -> unannotated] ||
      $annotated < 0.95 * ($annotated + $unannotated)} {
    fail "$mode: the dump gives the activity of too few pins: [string map {\n { }} [string trim $annotation]]"
  }

  set lines {}
  set cells 0.0
  set srams 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set timed  [sta::find_instance [$inst getName]]
    if {$timed eq "NULL" || $timed eq ""} {
      fail "$mode: the timer has no instance [$inst getName]"
    }
    set watts [lindex [sta::instance_power $timed [sta::cmd_scene]] 3]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set srams [expr {$srams + $watts}]
    } else {
      set cells [expr {$cells + $watts}]
    }
    lappend lines "[$inst getName]\t$master\t$watts"
  }

  # The instances must add up to the design's own total.
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  if {abs($cells + $srams - $total) > 1e-3 * $total} {
    fail [format "%s: the instances add up to %.3f mW, the design to %.3f mW" $mode \
      [expr {1e3 * ($cells + $srams)}] [expr {1e3 * $total}]]
  }

  set stream [open [file join $::env(WINDOW_DIR) $mode.power] w]
  puts $stream [format "cells_mw %.4f srams_mw %.4f instances %d" [expr {1e3 * $cells}] [expr {1e3 * $srams}] [llength $lines]]
  puts $stream [join $lines \n]
  close $stream
  puts [format "check_window_ir: %s priced, cells %.2f mW, SRAMs by the timer %.2f mW, %d instances" $mode \
    [expr {1e3 * $cells}] [expr {1e3 * $srams}] [llength $lines]]
}
