# ==============================================================================
#  window_ir.tcl               Static IR drop at the load of each window
# ==============================================================================

# The specification's limits hold at 1.25 times the load. A window is solved
# at its own power, so they are held here as 1.6% a rail and 1.2% at every
# clock-tree cell.
set supply          1.2
set rail_limit_pct  1.6
set clock_limit_pct 1.2
set rail_limit      [expr {$supply * $rail_limit_pct / 100.0}]
set clock_limit     [expr {$supply * $clock_limit_pct / 100.0}]
set sram_master     $::env(SRAM_MASTER)

proc fail {text} {
  puts "check_window_ir: FAIL $text"
  exit 1
}

foreach name {WINDOW_DEF WINDOW_MODES WINDOW_DIR VOLTAGE_DIR FLOW_HOME MACRO_EXTRA_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set window_dir $::env(WINDOW_DIR)
set modes      $::env(WINDOW_MODES)
set peak_mode  [lindex $modes 0]
set extra_mw   $::env(MACRO_EXTRA_MW)
if {![string is double -strict $extra_mw]} {
  fail "MACRO_EXTRA_MW is not a number: $extra_mw"
}
if {![file readable $::env(WINDOW_DEF)]} {
  fail "$::env(WINDOW_DEF) is missing"
}

# ------------------------------------------------------------------------------
#  Routed design
# ------------------------------------------------------------------------------
# No Liberty is read here. The solver adds the timer's own power of a cell to
# any power set for it, so each window is priced beforehand
# (window_power.tcl) and every instance is then set from that list.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(WINDOW_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
#  Rails, SRAMs and clock-tree cells
# ------------------------------------------------------------------------------
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend rails [$net getName]
  }
}

# srams: plain name, database name
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set srams [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}
if {[dict size $srams] != 12} {
  fail "[dict size $srams] instances of $sram_master, not 12"
}

# Every cell that drives a clock net, as check-clock-ir finds them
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
  fail "no clock-tree cells in $::env(WINDOW_DEF)"
}

# ------------------------------------------------------------------------------
#  Counted SRAM power of each window
# ------------------------------------------------------------------------------
# busy: mode, SRAM, power over the span of its own accesses in mW.
# idle: mode, SRAM, power of its clock edges without an access, over the
# window. spans: mode, SRAM, first and last access in ns.
set busy  [dict create]
set idle  [dict create]
set spans [dict create]
foreach mode $modes {
  set path [file join $window_dir $mode.macros]
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream [open $path]
  set header [gets $stream]
  if {![regexp {^macro_mw ([0-9.]+) accesses ([0-9]+) macros ([0-9]+) window_ns ([0-9.]+) .* busiest_macro_mw ([0-9.]+)$} \
          $header -> sram_mw($mode) accesses count window_ns($mode) busiest_mw($mode)]} {
    fail "$path: unparsed line: $header"
  }
  while {[gets $stream line] >= 0} {
    if {![regexp {^macro (\S+) busy_mw ([0-9.]+) idle_mw ([0-9.]+) accesses ([0-9]+) from_ns ([0-9.]+) to_ns ([0-9.]+)$} \
            $line -> sram busy_mw idle_mw number from_ns to_ns]} {
      fail "$path: unparsed line: $line"
    }
    if {![dict exists $srams $sram]} {
      fail "$path: $sram is not an SRAM of the design"
    }
    dict set busy  $mode $sram $busy_mw
    dict set idle  $mode $sram $idle_mw
    if {$number > 1} {
      dict set spans $mode $sram [list $from_ns $to_ns]
    }
  }
  close $stream
  foreach sram [dict keys $srams] {
    if {![dict exists $busy $mode $sram]} {
      fail "$path has no line for $sram"
    }
  }
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_window_ir: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# ------------------------------------------------------------------------------
#  Supply taps
# ------------------------------------------------------------------------------
# The solver feeds each rail over its block pins, which must be the five taps
# on TopMetal2, three on the north edge and two on the south.
foreach rail {VDD VSS} {
  if {$rail ni $rails} {
    fail "no $rail among the rails to solve ([join $rails {, }])"
  }
  set north 0
  set south 0
  set others {}
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal2"} {
          lappend others "$layer ([expr {[$box xMin] / 1e3}], [expr {[$box yMin] / 1e3}])"
        } elseif {[$box yMax] == [$die yMax]} {
          incr north
        } elseif {[$box yMin] == [$die yMin]} {
          incr south
        } else {
          lappend others "TopMetal2 off the edges ([expr {[$box xMin] / 1e3}], [expr {[$box yMin] / 1e3}])"
        }
      }
    }
  }
  if {$north != 3 || $south != 2 || [llength $others]} {
    fail "$rail is fed at $north taps on the north edge and $south on the south, not 3 and 2[join [lmap place $others {string cat ", a pin on $place"}] {}]"
  }
}

foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {[[$block findNet $rail] getSigType] eq "POWER" ? $supply : 0.0}]
}

# ------------------------------------------------------------------------------
#  Solve
# ------------------------------------------------------------------------------
# Reads a voltage file and gives the worst pin, the worst clock-tree cell and
# the worst supply terminal of the SRAMs named, each as drop, name, x and y.
proc worst_pins {path rail sram_names} {
  global supply clock_cells
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream  [open $path]
  set header  [split [gets $stream] ,]
  set columns [dict create]
  foreach wanted {Instance Terminal Voltage {X location} {Y location}} {
    set index [lsearch -exact $header $wanted]
    if {$index < 0} {
      fail "$path has no column $wanted"
    }
    dict set columns $wanted $index
  }

  set worst [list -1.0 {} {} {}]
  set clock [list -1.0 {} {} {}]
  set sram  [list -1.0 {} {} {}]
  set seen  [dict create]
  set rows  0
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
    set drop  [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    set place [list [lindex $fields [dict get $columns {X location}]] [lindex $fields [dict get $columns {Y location}]]]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $cell {*}$place]
    }
    if {[dict exists $clock_cells $cell]} {
      dict set seen $cell 1
      if {$drop > [lindex $clock 0]} {
        set clock [list $drop $cell {*}$place]
      }
    }
    if {$cell in $sram_names && $drop > [lindex $sram 0]} {
      set sram [list $drop "$cell [lindex $fields [dict get $columns Terminal]]" {*}$place]
    }
  }
  close $stream
  if {$rows == 0} {
    fail "$path holds no pins"
  }
  if {[dict size $seen] != [dict size $clock_cells]} {
    fail "$path: [expr {[dict size $clock_cells] - [dict size $seen]}] clock-tree cells have no voltage"
  }
  if {[llength $sram_names] && [lindex $sram 0] < 0} {
    fail "$path: no supply terminal of [lindex $sram_names 0]"
  }
  return [list $worst $clock $sram]
}

proc bank {sram} {
  return [expr {[regexp {g_bank\[([0-9]+)\]} $sram -> number] ? $number : $sram}]
}

proc millivolts {drop} {
  return [format "%.2f mV (%.2f%%)" [expr {1e3 * $drop}] [expr {100.0 * $drop / $::supply}]]
}

set failures {}
set solved   [dict create]
set worst_of [dict create]
foreach mode $modes {
  set path [file join $window_dir $mode.power]
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set stream [open $path]
  set header [gets $stream]
  if {![regexp {^cells_mw ([0-9.]+) srams_mw ([0-9.]+) instances ([0-9]+)$} $header -> cells_mw timer_mw count]} {
    fail "$path: unparsed line: $header"
  }
  set timer [dict create]
  set rows  0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master watts
    if {![string is double -strict $watts] || [llength [split $line \t]] != 3} {
      fail "$path: unparsed line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$path: no instance $name in $::env(WINDOW_DEF)"
    }
    if {$master eq $sram_master} {
      dict set timer [string map {\\ {}} $name] [expr {1e3 * $watts}]
    } else {
      set_pdnsim_inst_power -inst $name -power $watts
    }
    incr rows
  }
  close $stream
  if {$rows != $count || $rows != [llength [$block getInsts]]} {
    fail "$path prices $rows instances, not the [llength [$block getInsts]] of the design"
  }
  if {[dict size $timer] != [dict size $srams]} {
    fail "$path prices [dict size $timer] SRAMs, not [dict size $srams]"
  }

  # The peak load is priced as the sign-off command prices it, the timer's
  # figure of each SRAM and the configuration's addition, so that its solve
  # can be set beside the command's. Every other window takes the counted
  # accesses, each SRAM at its own figure in each pass of the window.
  set power [dict create]
  if {$mode eq $peak_mode} {
    dict for {sram timer_sram_mw} $timer {
      dict set power $sram [expr {$timer_sram_mw + $extra_mw}]
    }
    set passes [list [dict keys $srams]]
    puts [format "check_window_ir: %s priced as the sign-off command prices it: cells %.2f mW, SRAMs %.2f mW (timer %.2f, %.2f mW added to each)" \
      $mode $cells_mw [expr {$timer_mw + [dict size $srams] * $extra_mw}] $timer_mw $extra_mw]
  } else {
    # A pass is a set of SRAMs whose spans of accesses overlap.
    if {![dict exists $spans $mode]} {
      fail "$mode: no SRAM is accessed in the window"
    }
    set order  [lsort -real -index 1 [lmap {sram span} [dict get $spans $mode] {list $sram [lindex $span 0] [lindex $span 1]}]]
    set passes {}
    set pass   {}
    set end    -1.0
    foreach entry $order {
      lassign $entry sram from to
      if {[llength $pass] && $from > $end} {
        lappend passes $pass
        set pass {}
      }
      lappend pass $sram
      set end [expr {max($end, $to)}]
    }
    if {[llength $pass]} {
      lappend passes $pass
    }
    puts [format "check_window_ir: %s: cells %.2f mW, SRAMs %.2f mW over %.0f ns in %d passes, one SRAM at most %.2f mW" \
      $mode $cells_mw $sram_mw($mode) $window_ns($mode) [llength $passes] $busiest_mw($mode)]
  }

  set number 0
  foreach pass $passes {
    incr number
    set total_mw $cells_mw
    set busiest  0.0
    dict for {sram name} $srams {
      if {$mode eq $peak_mode} {
        set load_mw [dict get $power $sram]
      } elseif {$sram in $pass} {
        set load_mw [dict get $busy $mode $sram]
      } else {
        set load_mw [dict get $idle $mode $sram]
      }
      set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $load_mw}]
      set total_mw [expr {$total_mw + $load_mw}]
      if {$sram in $pass} {
        set busiest [expr {max($busiest, $load_mw)}]
      }
    }

    set words {}
    foreach rail $rails {
      set path [file join $::env(VOLTAGE_DIR) ${mode}_${number}_$rail.voltage.csv]
      file delete -force $path
      analyze_power_grid -net $rail -voltage_file $path
      lassign [worst_pins $path $rail $pass] worst clock sram
      lassign $worst drop cell x y
      lassign $clock clock_drop clock_cell clock_x clock_y
      lappend words [format "%s %s at %s (%s, %s), busy SRAMs %s at %s, clock-tree cell %s at %s %s (%s, %s)" \
        $rail [millivolts $drop] $cell $x $y [millivolts [lindex $sram 0]] [lindex $sram 1] \
        [millivolts $clock_drop] [dict get $clock_cells $clock_cell] $clock_cell $clock_x $clock_y]
      set label "$mode pass $number $rail"
      if {$drop > $rail_limit} {
        lappend failures "$label [millivolts $drop] at $cell, over $rail_limit_pct%"
      }
      if {$clock_drop > $clock_limit} {
        lappend failures "$label clock-tree cell $clock_cell [millivolts $clock_drop], over $clock_limit_pct%"
      }
      foreach {key value} [list rail $drop clock $clock_drop] {
        if {![dict exists $worst_of $key $rail] || $value > [lindex [dict get $worst_of $key $rail] 0]} {
          dict set worst_of $key $rail [list $value "$mode pass $number"]
        }
      }
      dict set solved $mode $number $rail 1
    }
    puts [format "check_window_ir: %s pass %d, banks %s at %.2f mW at most, %.2f mW in all: %s" \
      $mode $number [join [lsort -integer [lmap sram $pass {bank $sram}]] {, }] $busiest $total_mw [join $words {; }]]
  }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
foreach mode $modes {
  if {![dict exists $solved $mode]} {
    lappend failures "$mode was not solved"
    continue
  }
  dict for {number rails_solved} [dict get $solved $mode] {
    foreach rail {VDD VSS} {
      if {![dict exists $rails_solved $rail]} {
        lappend failures "$mode pass $number has no $rail solve"
      }
    }
  }
}

set summary [format "limits %.1f mV (%.1f%%) a rail and %.1f mV (%.1f%%) at the clock-tree cells" \
  [expr {1e3 * $rail_limit}] $rail_limit_pct [expr {1e3 * $clock_limit}] $clock_limit_pct]
if {[llength $failures]} {
  puts "check_window_ir: FAIL [join $failures {; }]; $summary"
  exit 1
}
set words {}
foreach rail {VDD VSS} {
  lassign [dict get $worst_of rail $rail] drop where
  lassign [dict get $worst_of clock $rail] clock_drop clock_where
  lappend words "$rail [millivolts $drop] in $where, clock-tree cell [millivolts $clock_drop] in $clock_where"
}
puts "check_window_ir: PASS [join $words {; }]; $summary"
