# ==============================================================================
#  clock_ir.tcl                Static IR drop at the clock-tree cells
# ==============================================================================

# Sign-off solves the grid at the peak-load power, so the specification's 1.5%
# at 1.25 times that power is held here as 1.2% at it.
set supply    1.2
set limit_pct 1.2
set limit     [expr {$supply * $limit_pct / 100.0}]

proc fail {text} {
  puts "check_clock_ir: FAIL $text"
  exit 1
}

foreach name {CHECK_DB IR_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CHECK_DB)]} {
  fail "$::env(CHECK_DB) is missing"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Clock-tree cells
# ------------------------------------------------------------------------------
# Every cell that drives a clock net: tree buffers and inverters, clock gates
# and the test clock multiplexers.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set clock_cells [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
    }
  }
}
if {[dict size $clock_cells] == 0} {
  fail "no clock-tree cells in $::env(CHECK_DB)"
}

# ------------------------------------------------------------------------------
#  Pin voltages
# ------------------------------------------------------------------------------
# drops: rail, cell, worst drop in volts. places: rail, cell, x and y in um.
set drops  [dict create]
set places [dict create]
foreach rail {VDD VSS} {
  set path [file join $::env(IR_DIR) $rail.voltage.csv]
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream  [open $path]
  set header  [split [gets $stream] ,]
  set columns [dict create]
  foreach wanted {Instance Voltage {X location} {Y location}} {
    set index [lsearch -exact $header $wanted]
    if {$index < 0} {
      fail "$path has no column $wanted"
    }
    dict set columns $wanted $index
  }

  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} {
      fail "$path: unparsed line: $line"
    }
    set cell  [string map {\\ {}} [lindex $fields [dict get $columns Instance]]]
    set volts [lindex $fields [dict get $columns Voltage]]
    if {![string is double -strict $volts]} {
      fail "$path: voltage not a number: $line"
    }
    if {$rail eq "VDD" && $volts > $supply + 1e-6} {
      fail "$path: $volts V is above the supply of $supply V"
    }
    incr rows
    if {![dict exists $clock_cells $cell]} {
      continue
    }
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $drops $rail $cell] || $drop > [dict get $drops $rail $cell]} {
      dict set drops  $rail $cell $drop
      dict set places $rail $cell [list [lindex $fields [dict get $columns {X location}]] \
                                        [lindex $fields [dict get $columns {Y location}]]]
    }
  }
  close $stream
  if {$rows == 0} {
    fail "$path holds no pins"
  }
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_clock_ir: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ------------------------------------------------------------------------------
#  Worst cell of each rail
# ------------------------------------------------------------------------------
set failures {}
set results  {}
foreach rail {VDD VSS} {
  set missing [lmap cell [dict keys $clock_cells] {
    expr {[dict exists $drops $rail $cell] ? [continue] : $cell}
  }]
  if {[llength $missing]} {
    lappend failures "[llength $missing] clock-tree cells have no $rail voltage, [lindex $missing 0] first"
    continue
  }

  set worst_cell {}
  set worst_drop -1.0
  dict for {cell drop} [dict get $drops $rail] {
    if {$drop > $worst_drop} {
      set worst_cell $cell
      set worst_drop $drop
    }
  }
  lassign [dict get $places $rail $worst_cell] x y
  set text [format "%s %.2f mV (%.2f%%) at %s %s (%s, %s)" $rail [expr {1e3 * $worst_drop}] \
    [expr {100.0 * $worst_drop / $supply}] [dict get $clock_cells $worst_cell] $worst_cell $x $y]
  lappend results $text
  if {$worst_drop > $limit} {
    lappend failures "$text, over $limit_pct%"
  }
}

set summary [format "%d clock-tree cells, limit %.1f mV (%.1f%%)" [dict size $clock_cells] [expr {1e3 * $limit}] $limit_pct]
if {[llength $failures]} {
  puts "check_clock_ir: FAIL [join $failures {; }]; $summary"
  exit 1
}
puts "check_clock_ir: PASS [join $results {; }]; $summary"
