# ==============================================================================
#  ties.tcl                    Local tie cells for every constant pin
# ==============================================================================

set high_master [[ord::get_db] findMaster $tie_high_master]
set low_master  [[ord::get_db] findMaster $tie_low_master]
set tie_width   [expr {double([$high_master getWidth]) / $dbu}]
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width  [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set tie_reach   [expr {$tie_distance - $tie_legalization}]

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
#  Constant trees
# ------------------------------------------------------------------------------
# Each tie cell of the netlist with the buffers and inverters behind it. A
# buffer that drives an output port stays as the port's driver and counts as a
# load, because the metal-only ECO moves its input onto a patch net.
set constant_loads(1) {}
set constant_loads(0) {}
set removed   {}
set dead_nets {}
set kept      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master != $high_master && $master != $low_master} {
    continue
  }
  set output [$inst findITerm [expr {$master == $high_master ? "L_HI" : "L_LO"}]]
  set net    [$output getNet]
  if {$net == "NULL"} {
    continue
  }

  set repeaters {}
  set nets      {}
  set tree      {}
  set pending   [list $net [expr {$master == $high_master}]]
  while {[llength $pending]} {
    set pending [lassign $pending net value]
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      error "ties: port [[lindex [$net getBTerms] 0] getName] hangs on the constant net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set name   [[$load getMaster] getName]
      set driven [lindex [lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}] 0]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $name] && $driven != "" && $driven != "NULL"
          && ![llength [$driven getBTerms]]} {
        lappend repeaters $load
        lappend pending $driven [expr {[regexp {^sg13g2_inv_} $name] ? !$value : $value}]
      } else {
        lappend tree [list $iterm $value]
      }
    }
  }

  # A tree that already meets the rule keeps its tie, as a lockup latch does.
  set tie_pin [pin_place $output]
  set local   [expr {![llength $repeaters] && [llength $tree] <= $tie_fanout}]
  foreach entry $tree {
    if {[manhattan $tie_pin [pin_place [lindex $entry 0]]] > $tie_distance} {
      set local 0
    }
  }
  if {$local} {
    $net setDoNotTouch 1
    incr kept
    continue
  }

  foreach entry $tree {
    lassign $entry iterm value
    lappend constant_loads($value) [concat [list $iterm] [pin_place $iterm]]
  }
  lappend removed $inst {*}$repeaters
  lappend dead_nets {*}$nets
}

set old_ties [llength [lmap inst $removed {expr {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set old_repeaters [expr {[llength $removed] - $old_ties}]
foreach value {1 0} {
  foreach load $constant_loads($value) {
    [lindex $load 0] disconnect
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $dead_nets] {
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
#  Where a tie may stand
# ------------------------------------------------------------------------------
# Macro halos are hard blockages and channel mouths partial ones, which
# detailed placement empties. A tie goes to the nearest edge of either that
# leads into free rows, so the tie of SRAM pins stands in the channel, and that
# of pins under a mouth at the end of the mouth. Such a pin may lie as far from
# its tie as the way out of the mouth.
set hard_boxes  {}
set mouth_boxes {}
foreach blockage [$block getBlockages] {
  set box  [$blockage getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend mouth_boxes $area
  } else {
    lappend hard_boxes $area
  }
}

proc inside {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# The free point nearest a place, and whether the way there left a mouth
proc free_point {x y} {
  global hard_boxes mouth_boxes row_height
  set margin [expr {$row_height / 2}]
  set left_mouth 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set box [inside [list $x $y] $hard_boxes]
    if {$box == {}} {
      set box [inside [list $x $y] $mouth_boxes]
      if {$box == {}} {
        break
      }
      set left_mouth 1
    }
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    set moves [lsort -real -index 0 $moves]
    set move  [lindex $moves 0]
    foreach candidate $moves {
      if {[inside [lrange $candidate 1 2] $hard_boxes] == {}} {
        set move $candidate
        break
      }
    }
    lassign $move distance x y
  }
  return [list $x $y $left_mouth]
}

proc tie_target {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [lrange [free_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] 0 1]
}

proc within_reach {members target} {
  global tie_reach
  foreach member $members {
    if {[manhattan [lrange $member 1 2] $target] > $tie_reach + [lindex $member 3]} {
      return 0
    }
  }
  return 1
}

# A movable cell that global placement left inside a mouth is moved to the
# free point nearest its pin, since legalization could otherwise take it out
# by the far end, away from the tie. A load of bank 8 stood 186 um from its
# tie that way.
set moved_loads 0
array set seen_loads {}
foreach value {1 0} {
  foreach load $constant_loads($value) {
    lassign $load iterm x y
    set inst [$iterm getInst]
    if {[info exists seen_loads($inst)] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set seen_loads($inst) 1
    lassign [free_point $x $y] free_x free_y
    if {[manhattan [list $x $y] [list $free_x $free_y]] > 0} {
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + round(($free_x - $x) * $dbu)}] [expr {$inst_y + round(($free_y - $y) * $dbu)}]
      incr moved_loads
    }
  }
}
foreach value {1 0} {
  set constant_loads($value) [lmap load $constant_loads($value) {
    concat [list [lindex $load 0]] [pin_place [lindex $load 0]]
  }]
}

# A movable load counts at the free point where legalization will take it. A
# fixed one, such as an SRAM pin, keeps its place with an allowance for the
# way out of a mouth, and the end of the mouth that way leads to.
foreach value {1 0} {
  set constant_loads($value) [lmap load $constant_loads($value) {
    lassign $load iterm x y
    lassign [free_point $x $y] free_x free_y left_mouth
    if {[[$iterm getInst] getPlacementStatus] in {FIRM LOCKED COVER}} {
      set way [expr {$left_mouth ? [manhattan [list $x $y] [list $free_x $free_y]] : 0.0}]
      set end [expr {!$left_mouth ? "none" : $free_x < $x ? "west" : "east"}]
      list $iterm $x $y $way $end
    } else {
      list $iterm $free_x $free_y 0.0 none
    }
  }]
}

# Where the level asks for it, a group holds only pins that leave a mouth at
# the same end, so that no pin is tied from the far end of its mouth.
proc same_ends {members} {
  global tie_mouth_ends
  if {![info exists tie_mouth_ends] || !$tie_mouth_ends} {
    return 1
  }
  return [expr {[llength [lsort -unique [lmap member $members {lindex $member 4}]]] == 1}]
}

# ------------------------------------------------------------------------------
#  Groups of loads
# ------------------------------------------------------------------------------
# From the west, each load not yet taken starts a group, which takes its
# nearest free neighbours while every member stays within reach of the tie's
# place and the fanout allows.
proc bucket_key {x y} {
  global tie_distance
  return "[expr {int(floor($x / $tie_distance))}],[expr {int(floor($y / $tie_distance))}]"
}

proc load_groups {members} {
  global tie_fanout tie_reach
  array set taken {}
  set buckets [dict create]
  set index   0
  foreach member $members {
    dict lappend buckets [bucket_key {*}[lrange $member 1 2]] $index
    incr index
  }

  set order {}
  set index 0
  foreach member $members {
    lappend order [list $index [lindex $member 1] [lindex $member 2]]
    incr index
  }
  set order [lsort -real -index 1 [lsort -real -index 2 $order]]

  set groups {}
  foreach seed $order {
    lassign $seed first seed_x seed_y
    if {[info exists taken($first)]} {
      continue
    }
    set candidates {}
    lassign [split [bucket_key $seed_x $seed_y] ,] bucket_x bucket_y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bucket_x + $dx}],[expr {$bucket_y + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach index [dict get $buckets $key] {
          set distance [manhattan [list $seed_x $seed_y] [lrange [lindex $members $index] 1 2]]
          if {$index != $first && ![info exists taken($index)] && $distance <= 2 * $tie_reach} {
            lappend candidates [list $index $distance]
          }
        }
      }
    }

    set group [list $first]
    foreach candidate [lsort -real -index 1 $candidates] {
      if {[llength $group] >= $tie_fanout} {
        break
      }
      set trial   [concat $group [lindex $candidate 0]]
      set chosen  [lmap index $trial {lindex $members $index}]
      if {[same_ends $chosen] && [within_reach $chosen [tie_target $chosen]]} {
        set group $trial
      }
    }
    foreach index $group {
      set taken($index) 1
    }
    lappend groups $group
  }
  return $groups
}

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  set box  [$row getBBox]
  lappend rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}

proc row_at {x y} {
  global rows row_height
  foreach row $rows {
    lassign $row row_y x0 x1
    if {$y >= $row_y && $y < $row_y + $row_height && $x >= $x0 && $x <= $x1} {
      return $row
    }
  }
  return {}
}

set tie_count(1) 0
set tie_count(0) 0
set tie_cells    {}
foreach value {1 0} {
  set master [expr {$value ? $high_master : $low_master}]
  set kind   [expr {$value ? "high" : "low"}]
  foreach group [load_groups $constant_loads($value)] {
    set members [lmap index $group {lindex $constant_loads($value) $index}]
    lassign [tie_target $members] x y

    set name [format "tie_%s_%04d" $kind $tie_count($value)]
    set tie  [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block [format "constant_%s_%04d" $kind $tie_count($value)]]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    foreach member $members {
      [lindex $member 0] connect $net
    }
    $net setDoNotTouch 1
    incr tie_count($value)

    set row [row_at $x $y]
    set tie_x [expr {$x - $tie_width / 2}]
    set tie_y [expr {$y - $row_height / 2}]
    if {$row != {}} {
      lassign $row tie_y x0 x1
      set tie_x [expr {$x0 + round((min(max($tie_x, $x0), $x1 - $tie_width) - $x0) / $site_width) * $site_width}]
    }
    $tie setLocation [expr {round($tie_x * $dbu)}] [expr {round($tie_y * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend tie_cells $tie
  }
}

puts [format "ties: %d tie cells and %d buffers or inverters replaced by %d tie-high and %d tie-low cells, %d local ties kept, %d loads moved out of a mouth" \
  $old_ties $old_repeaters $tie_count(1) $tie_count(0) $kept $moved_loads]
