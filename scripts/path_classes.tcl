# ==============================================================================
#  path_classes.tcl            Worst setup path of each path class
# ==============================================================================

proc fail {text} {
  puts "path_classes: FAIL $text"
  exit 1
}

foreach name {PATHS_DEF PATHS_CORNER SDC_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef ""
if {[info exists ::env(PATHS_SPEF)]} {
  set spef $::env(PATHS_SPEF)
}
foreach path [concat [list $::env(PATHS_DEF) $::env(SDC_FILE)] $spef] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ------------------------------------------------------------------------------
#  Libraries, layout and constraints
# ------------------------------------------------------------------------------
set corner   $::env(PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views [dict create \
  typ_1p20V_25C   typ_1p20V_25C \
  slow_1p08V_125C slow_1p08V_125C \
  fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $sram_views $corner]} {
  fail "no views for corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_[dict get $sram_views $corner].lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(PATHS_DEF)

# A routed layout is timed on sign-off's parasitics with the built tree. A
# placed one has no tree, so its clocks stay ideal and its wires are estimated.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
  set source "parasitics of $spef"
} else {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate, ideal clocks"
}

# ------------------------------------------------------------------------------
#  Classes
# ------------------------------------------------------------------------------
# Each class is a set of endpoints, and some of its startpoints. The pairing
# class holds the residue loop too, so its worst path may be that loop's.
# The level's instance prefix from make (u_core. in serow_rue_lr, none in
# serow_rue). A class that it leaves empty fails below.
set prefix $::env(INSTANCE_PREFIX)
set macros     [get_cells -quiet ${prefix}g_bank*u_macro]
set macro_pins [get_pins -quiet -of_objects $macros]
proc macro_inputs {pattern} {
  return [get_pins -quiet -of_objects $::macros -filter "direction == input && name =~ $pattern"]
}
proc registers {pattern} {
  return [get_pins -quiet -of_objects [get_cells -quiet -hierarchical $pattern] -filter "name == D"]
}
proc gate_enables {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name =~ sg13g2_slgcp*"] \
            -filter "name == GATE"]
}

set classes [list \
  "read-modify-write loop"   [list -to [macro_inputs A_DIN*]] \
  "SRAM inputs"              [list -to [concat [macro_inputs A_ADDR*] [macro_inputs A_BM*] [macro_inputs {A_[MRW]EN}]]] \
  "SRAM read capture"        [list -from $macros -to [registers ${prefix}g_bank*rd_data*]] \
  "BIST enables and data"    [list -to [macro_inputs A_BIST*]] \
  "pairing residue loop"     [list -to [registers ${prefix}u_pairing.*residue*]] \
  "pairing"                  [list -to [registers ${prefix}u_pairing.*]] \
  "filter"                   [list -to [registers ${prefix}g_lane*u_filter_lane*]] \
  "peak picker"              [list -to [registers ${prefix}g_lane*u_peak_picker*]] \
  "clock-gate enables"       [list -to [gate_enables]] \
  "input ports"              [list -from [get_ports {ev_* res_ready}] -to [get_clocks core_clk]] \
  "output ports"             [list -from [get_clocks core_clk] -to [get_ports {ev_ready res_*}]] \
  "crossings"                [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
  "crossings, to the ring"   [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
]

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
puts "path_classes: $corner, $source"
set missing 0
foreach {name arguments} $classes {
  set empty 0
  foreach argument $arguments {
    if {![string match -* $argument] && [llength $argument] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    puts "path_classes: FAIL class '$name' matches no pin"
    incr missing
    continue
  }
  set path_ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    puts "path_classes: FAIL class '$name' has no timed path"
    incr missing
    continue
  }
  set worst [lindex $path_ends 0]
  puts [format "path_classes: %-24s %8.3f ns  %s -> %s" $name \
          [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

puts "path_classes: worst setup slack [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns"
if {$missing} {
  exit 1
}
