# ==============================================================================
#  mode_power.tcl              Power of each mode against the peak load
# ==============================================================================

proc fail {text} {
  puts "check_modes_power: FAIL $text"
  exit 1
}

foreach name {POWER_DEF POWER_DIR POWER_MODES POWER_SCOPE POWER_SPEF SDC_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set power_dir $::env(POWER_DIR)
set modes     $::env(POWER_MODES)
set peak_mode [lindex $modes 0]

# ------------------------------------------------------------------------------
#  Design at the typical corner
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_typ_1p20V_25C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MASTER).lef
if {![file readable $::env(POWER_DEF)]} {
  fail "$::env(POWER_DEF) is missing"
}
read_def $::env(POWER_DEF)

# The clocks are propagated through the routed tree, so that every clock pin
# sees the slew of the buffer that drives it and not an ideal edge.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's extraction at the typical corner. An estimate from the placement
# priced the clock tree 39% lower at the peak load (2.1 against 3.5 mW).
if {![file readable $::env(POWER_SPEF)]} {
  fail "$::env(POWER_SPEF) is missing"
}
read_spef $::env(POWER_SPEF)

# ------------------------------------------------------------------------------
#  Power of each window
# ------------------------------------------------------------------------------
# The timer gives the cells. The SRAMs are charged from their counted accesses
# and pin transitions instead (macro_energy.py), so the timer's macro group is
# left out.
foreach mode $modes {
  set vcd  [file join $power_dir $mode.vcd]
  set sram [file join $power_dir $mode.macro]
  foreach path [list $vcd $sram] {
    if {![file readable $path]} {
      fail "$path is missing"
    }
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

  set groups [sta::design_power [sta::cmd_scene]]
  set total  [lindex $groups 3]
  set macro  [lindex $groups 19]
  set stream [open $sram]
  set line   [gets $stream]
  close $stream
  if {![regexp {^macro_mw ([0-9.]+) accesses ([0-9]+) .* pins_mw ([0-9.]+) busiest_macro_mw ([0-9.]+)$} $line -> sram_mw accesses pins_mw busiest_mw]} {
    fail "$sram: unparsed line: $line"
  }
  set cells($mode) [expr {1e3 * ($total - $macro)}]

  # Spare cells, their tie cells included
  set spare_mw 0.0
  foreach cell [get_cells -quiet spare_*] {
    set spare_mw [expr {$spare_mw + 1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }

  # The read data wires and the leakage stay the timer's
  set srams($mode) [expr {$sram_mw + 1e3 * ([lindex $groups 17] + [lindex $groups 18])}]
  set power($mode) [expr {$cells($mode) + $srams($mode)}]
  puts [format "check_modes_power: %s in mW: clock tree %.2f, registers %.2f, logic %.2f, SRAMs %.2f (pins %.2f), one SRAM at most %.2f, spare cells %.3f" \
    $mode [expr {1e3 * [lindex $groups 15]}] [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
    $srams($mode) $pins_mw $busiest_mw $spare_mw]
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_modes_power: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ------------------------------------------------------------------------------
#  Each mode at most the peak load
# ------------------------------------------------------------------------------
# A frame scan must stay at 95% of the peak load or below, so that the margin
# covers what its zero-delay activity leaves out in the filter lanes.
set over {}
set words {}
foreach mode $modes {
  set word [format "%s %.2f mW (cells %.2f, SRAMs %.2f)" $mode $power($mode) $cells($mode) $srams($mode)]
  if {$mode eq $peak_mode} {
    lappend words $word
    continue
  }
  set share [expr {[string match scan* $mode] ? 0.95 : 1.0}]
  lappend words [format "%s, %.0f%% of %s" $word [expr {100.0 * $power($mode) / $power($peak_mode)}] $peak_mode]
  if {$power($mode) > $share * $power($peak_mode)} {
    lappend over $mode
  }
}
if {[llength $over]} {
  puts "check_modes_power: FAIL [join $over {, }] above the peak load, or above 95% of it for a frame scan; [join $words {; }]"
  exit 1
}
puts "check_modes_power: PASS [join $words {; }]"
