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

foreach row [$block getRows] {
  set box [$row getBBox]
  set x0  [expr {double([$box xMin]) / $dbu}]
  set x1  [expr {double([$box xMax]) / $dbu}]
  set y0  [expr {double([$box yMin]) / $dbu}]
  lappend rows [list $y0 $x0 $x1]
  if {int(round(($y0 - $core_y0) / $row_height)) % $row_step != 0} {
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
    lappend mouths [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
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

proc cover {indices radius} {
  global samples covered centres unreached
  foreach first [lsort -command by_position $indices] {
    lassign [lindex $samples $first] fx fy
    foreach centre $centres {
      lassign $centre cx cy
      if {hypot($cx - $fx, $cy - $fy) <= $radius} {
        set covered($first) 1
        break
      }
    }
    if {$covered($first)} {
      continue
    }
    set best       {}
    set best_count -1
    foreach candidate [near_samples $fx $fy $radius] {
      if {[blocked [lindex $samples $candidate]]} {
        continue
      }
      lassign [lindex $samples $candidate] cx cy
      set count 0
      foreach index [near_samples $cx $cy $radius] {
        if {!$covered($index)} {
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
    foreach index [near_samples $cx $cy $radius] {
      set covered($index) 1
    }
    lappend centres [list $cx $cy]
  }
}

set centres   {}
set unreached 0
cover $row_samples $spare_radius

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
          CLK     {[$inst findITerm CLK] connect $clock_net}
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

  # Cells side by side in the row of the centre. The detailed placer then
  # legalizes them with the cells around.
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

global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set mix [join [lmap master $masters {format "%s %d" [regsub {^sg13g2_} $master {}] $master_count($master)}] ", "]
puts [format "spares: %d groups, %d spare cells (%s), %d tie cells" $group $spare_count $mix $tie_count]
puts [format "spares: %d samples of the rows, %d within %.0f um of a group centre, %d in the channel mouths and %d in their clearance beyond it" \
  [llength $samples] [expr {[llength $row_samples] - $unreached}] $spare_radius [llength $mouth_samples] $unreached]
