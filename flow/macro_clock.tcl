# ==============================================================================
#  macro_clock.tcl             Early clock branch of the histogram SRAMs
# ==============================================================================

# Expects macro_clock_pins (pin and net pairs), the SRAM clock pins taken off
# the tree before it was built, and macro_clock_root, the pin that drove them.

# Midway between early and late, as the port budgets count it
proc mid_arrival {pin} {
  global clock_name timing_scene
  set arrival [clock_arrival $pin $clock_name $timing_scene]
  if {![llength $arrival]} {
    error "macro_clock: no rising edge of $clock_name at [get_full_name $pin]"
  }
  return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
}

proc branch_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {mid_arrival $pin}]]
}

proc input_pin {inst} {
  return [sta::db_to_sta_pin [$inst findITerm A]]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
#  Target arrival
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set root_net     [$macro_clock_root getNet]
set clock        [lindex [get_property [sta::db_to_sta_pin $macro_clock_root] clocks] 0]
set clock_name   [get_name $clock]
set timing_scene [lsearch -inline -glob $scenes *slow]

# Registers of the tree, without the macros and clock gates
set register_sum   0.0
set register_count 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [regexp {lgcp} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [clock_arrival $pin $clock_name $timing_scene]
  if {[llength $arrival]} {
    set register_sum [expr {$register_sum + ([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
set target        [expr {$register_mean - $macro_clock_advance}]
puts [format "macro_clock: %d registers of %s at %.3f ns in %s, SRAM clock pins aimed at %.3f ns" \
  $register_count $clock_name $register_mean $timing_scene $target]

# ------------------------------------------------------------------------------
#  Trunk: the root, channel B of each column, each channel
# ------------------------------------------------------------------------------
# Pins and macro edges by channel: banks 3m + p and 3(m + 1) + p face channel p
# of column m / 2.
set channels {}
foreach {iterm net} $macro_clock_pins {
  set inst [$iterm getInst]
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set column [expr {$bank / 6}]
  dict lappend channels "$column [expr {$bank % 3}]" $iterm
  $iterm connect $root_net
}

# One buffer between the facing clock pins of a channel
set branches {}
dict for {channel iterms} $channels {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign $channel column pair
  set name   "macro_clock_[lindex {west east} $column]_[string index abc $pair]"
  set pins   [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  dict set branches $channel [list $buffer $pins $x $y]
  set channel_centre($column,$pair) [list $x $y]
}

# One buffer a column beside that of channel B, which feeds channels A and C
# along the line of the clock pins
set column_inputs {}
foreach column {0 1} {
  set inputs {}
  dict for {channel branch} $branches {
    if {[lindex $channel 0] == $column} {
      lappend inputs [input_pin [lindex $branch 0]]
    }
  }
  set name "macro_clock_[lindex {west east} $column]"
  set buffer [insert_buffer -buffer_cell $macro_trunk_buffer -load_pins $inputs \
    -location $channel_centre($column,1) -buffer_name $name -net_name $name]
  lappend column_inputs [input_pin $buffer]
}

# One buffer beside the root
set box [[$macro_clock_root getInst] getBBox]
insert_buffer -buffer_cell $macro_trunk_buffer -load_pins $column_inputs \
  -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name macro_clock_trunk -net_name macro_clock_trunk

# ------------------------------------------------------------------------------
#  Delay cells ahead of each channel buffer, up to the target
# ------------------------------------------------------------------------------
# Each round puts the longest delay cell in front that does not pass the target
# by more than the tolerance; the channel buffer after it restores the edge.
dict for {channel branch} $branches {
  lassign $branch buffer pins x y
  set name [$buffer getName]
  for {set count 0} {$count < 8} {incr count} {
    estimate_parasitics -placement
    if {$target - [branch_arrival $pins] <= $macro_clock_tolerance} {
      break
    }
    set delay [insert_buffer -buffer_cell [lindex $macro_delay_cells 0] -load_pins [input_pin $buffer] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay]
    set fits 0
    foreach master $macro_delay_cells {
      replace_cell $delay $master
      estimate_parasitics -placement
      if {[branch_arrival $pins] <= $target + $macro_clock_tolerance} {
        set fits 1
        break
      }
    }
    if {!$fits} {
      # Even the shortest cell passes the target: take it out again.
      set input  [[$delay findITerm A] getNet]
      set output [[$delay findITerm X] getNet]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      [$buffer findITerm A] connect $input
      break
    }
  }
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
# The branch is kept from repairs, which would size it for setup or hold.
estimate_parasitics -placement
set misses 0
foreach inst [$block getInsts] {
  if {[string match macro_clock* [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
  }
}
dict for {channel branch} $branches {
  foreach pin [lindex $branch 1] {
    set arrival [mid_arrival $pin]
    puts [format "macro_clock: %-58s %.3f ns, %.3f ns ahead" [get_full_name $pin] $arrival \
      [expr {$register_mean - $arrival}]]
    if {abs($arrival - $target) > $macro_clock_tolerance} {
      incr misses
    }
  }
}
if {$misses} {
  puts "macro_clock: $misses SRAM clock pins miss the target by over $macro_clock_tolerance ns"
}
