# ==============================================================================
#  congestion_nets.tcl         Nets, layers and cells at the overflowing edges
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB)         $::env(RESULTS_DIR)/4_cts.odb
set ::env(CLOCK_TREE_BUILT) 1
source $flow_dir/setup.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir
set route_report $reports_dir/congestion_nets_route.rpt
set output       [open $reports_dir/congestion_nets.rpt w]

proc say {text} {
  global output
  puts "congestion_nets: $text"
  puts $output $text
}

# ------------------------------------------------------------------------------
#  First global route, as the stage routes it
# ------------------------------------------------------------------------------
# The congestion report of the stage itself is rewritten by its incremental
# routes, so the first route is made again here and kept with its guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $route_report
sta::redirect_string_begin
global_route -verbose -allow_congestion -congestion_report_file $route_report
set route_messages [sta::redirect_string_end]
lassign [route_overflow $route_messages] adjusted_overflow tracks_short
foreach line [split $route_messages "\n"] {
  if {[regexp {^\S+\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /} $line] || [regexp {^Layer\s+Resource} $line]} {
    say "route   $line"
  }
}
say "overflow $adjusted_overflow tracks over the adjusted capacity, $tracks_short beyond the real tracks"

# A route without overflow may leave no report
set text {}
if {[file exists $route_report]} {
  set source [open $route_report]
  set text [read $source]
  close $source
} elseif {$adjusted_overflow > 0} {
  error "congestion_nets: the global route overflowed but wrote no congestion report ($route_report)"
}

# ------------------------------------------------------------------------------
#  Overflowing gcell edges of the report
# ------------------------------------------------------------------------------
set edges {}
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {^\s*(Horizontal|Vertical) congestion} $entry -> direction]
      || ![regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $entry -> capacity usage over]
      || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
    error "congestion_nets: entry not understood: [string range $entry 0 120]"
  }
  set names {}
  regexp {srcs:([^\n]*)} $entry -> sources
  foreach item $sources {
    if {[string match net:* $item]} {
      lappend names [string map {\\ {}} [string range $item 4 end]]
    }
  }
  lappend edges [list $over $direction $capacity $usage $x0 $y0 $x1 $y1 $names]
}
set edges [lsort -integer -decreasing -index 0 $edges]
if {$adjusted_overflow > 0 && [llength $edges] == 0} {
  error "congestion_nets: the route overflowed by $adjusted_overflow tracks, but its report lists no edge"
}

# ------------------------------------------------------------------------------
#  Floorplan places: channels, mouths, spine and zones
# ------------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    dict set banks $bank [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set mouths {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    lappend mouths [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# Channel, mouth, spine or zone of a point
proc place_name {x y} {
  global banks mouths
  set place spine
  foreach column {0 1} side {west east} {
    foreach pair {0 1 2} channel {A B C} {
      lassign [dict get $banks [expr {6 * $column + $pair}]] lx0 ly0 lx1 ly1
      lassign [dict get $banks [expr {6 * $column + 3 + $pair}]] ux0 uy0 ux1 uy1
      if {$x >= $lx0 && $x <= $lx1 && $y >= $ly1 && $y <= $uy0} {
        set place "channel $channel of the $side column"
      }
    }
  }
  foreach mouth $mouths {
    lassign $mouth mx0 my0 mx1 my1
    if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
      set place "$place, in its mouth"
    }
  }
  return $place
}

# Nearest macro corner of a point and its distance
proc corner_name {x y} {
  global banks
  set best {}
  dict for {bank box} $banks {
    lassign $box bx0 by0 bx1 by1
    foreach cx [list $bx0 $bx1] cxname {W E} {
      foreach cy [list $by0 $by1] cyname {S N} {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best == {} || $distance < [lindex $best 0]} {
          set best [list $distance "$cyname$cxname corner of bank $bank"]
        }
      }
    }
  }
  return [format "%.0f um from the %s" {*}$best]
}

# ------------------------------------------------------------------------------
#  Kinds of nets
# ------------------------------------------------------------------------------
# A clock net is followed up through buffers to its gate or to the trunk, and
# a data net through buffers to the unit of its driver.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_bank\[([0-9]+)\]} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^(g_lane\[[0-9]+\]\.[a-z_]+|u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc trace_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $net]
    if {$driver == {}} {
      return [list port [$net getName]]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {lgcp} $master]} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list cell [$inst getName]]
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input == {}} {
      return [list cell [$inst getName]]
    }
    set net $input
  }
  return [list net [$net getName]]
}

proc net_kind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]
  }
  foreach iterm [$net getITerms] {
    if {[regexp {lgcp} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "GATE"} {
      return [list enable [string map {\\ {} .u_cell {}} [[$iterm getInst] getName]]]
    }
  }
  if {[$net getSigType] == "CLOCK"} {
    lassign [trace_root $net] how root
    if {$how == "gate"} {
      return [list "gated clock" [string map {\\ {} .u_cell {}} $root]]
    }
    return [list "clock trunk" $root]
  }
  # A register output that also feeds the next scan input is data. Only a net
  # whose every load is a scan pin counts as scan.
  set loads [lmap {master pin} $pins {expr {$pin in {SCE SCD} ? "scan" : "other"}}]
  if {"scan" in $loads && [llength [lsearch -all $loads other]] <= 1} {
    foreach {master pin} $pins {
      if {$pin in {SCE SCD}} {
        return [list scan [expr {$pin == "SCE" ? "enable" : "chain"}]]
      }
    }
  }
  lassign [trace_root $net] how root
  if {[$net getSigType] in {POWER GROUND}} {
    return [list supply [$net getName]]
  }
  return [list data [unit_of $root]]
}

# ------------------------------------------------------------------------------
#  Every overflowing edge, worst first
# ------------------------------------------------------------------------------
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set layer_names [$layer getName] [string tolower [$layer getDirection]]
  }
}

set by_kind   {}
set by_unit   {}
set by_layer  {}
set by_root   {}
set shown     0
set show_limit [expr {[info exists ::env(CONGESTION_EDGES)] ? $::env(CONGESTION_EDGES) : 12}]
say [format "%d gcell edges over the adjusted capacity, %d tracks" [llength $edges] \
  [tcl::mathop::+ 0 {*}[lmap edge $edges {lindex $edge 0}]]]
foreach edge $edges {
  lassign $edge over direction capacity usage x0 y0 x1 y1 names
  set direction_layers [dict keys [dict filter $layer_names value [string tolower $direction]]]
  set tile [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set lines {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "congestion_nets: net $name of the report is not in the design"
    }
    lassign [net_kind $net] kind detail
    dict incr by_kind $kind
    dict incr by_unit "$kind, $detail"

    # Wires of the net that cross the tile on the edge's own layers
    set crossing {}
    foreach guide [$net getGuides] {
      set box   [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni $direction_layers} {
        continue
      }
      if {[$box xMax] <= [lindex $tile 0] || [$box xMin] >= [lindex $tile 2]
          || [$box yMax] <= [lindex $tile 1] || [$box yMin] >= [lindex $tile 3]} {
        continue
      }
      set long [expr {$direction == "Vertical" ? [$box dy] > [lindex $tile 3] - [lindex $tile 1]
                                               : [$box dx] > [lindex $tile 2] - [lindex $tile 0]}]
      if {$long && $layer ni $crossing} {
        lappend crossing $layer
      }
    }
    foreach layer $crossing {
      dict incr by_layer "$layer, $kind"
    }
    lappend lines [format "    %-12s %-34s %-14s %s" $kind $detail [join $crossing ,] $name]
  }
  if {$shown < $show_limit} {
    say [format "edge %s (%.1f, %.1f) to (%.1f, %.1f): capacity %d usage %d, %d over, %s, %s" \
      $direction $x0 $y0 $x1 $y1 $capacity $usage $over [place_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      [corner_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    foreach line $lines {
      say $line
    }
    incr shown
  }
}

# ------------------------------------------------------------------------------
#  Totals over every overflowing edge
# ------------------------------------------------------------------------------
say "nets by kind, each counted once per edge it crosses:"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  say [format "    %-20s %5d" $kind $count]
}
say "nets by kind and source (unit of data, gate of a clock or enable), data down to its 20th unit:"
set shown_data 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  if {[string match "data, *" $key] && [incr shown_data] > 20} {
    continue
  }
  say [format "    %-60s %5d" $key $count]
}
say "wires across the edges by layer and kind:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_layer] {
  say [format "    %-30s %5d" $key $count]
}

# ------------------------------------------------------------------------------
#  Nets across the channel mouths
# ------------------------------------------------------------------------------
# Every net whose guides cross the middle line of a mouth, between its halos,
# on a horizontal layer. Capacity is the tracks of those layers across the
# mouth, less the adjustment.
set mouth_order {}
foreach mouth $mouths {
  lassign $mouth mx0 my0 mx1 my1
  set name [regsub {, in its mouth$} [place_name [expr {($mx0 + $mx1) / 2}] [expr {($my0 + $my1) / 2}]] {}]
  lappend mouth_order [list $name {*}$mouth]
}
proc count_up {name mouth key} {
  upvar $name counts
  set value [expr {[dict exists $counts $mouth $key] ? [dict get $counts $mouth $key] + 1 : 1}]
  dict set counts $mouth $key $value
}

set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {$guides == {}} {
    continue
  }
  foreach entry $mouth_order {
    lassign $entry name mx0 my0 mx1 my1
    set line [expr {round(($mx0 + $mx1) / 2 * $dbu)}]
    set low  [expr {round($my0 * $dbu)}]
    set high [expr {round($my1 * $dbu)}]
    set layers {}
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] < $line && [$box xMax] > $line && [$box yMax] > $low && [$box yMin] < $high} {
        set layer [[$guide getLayer] getName]
        if {[dict get $layer_names $layer] == "horizontal" && $layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    if {$layers != {}} {
      lassign [net_kind $net] kind detail
      count_up crossings $name total
      count_up crossings $name "$kind, $detail"
      foreach layer $layers {
        count_up crossings $name "layer $layer"
      }
    }
  }
}
foreach entry $mouth_order {
  lassign $entry name mx0 my0 mx1 my1
  set tracks {}
  foreach {layer adjustment} $layer_adjustments {
    if {[dict get $layer_names $layer] == "horizontal"} {
      lappend tracks [format "%s %d of %d" $layer [expr {int(($my1 - $my0) / $track_y_pitch * (1.0 - $adjustment))}] \
        [expr {int(($my1 - $my0) / $track_y_pitch)}]]
    }
  }
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && $x >= $mx0 * $dbu && $x < $mx1 * $dbu && $y >= $my0 * $dbu && $y < $my1 * $dbu} {
      incr cells
      set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
  set filled [format "%d cells, %.0f%% of its area" $cells [expr {100.0 * $cell_area / (($mx1 - $mx0) * ($my1 - $my0))}]]
  if {![dict exists $crossings $name]} {
    say "mouth of $name: $filled, no net crosses it"
    continue
  }
  set counts [dict get $crossings $name]
  say [format "mouth of %s: %s, %d nets cross, adjusted capacity %s" $name $filled [dict get $counts total] \
    [join $tracks ", "]]
  dict unset counts total
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 29] {
    say [format "    %-60s %5d" $key $count]
  }
}

# ------------------------------------------------------------------------------
#  Hot spots: groups of overflowing edges and the cells under them
# ------------------------------------------------------------------------------
# Edges within 20 um of each other form one hot spot. Its cells are counted in
# a window 20 um wider on every side.
set spots [lmap edge $edges {list [lindex $edge 0] {*}[lrange $edge 4 7] 1}]
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach spot $spots {
    lassign $spot over x0 y0 x1 y1 count
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      lassign [lindex $next $index] total sx0 sy0 sx1 sy1 number
      if {$x0 <= $sx1 + 20 && $x1 >= $sx0 - 20 && $y0 <= $sy1 + 20 && $y1 >= $sy0 - 20} {
        lset next $index [list [expr {$total + $over}] [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] \
          [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}] [expr {$number + $count}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend next $spot
    }
  }
  set spots $next
}
set spots [lsort -integer -decreasing -index 0 $spots]

foreach spot $spots {
  lassign $spot total sx0 sy0 sx1 sy1 count
  set wx0 [expr {round(($sx0 - 20) * $dbu)}]
  set wy0 [expr {round(($sy0 - 20) * $dbu)}]
  set wx1 [expr {round(($sx1 + 20) * $dbu)}]
  set wy1 [expr {round(($sy1 + 20) * $dbu)}]
  set cells {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {[regexp {fill|tap|decap} $master_name]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {lgcp} $master_name]} {
      set kind "clock gate"
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]] || [regexp {macro_clock} [$inst getName]]} {
      set kind "clock buffer"
    } elseif {[regexp {^spare} [$inst getName]]} {
      set kind spare
    } else {
      set kind [unit_of [$inst getName]]
    }
    dict incr cells $kind
  }

  # Free area of the window: its rows less the macros and their halos
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ix0 [expr {max([$box xMin], $wx0)}]
    set ix1 [expr {min([$box xMax], $wx1)}]
    set iy0 [expr {max([$box yMin], $wy0)}]
    set iy1 [expr {min([$box yMax], $wy1)}]
    if {$ix1 > $ix0 && $iy1 > $iy0} {
      set free [expr {$free + double($ix1 - $ix0) * ($iy1 - $iy0) / $dbu / $dbu}]
    }
  }
  set centre [list [expr {($sx0 + $sx1) / 2}] [expr {($sy0 + $sy1) / 2}]]
  say [format "hot spot (%.1f, %.1f) to (%.1f, %.1f): %d edges, %d tracks over, %s, %s" $sx0 $sy0 $sx1 $sy1 $count \
    $total [place_name {*}$centre] [corner_name {*}$centre]]
  say [format "    cells within 20 um: %.0f um2 on %.0f um2 of rows, %.0f%%" $cell_area $free \
    [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}]]
  foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    say [format "    %-30s %5d" $kind $number]
  }
}

close $output
