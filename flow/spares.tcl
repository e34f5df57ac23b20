# ==============================================================================
#  spares.tcl                  Spare cell groups over the standard-cell rows
# ==============================================================================

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# ------------------------------------------------------------------------------
#  Standard-cell area, sampled
# ------------------------------------------------------------------------------
# Rows are cut around the macros and their halos, so they describe exactly the
# area where standard cells can stand: the two zones, the channels and the
# spine. One row in every spare_sample microns is sampled along its length.
set rows     {}
set samples  {}
set core     [$block getCoreArea]
set core_y0  [expr {double([$core yMin]) / $dbu}]
set row_step [expr {max(1, int(round($spare_sample / $row_height)))}]

# The strip of rows between the top macros and the core edge can fall between
# two sampled rows. Where the level asks for it, the top row is sampled too.
set top_row [expr {int(round(([$core yMax] - [$core yMin]) / double($dbu) / $row_height)) - 1}]
set sample_top_row [expr {[info exists spare_top_row] && $spare_top_row}]

foreach row [$block getRows] {
  set box [$row getBBox]
  set x0  [expr {double([$box xMin]) / $dbu}]
  set x1  [expr {double([$box xMax]) / $dbu}]
  set y0  [expr {double([$box yMin]) / $dbu}]
  lappend rows [list $y0 $x0 $x1]
  set row_index [expr {int(round(($y0 - $core_y0) / $row_height))}]
  if {$row_index % $row_step != 0 && !($sample_top_row && $row_index == $top_row)} {
    continue
  }
  for {set x [expr {$x0 + $spare_sample / 2}]} {$x < $x1} {set x [expr {$x + $spare_sample}]} {
    lappend samples [list $x [expr {$y0 + $row_height / 2}] $x0 $x1]
  }
}
set rows [lsort -real -index 0 $rows]

# Hard and partial placement blockages are both left free. Every route
# between a channel and the spine also passes the first stretch of the channel
# beyond its mouth, so a partial blockage is widened by spare_mouth_clearance.
set blockages {}
set mouths    {}
set widened   {}
foreach blockage [$block getBlockages] {
  set box   [$blockage getBBox]
  set mouth [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100}]
  lassign [expr {$mouth ? $spare_mouth_clearance : {0.0 0.0 0.0}}] clear_spine clear_channel clear_y
  set spine_east [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2}]
  set clear_west [expr {$spine_east ? $clear_channel : $clear_spine}]
  set clear_east [expr {$spine_east ? $clear_spine : $clear_channel}]
  set area  [list [expr {double([$box xMin]) / $dbu - $clear_west}] [expr {double([$box yMin]) / $dbu - $clear_y}] \
                  [expr {double([$box xMax]) / $dbu + $clear_east}] [expr {double([$box yMax]) / $dbu + $clear_y}]]
  lappend blockages $area
  if {$mouth} {
    lappend widened $area
    lappend mouths [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# ------------------------------------------------------------------------------
#  Regions of the floorplan
# ------------------------------------------------------------------------------
# Found from the macros: the two columns, the channel between each pair of
# facing macros (MX below, R0 above), the spine between the columns and the
# edge zones outside them. Points in a mouth or its clearance form a region of
# their own, where no group may stand.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  dict lappend columns $side [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
if {[lsort [dict keys $columns]] != {east west}} {
  error "spares: macros do not stand in a west and an east column"
}
set channels {}
dict for {side macros} $columns {
  set macros [lsort -real -index 1 $macros]
  set column_x0($side) [expr {[lindex [lsort -real [lmap macro $macros {lindex $macro 0}]] 0] - $macro_halo}]
  set column_x1($side) [expr {[lindex [lsort -real [lmap macro $macros {lindex $macro 2}]] end] + $macro_halo}]
  set letter 0
  foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
    if {[lindex $lower 4] == "MX" && [lindex $upper 4] == "R0"} {
      lappend channels [list $side [format %c [expr {65 + $letter}]] [lindex $lower 3] [lindex $upper 1]]
      incr letter
    }
  }
}
if {[llength $channels] == 0} {
  error "spares: no channel between facing macros"
}

proc region_of {x y} {
  global column_x0 column_x1 channels widened
  foreach box $widened {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return mouth
    }
  }
  if {$x < $column_x0(west)} {
    return west_zone
  }
  if {$x > $column_x1(east)} {
    return east_zone
  }
  if {$x > $column_x1(west) && $x < $column_x0(east)} {
    return spine
  }
  set side [expr {$x <= $column_x1(west) ? "west" : "east"}]
  set best {}
  foreach channel $channels {
    lassign $channel channel_side letter y0 y1
    if {$channel_side ne $side} {
      continue
    }
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance ${side}_$letter]
    }
  }
  return [lindex $best 1]
}

# Radius by region: the spine, where most logic and most likely changes lie,
# gets a closer cover than the channels and edge zones.
proc radius_of {region} {
  global spare_radius spare_spine_radius
  return [expr {$region eq "spine" ? $spare_spine_radius : $spare_radius}]
}

# A centre must hold the widest group in its own row segment, clear of
# blockages.
proc blocked {sample} {
  global blockages group_width
  lassign $sample x y x0 x1
  set left  [expr {$x - $group_width / 2}]
  set right [expr {$x + $group_width / 2}]
  if {$left < $x0 || $right > $x1} {
    return 1
  }
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$left < $bx1 && $right > $bx0 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

# Width of the widest group with its tie cells
set group_width 0.0
foreach kind $spare_kinds {
  set width 0.0
  set inputs 0
  dict for {master count} $kind {
    set db_master [[ord::get_db] findMaster $master]
    set width [expr {$width + $count * double([$db_master getWidth]) / $dbu}]
    foreach mterm [$db_master getMTerms] {
      if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout + 1}]
  set width [expr {$width + $ties * double([[[ord::get_db] findMaster $tie_low_master] getWidth]) / $dbu}]
  set group_width [expr {max($group_width, $width)}]
}

# Samples in buckets of the group radius
proc bucket_key {x y} {
  global spare_radius
  return "[expr {int(floor($x / $spare_radius))}],[expr {int(floor($y / $spare_radius))}]"
}

# Points inside a channel mouth need no group within the radius: routes
# between the channel and the spine take its room.
set index 0
set mouth_samples {}
set row_samples   {}
foreach sample $samples {
  lassign $sample x y
  dict lappend buckets [bucket_key $x $y] $index
  set covered($index) 0
  set sample_region($index) [region_of $x $y]
  set sample_radius($index) [radius_of $sample_region($index)]
  set in_mouth 0
  foreach box $mouths {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set in_mouth 1
      break
    }
  }
  if {$in_mouth} {
    lappend mouth_samples $index
  } else {
    lappend row_samples $index
  }
  incr index
}

proc near_samples {x y radius} {
  global spare_radius buckets samples
  set bx    [expr {int(floor($x / $spare_radius))}]
  set by    [expr {int(floor($y / $spare_radius))}]
  set reach [expr {int(ceil($radius / $spare_radius))}]
  set found {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach index [dict get $buckets $key] {
        lassign [lindex $samples $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
#  Group centres
# ------------------------------------------------------------------------------
# Greedy cover: the first sample left uncovered, in order of rows from the
# south-west, is covered by the centre near it that covers most of the samples
# still uncovered.
proc by_position {a b} {
  global samples
  lassign [lindex $samples $a] ax ay
  lassign [lindex $samples $b] bx by
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0)))}
}

proc covers {cx cy index} {
  global samples sample_radius
  lassign [lindex $samples $index] x y
  return [expr {hypot($cx - $x, $cy - $y) <= $sample_radius($index)}]
}

proc cover {indices} {
  global samples covered centres unreached spare_radius sample_radius
  foreach first [lsort -command by_position $indices] {
    lassign [lindex $samples $first] fx fy
    foreach centre $centres {
      lassign $centre cx cy
      if {hypot($cx - $fx, $cy - $fy) <= $sample_radius($first)} {
        set covered($first) 1
        break
      }
    }
    if {$covered($first)} {
      continue
    }
    set best       {}
    set best_count -1
    foreach candidate [near_samples $fx $fy $sample_radius($first)] {
      if {[blocked [lindex $samples $candidate]]} {
        continue
      }
      lassign [lindex $samples $candidate] cx cy
      set count 0
      foreach index [near_samples $cx $cy $spare_radius] {
        if {!$covered($index) && [covers $cx $cy $index]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best       $candidate
        set best_count $count
      }
    }
    # A point deep in a mouth's clearance has no centre within the radius and
    # is left to the groups beyond it.
    if {$best == {}} {
      incr unreached
      continue
    }
    lassign [lindex $samples $best] cx cy
    foreach index [near_samples $cx $cy $spare_radius] {
      if {[covers $cx $cy $index]} {
        set covered($index) 1
      }
    }
    lappend centres [list $cx $cy]
  }
}

set centres   {}
set unreached 0
cover $row_samples

# ------------------------------------------------------------------------------
#  Cells of a group
# ------------------------------------------------------------------------------
# Spare inputs are tied low, the flip-flop's reset high. Each tie cell takes at
# most spare_tie_fanout inputs, within the Liberty fanout limit.
set clock_mux   [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_core_clock_mux}] 0]
set clock_net   [[[$block findInst $clock_mux] findITerm X] getNet]
set low_master  [[ord::get_db] findMaster $tie_low_master]
set high_master [[ord::get_db] findMaster $tie_high_master]

set group       0
set spare_cells {}
set held        {}
set held_nets   {}
set spare_count 0
set tie_count   0
set spare_flops {}
set masters {}
foreach kind $spare_kinds {
  dict for {master count} $kind {
    if {$master ni $masters} {
      lappend masters $master
      set master_count($master) 0
    }
  }
}


foreach centre $centres {
  lassign $centre cx cy
  set name [format "spare_%03d" $group]

  # Spares, then as many tie cells as their inputs need
  set cells     {}
  set low_pins  {}
  set high_pins {}
  dict for {master count} [lindex $spare_kinds [expr {$group % [llength $spare_kinds]}]] {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master == "NULL"} {
      error "spares: no master $master"
    }
    for {set k 0} {$k < $count} {incr k} {
      set type [regsub {^sg13g2_} $master {}]
      set inst [odb::dbInst_create $block $db_master ${name}_${type}_$k]
      lappend cells $inst
      incr master_count($master)
      foreach mterm [$db_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        switch -- $pin {
          CLK     {lappend spare_flops [list $inst $name [region_of $cx $cy]]}
          SCE     {}
          SCD     {}
          RESET_B {lappend high_pins [$inst findITerm $pin]}
          default {lappend low_pins [$inst findITerm $pin]}
        }
      }
      if {![regexp {sdf} $master]} {
        lappend held $inst
      }
      incr spare_count
    }
  }

  set ties {}
  foreach {kind pins tie_master} [list low $low_pins $low_master high $high_pins $high_master] {
    for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
      set index [llength $ties]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie${kind}_$index]
      set net   [odb::dbNet_create $block ${name}_${kind}_$index]
      [$tie findITerm [expr {$kind == "low" ? "L_LO" : "L_HI"}]] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $tie
      lappend held_nets $net
      lappend ties $tie
      lappend cells $tie
      incr tie_count
    }
  }

  # Cells side by side in the row of the centre, the ties in the middle, so
  # that legalization leaves each within reach of the inputs it holds. The
  # detailed placer then legalizes them with the cells around.
  set count [expr {[llength $cells] - [llength $ties]}]
  set half  [expr {$count / 2}]
  set cells [concat [lrange $cells 0 [expr {$half - 1}]] $ties [lrange $cells $half [expr {$count - 1}]]]
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set row [lindex $rows 0]
  foreach candidate $rows {
    lassign $candidate y0 x0 x1
    if {$cy >= $y0 && $cy < $y0 + $row_height && $cx >= $x0 && $cx <= $x1} {
      set row $candidate
      break
    }
  }
  lassign $row y x0 x1
  set x [expr {$x0 + round((min(max($cx - $width / 2, $x0), $x1 - $width) - $x0) / $site_width) * $site_width}]
  foreach inst $cells {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  incr group
}

# ------------------------------------------------------------------------------
#  Clock gates of the spare flip-flops
# ------------------------------------------------------------------------------
# The flip-flops of a region share clock gates, at most spare_gate_flops a
# gate, clustered by position. A gate's enable takes the scan enable, so the
# flip-flops shift with their chains, and its test enable is tied low, so its
# branch of the tree is still in every other cycle until an ECO ties it high.
# A tied enable would leave the flip-flops unclocked in the timer, which takes
# a gate whose enable pin is constant as closed. Made before the clock tree, so the
# builder balances the gated branches with the rest.
set gate_master [[ord::get_db] findMaster $spare_gate_master]
set gate_count  0
set regions     {}
foreach flop $spare_flops {
  dict lappend regions [lindex $flop 2] [lindex $flop 0]
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set spare_gates {}
dict for {region flops} $regions {
  set count [expr {([llength $flops] + $spare_gate_flops - 1) / $spare_gate_flops}]

  # Seeds spread along the flops in order of position, then a few rounds of
  # assignment to the nearest centre with room left
  set ordered [lsort -command {apply {{a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $flops]
  set seeds {}
  for {set k 0} {$k < $count} {incr k} {
    lappend seeds [centre_of [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $count)}]]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set pairs {}
    foreach flop $flops {
      lassign [centre_of $flop] fx fy
      set k 0
      foreach seed $seeds {
        lassign $seed sx sy
        lappend pairs [list [expr {hypot($sx - $fx, $sy - $fy)}] $flop $k]
        incr k
      }
    }
    array unset cluster
    array unset clustered
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance flop k
      if {[info exists clustered($flop)] || ([info exists cluster($k)] && [llength $cluster($k)] >= $spare_gate_flops)} {
        continue
      }
      lappend cluster($k) $flop
      set clustered($flop) 1
    }
    set seeds [lmap k [lsort -integer [array names cluster]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $cluster($k) {
        lassign [centre_of $flop] fx fy
        set sum_x [expr {$sum_x + $fx}]
        set sum_y [expr {$sum_y + $fy}]
      }
      list [expr {$sum_x / [llength $cluster($k)]}] [expr {$sum_y / [llength $cluster($k)]}]
    }]
  }

  # The gates stand at the centre of the core, where the clock tree builder
  # puts its root, so the tree reaches them in one short branch and their own
  # branches, built below them, are still until an ECO ties an enable high.
  foreach k [lsort -integer [array names cluster]] {
    set name [format "spare_gate_%02d" $gate_count]
    set gate   [odb::dbInst_create $block $gate_master ${name}_slgcp_1]
    set tie    [odb::dbInst_create $block $low_master ${name}_tielow]
    set enable [odb::dbNet_create $block ${name}_enable]
    set gated  [odb::dbNet_create $block ${name}_clock]
    [$tie findITerm L_LO] connect $enable
    [$gate findITerm SCE] connect $enable
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gated
    foreach flop $cluster($k) {
      [$flop findITerm CLK] connect $gated
    }
    set x [expr {([$core xMin] + [$core xMax]) / 2 + round((2 * ($gate_count % 2) - 1) * $spare_gate_offset * $dbu)}]
    set y [expr {([$core yMin] + [$core yMax]) / 2 + round(($gate_count / 2 - 3) * $row_height * $dbu)}]
    foreach inst [list $gate $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
    }
    lappend held $tie
    lappend held_nets $enable
    lappend spare_gates [list $gate $cluster($k) $region]
    incr gate_count
    incr tie_count
    incr spare_count
  }
}

global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set mix [join [lmap master $masters {format "%s %d" [regsub {^sg13g2_} $master {}] $master_count($master)}] ", "]
puts [format "spares: %d groups, %d spare cells (%s, slgcp_1 %d), %d tie cells" $group $spare_count $mix $gate_count $tie_count]
foreach region [lsort [dict keys $regions]] {
  set sizes [lmap entry $spare_gates {expr {[lindex $entry 2] eq $region ? [llength [lindex $entry 1]] : [continue]}}]
  puts [format "spares: %-10s %2d flip-flops behind %d clock gates (%s)" $region [llength [dict get $regions $region]] \
    [llength $sizes] [join $sizes " + "]]
}
puts [format "spares: %d samples of the rows, %d within %.0f um (spine %.0f um) of a group centre, %d in the channel mouths and %d in their clearance beyond it" \
  [llength $samples] [expr {[llength $row_samples] - $unreached}] $spare_radius $spare_spine_radius [llength $mouth_samples] $unreached]
