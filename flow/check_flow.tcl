# ==============================================================================
#  check_flow.tcl              Constraints, macros and supplies of the placed design
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/setup.tcl

set failures 0
proc fail {text} {
  global failures
  puts "check_flow: FAIL $text"
  incr failures
}
set mode [file rootname [file tail $::env(SDC_FILE)]]

# Constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
    fail "$mode constraint: $line"
  }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_report [sta::redirect_string_end]
# The timer lists endpoints that only a set_max_delay bounds (the reset
# synchronizers' first stages, the scan inputs); those with a timed path pass.
set unbounded {}
foreach {all name} [regexp -all -inline {\n  (\S+)} $setup_report] {
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    lappend unbounded $name
  }
}
if {[llength $unbounded]} {
  fail "$mode: [llength $unbounded] unconstrained endpoints, such as [join [lrange $unbounded 0 19] {, }]"
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  fail "no macros found"
}

# Legal placement
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# Supplies: every supply pin on its net, and each net one connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures in $mode"
  exit 1
}
puts "check_flow: PASS in $mode, [llength $boxes] macros, constraints and supplies clean"
