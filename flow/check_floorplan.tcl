# ==============================================================================
#  check_floorplan.tcl         Placed design against floorplan and scan targets
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/3_spares.odb
source $flow_dir/setup.tcl

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != ""} {
  puts "check_floorplan: case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  incr failures
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------------------
#  Outline and utilization
# ------------------------------------------------------------------------------
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {[info exists aspect_ratio_range]} {
  lassign $aspect_ratio_range ratio_min ratio_max
  if {$ratio < $ratio_min || $ratio > $ratio_max} {
    fail [format "core aspect ratio %.3f, outside %.1f to %.1f" $ratio $ratio_min $ratio_max]
  }
} elseif {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "core aspect ratio %.3f, not %.1f" $ratio $aspect_ratio]
}
foreach side {xMin yMin} {
  if {abs([microns [$core $side]] - [microns [$die $side]] - $die_margin) > 0.001} {
    fail "core margin at $side is not $die_margin um"
  }
}

set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "utilization %.1f %%, outside %.0f +- %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

# ------------------------------------------------------------------------------
#  Macros: columns, pairs, orientation, grid
# ------------------------------------------------------------------------------
set grid  [$tech getManufacturingGrid]
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] != $sram_master ||
      ![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    fail "unexpected macro [$inst getName]"
    continue
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7 8 9 10 11}} {
  fail "banks found: [lsort -integer [dict keys $banks]]"
}

dict for {bank inst} $banks {
  set box        [$inst getBBox]
  set macropixel [expr {$bank / 3}]
  set column     [expr {$macropixel / 2}]
  set wanted     [expr {$macropixel % 2 ? "R0" : "MX"}]
  if {[$inst getOrient] != $wanted} {
    fail "bank $bank is [$inst getOrient], not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "bank $bank is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "bank $bank is off the manufacturing grid"
  }
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {($centre_x > ($core_x0 + $core_x1) / 2) != $column} {
    fail "bank $bank is in the wrong column"
  }
  set bottom($bank) [microns [$box yMin]]
  set top($bank)    [microns [$box yMax]]
  set left($bank)   [microns [$box xMin]]
  set right($bank)  [microns [$box xMax]]
  lappend column_banks($column) [list $bank $bottom($bank)]
}

# Channel of each bank from its place: the six banks of a column, counted from
# the south, face channels A, A, B, B, C, C. Bank 3m + p belongs in channel p,
# below it for even m.
foreach column [array names column_banks] {
  set rank 0
  foreach item [lsort -real -index 1 $column_banks($column)] {
    set bank [lindex $item 0]
    set channel_of($bank) [list $column [expr {$rank / 2}]]
    if {$rank / 2 != $bank % 3 || $rank % 2 != ($bank / 3) % 2} {
      fail [format "bank %d faces channel %s from %s, not channel %s from %s" $bank \
        [string index ABC [expr {$rank / 2}]] [expr {$rank % 2 ? "above" : "below"}] \
        [string index ABC [expr {$bank % 3}]] [expr {($bank / 3) % 2 ? "above" : "below"}]]
    }
    incr rank
  }
}

# Banks read in the same cycle must not share a channel.
foreach even {0 2 4 6 8 10} {
  set odd [expr {$even + 1}]
  if {[info exists channel_of($even)] && [info exists channel_of($odd)] &&
      $channel_of($even) == $channel_of($odd)} {
    fail "banks $even and $odd, read in the same cycle, share a channel"
  }
}

# Each pair faces its own channel, pairs rise from A to C
foreach column {0 1} {
  foreach pair {0 1 2} {
    set lower [expr {6 * $column + $pair}]
    set upper [expr {$lower + 3}]
    if {![info exists top($lower)] || ![info exists bottom($upper)]} {
      continue
    }
    set channel [expr {$bottom($upper) - $top($lower)}]
    if {[info exists channel_heights]} {
      set wanted [lindex $channel_heights $pair]
      if {abs($channel - $wanted) > $channel_tolerance} {
        fail [format "channel of banks %d and %d is %.1f um, not %.1f" $lower $upper $channel $wanted]
      }
    } elseif {$channel < $channel_min || $channel > $channel_max} {
      fail [format "channel of banks %d and %d is %.1f um" $lower $upper $channel]
    }
    set below [expr {$upper - 1}]
    if {$pair && [info exists top($below)] && $bottom($lower) < $top($below)} {
      fail "pair of bank $lower is not above the pair below it"
    }
  }
}

# Zones and spine
if {[info exists left(0)] && [info exists right(0)] && [info exists left(6)] && [info exists right(6)]} {
  set west  [expr {$left(0) - $core_x0 - $macro_halo}]
  set east  [expr {$core_x1 - $right(6) - $macro_halo}]
  set spine [expr {$left(6) - $right(0) - 2 * $macro_halo}]
  if {$west < $zone_width - 1 || $east < $zone_width - 1} {
    fail [format "west zone %.1f um, east zone %.1f um, less than %.1f" $west $east $zone_width]
  }
  if {$spine < $west || $spine < $east} {
    fail [format "spine of %.1f um is narrower than a zone" $spine]
  }
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------
set halo    [expr {round($macro_halo * $dbu)}]
set keepout {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] - $halo}]
  set y0  [expr {[$box yMin] - $halo}]
  set x1  [expr {[$box xMax] + $halo}]
  set y1  [expr {[$box yMax] + $halo}]
  lappend keepout [list [$inst getName] $x0 $y0 $x1 $y1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the halo of [$inst getName]"
  }
}
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach area $keepout {
    lassign $area name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$inst getName] at $name"
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells inside macro halos, such as [lrange $intruders 0 2]"
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set channel_b_bottom [expr {[info exists top(1)] ? $top(1) : 0}]
set channel_b_top    [expr {[info exists bottom(4)] ? $bottom(4) : 0}]
set die_width        [microns [$die xMax]]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^ev_}                      {set edge west;  set layer $pin_layer_we}
    {^res_}                     {set edge east;  set layer $pin_layer_we}
    {^(ring_|test_|scan_)}      {set edge north; set layer $pin_layer_ns}
    {^core_(clk|rst_n)$}        {set edge south; set layer $pin_layer_ns}
    default                     {fail "port $name has no edge"; continue}
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set on_edge [dict create \
      west  [expr {[$box xMin] == [$die xMin]}] \
      east  [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] \
      south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on_edge $edge]} {
      fail "port $name is not on the $edge edge"
    }
    if {[[$box getTechLayer] getName] != $layer} {
      fail "port $name is on [[$box getTechLayer] getName], not $layer"
    }
    if {$edge in {west east} && ($y < $channel_b_bottom || $y > $channel_b_top)} {
      fail [format "port %s at y %.1f is outside channel B" $name $y]
    }
    if {$edge == "south" && abs($x - $die_width / 2) > $south_pin_window / 2} {
      fail [format "port %s at x %.1f is off the south centre" $name $x]
    }
  }
}

# Supply taps: five a rail on TopMetal2, three north and two south
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm == "NULL"} {
    fail "no $net pin"
    continue
  }
  set north {}
  set south {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [microns [expr {[$box xMax] - [$box xMin]}]]
      set x     [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}]
      if {[[$box getTechLayer] getName] != "TopMetal2" || abs($width - $tap_width) > 0.01} {
        fail [format "%s tap of %.1f um on %s" $net $width [[$box getTechLayer] getName]]
      }
      if {[$box yMax] == [$die yMax]} {
        lappend north $x
      } elseif {[$box yMin] == [$die yMin]} {
        lappend south $x
      } else {
        fail "$net tap not on the north or south edge"
      }
    }
  }
  foreach {edge wanted found} [list north $tap_fractions_north $north south $tap_fractions_south $south] {
    set found [lsort -real $found]
    if {[llength $found] != [llength $wanted]} {
      fail "$net has [llength $found] taps on the $edge edge, not [llength $wanted]"
      continue
    }
    foreach fraction $wanted place $found {
      if {abs($fraction - $place) * $die_width > $top_pitch / 2 + $tap_width} {
        fail [format "%s tap at %.3f of the width on the %s edge, not %.3f" $net $place $edge $fraction]
      }
    }
  }
}

# ------------------------------------------------------------------------------
#  SRAM supply pins
# ------------------------------------------------------------------------------
# Each Metal4 shape of a macro's VDD!, VDDARRAY! and VSS! must carry a via to a
# Metal5 strap of its net. The grid centres these vias on the pin shapes.
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set strap_vias [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[$via getBottomLayer] == $metal4 && [$via getTopLayer] == $metal5} {
        dict lappend strap_vias "$name [expr {([$box xMin] + [$box xMax]) / 2}]" [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set unstrapped {}
set pin_shapes 0
foreach inst $macros {
  lassign [$inst getLocation] origin_x origin_y
  set height [[$inst getMaster] getHeight]
  set mirrored [expr {[$inst getOrient] == "MX"}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set net [expr {$net == "NULL" ? "none" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] != $metal4} {
          continue
        }
        incr pin_shapes
        set x  [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
        set y0 [expr {$origin_y + ($mirrored ? $height - [$shape yMax] : [$shape yMin])}]
        set y1 [expr {$origin_y + ($mirrored ? $height - [$shape yMin] : [$shape yMax])}]
        set crossed 0
        if {[dict exists $strap_vias "$net $x"]} {
          foreach span [dict get $strap_vias "$net $x"] {
            if {[lindex $span 0] >= $y0 && [lindex $span 1] <= $y1} {
              set crossed 1
              break
            }
          }
        }
        if {!$crossed} {
          lappend unstrapped "[$inst getName]/[$mterm getName] at y [microns $y0]"
        }
      }
    }
  }
}
if {[llength $unstrapped]} {
  fail "[llength $unstrapped] of $pin_shapes SRAM supply pin shapes cross no Metal5 strap, such as [lrange $unstrapped 0 2]"
}

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
proc root_of {net} {
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    foreach {pattern pin} {{^sg13g2_(buf|inv)_} A {^sg13g2_s?lgcp_} CLK} {
      if {[regexp $pattern $master] && [[$driver findITerm $pin] getNet] != "NULL"} {
        return [root_of [[$driver findITerm $pin] getNet]]
      }
    }
    return "inst:[$driver getName]"
  }
  return "net:[$net getName]"
}

# Pins reached from a net through buffers and inverters, with the number of
# inversions on the way; repairs may have put either on a scan path.
proc reached_pins {net pins {end_net ""}} {
  set found   {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    if {$net == $end_net && $parity == 0} {
      lappend found end 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[$inst findITerm X] getNet] $parity
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      } elseif {"$master/$pin" in $pins || "*/$pin" in $pins} {
        lappend found $iterm $parity
      }
    }
  }
  return $found
}

set registers {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    fail "register [$inst getName] ($master) has no scan"
  }
  if {[$inst findITerm SCD] != "NULL"} {
    dict set registers [$inst getName] 0
  }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" || [$scan_out getNet] == "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set end_net  [$scan_out getNet]
  set net      [$scan_in getNet]
  set length   0
  set previous ""
  set last     ""
  while 1 {
    set next {}
    foreach {iterm parity} [reached_pins $net [list */SCD $lockup_master/D] $end_net] {
      if {$parity == 0} {
        lappend next $iterm
      }
    }
    if {$next == "end"} {
      break
    }
    if {[llength $next] != 1 || "end" in $next} {
      fail "chain $chain breaks after [expr {$last == "" ? "scan_in" : $last}] ([llength $next] successors)"
      break
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] == $lockup_master} {
      set previous ""
    } else {
      if {![dict exists $registers $name] || [dict get $registers $name]} {
        fail "chain $chain passes $name twice or through a register without scan"
        break
      }
      dict set registers $name 1
      set root [root_of [[$inst findITerm CLK] getNet]]
      if {$previous != "" && $previous != $root} {
        fail "chain $chain crosses from $previous to $root without a lockup latch at $name"
      }
      set previous $root
      set last     $name
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      fail "chain $chain ends in $name"
      break
    }
  }
  if {$last != "" && [regexp $synchronizer_names $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set missing [dict size [dict filter $registers value 0]]
if {$missing} {
  fail "$missing scan registers are in no chain"
}
if {[llength $lengths] == $scan_chains &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_balance} {
  fail "chain lengths [join $lengths {, }] differ by more than $scan_balance"
}

# Scan enable reaches every scan register through buffers and inverter pairs
set reached 0
foreach {iterm parity} [reached_pins [[$block findBTerm scan_en] getNet] {*/SCE}] {
  if {$parity == 0 && [dict exists $registers [[$iterm getInst] getName]]} {
    incr reached
  }
}
if {$reached != [dict size $registers]} {
  fail "scan_en reaches $reached of [dict size $registers] scan registers"
}

# ------------------------------------------------------------------------------
#  Constant nets
# ------------------------------------------------------------------------------
# Every tie cell drives its loads directly, at most tie_fanout of them and none
# farther than tie_distance. An SRAM pin under a channel mouth may lie farther
# by its way out of the mouth along the macro, since no cell stays in a mouth.
# A buffer that drives an output port and nothing else is that port's driver,
# and a spare buffer or inverter drives nothing.
set mouth_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    lappend mouth_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc mouth_way {x y} {
  global mouth_boxes macro_halo
  foreach box $mouth_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 - $macro_halo - 1 && $y < $y1 + $macro_halo + 1} {
      return [expr {min($x - $x0, $x1 - $x) + $macro_halo}]
    }
  }
  return 0.0
}

set tie_cells      0
set constant_pins  0
set widest_tie     0
set farthest_load  0.0
set farthest_mouth 0.0
set buffered       {}
set crowded        {}
set distant        {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master ni [list $tie_high_master $tie_low_master]} {
    continue
  }
  incr tie_cells
  set output [$inst findITerm [expr {$master == $tie_high_master ? "L_HI" : "L_LO"}]]
  set net    [$output getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend buffered "port [$bterm getName] on [$net getName]"
  }
  lassign [$output getAvgXY] found tie_x tie_y
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set load        [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $load_master]} {
      set driven [[$load findITerm [expr {[regexp {^sg13g2_inv_} $load_master] ? "Y" : "X"}]] getNet]
      set port_driver [expr {$driven != "NULL" && ![regexp {^sg13g2_inv_} $load_master] &&
                             [llength [$driven getITerms]] == 1 && [llength [$driven getBTerms]] == 1}]
      if {$driven != "NULL" && !$port_driver} {
        lappend buffered "[$load getName] on [$net getName]"
      }
    }
    lassign [$iterm getAvgXY] found x y
    set distance [microns [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
    set way      [expr {[[$load getMaster] isBlock] ? [mouth_way [microns $x] [microns $y]] : 0.0}]
    if {$distance > $tie_distance + $way} {
      lappend distant [format "%s %.1f um from %s" [$load getName] $distance [$inst getName]]
    }
    if {$way > 0} {
      set farthest_mouth [expr {max($farthest_mouth, $distance)}]
    } else {
      set farthest_load [expr {max($farthest_load, $distance)}]
    }
  }
  if {$fanout > $tie_fanout} {
    lappend crowded "[$net getName] ($fanout)"
  }
  incr constant_pins $fanout
  set widest_tie [expr {max($widest_tie, $fanout)}]
}
if {[llength $buffered]} {
  fail "[llength $buffered] buffers, inverters or ports on tie nets, such as [lrange $buffered 0 2]"
}
if {[llength $crowded]} {
  fail "[llength $crowded] tie nets hold more than $tie_fanout loads, such as [lrange $crowded 0 2]"
}
if {[llength $distant]} {
  fail "[llength $distant] constant pins lie beyond $tie_distance um of their tie cell, such as [lrange $distant 0 2]"
}
puts [format "check_floorplan: %d tie cells hold %d constant pins, at most %d a tie, the farthest %.1f um away (%.1f um under a channel mouth)" \
  $tie_cells $constant_pins $widest_tie $farthest_load $farthest_mouth]

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$min_routing_layer ni $signal_layers || $max_routing_layer != "Metal5"} {
  fail "signal routing on $min_routing_layer to $max_routing_layer, not within Metal1 to Metal5"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $signal_layers} {
        fail "port [$bterm getName] is on $layer"
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts [format "check_floorplan: PASS, utilization %.1f %%, %d macros, %d SRAM supply pin shapes strapped, %d ports, %d chains of %s" \
  [expr {100 * $utilization}] [llength $macros] $pin_shapes [llength [$block getBTerms]] $scan_chains [join $lengths {, }]]
