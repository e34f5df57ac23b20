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

# Hard and partial placement blockages are both left free
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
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
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend buckets [bucket_key $x $y] $index
  set covered($index) 0
  incr index
}

proc near_samples {x y} {
  global spare_radius buckets samples
  set bx [expr {int(floor($x / $spare_radius))}]
  set by [expr {int(floor($y / $spare_radius))}]
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach index [dict get $buckets $key] {
        lassign [lindex $samples $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $spare_radius} {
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
# still uncovered. Every sample then lies within spare_radius of a centre.
set order   [lsort -integer -command {apply {{a b} {
  global samples
  lassign [lindex $samples $a] ax ay
  lassign [lindex $samples $b] bx by
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0)))}
}}} [lsort -integer [array names covered]]]
set centres {}
foreach first $order {
  if {$covered($first)} {
    continue
  }
  lassign [lindex $samples $first] fx fy
  set best       {}
  set best_count -1
  foreach candidate [near_samples $fx $fy] {
    lassign [lindex $samples $candidate] cx cy
    if {[blocked [lindex $samples $candidate]]} {
      continue
    }
    set count 0
    foreach index [near_samples $cx $cy] {
      if {!$covered($index)} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best       $candidate
      set best_count $count
    }
  }
  if {$best == {}} {
    error [format "spares: no centre within %.0f um of (%.1f, %.1f) holds a group" $spare_radius $fx $fy]
  }
  lassign [lindex $samples $best] cx cy
  foreach index [near_samples $cx $cy] {
    set covered($index) 1
  }
  lappend centres [list $cx $cy]
}

# ------------------------------------------------------------------------------
#  Cells of a group
# ------------------------------------------------------------------------------
# Spare inputs are tied low, the flip-flop's reset high. Each tie cell takes at
# most spare_tie_fanout inputs, within the Liberty fanout limit.
set clock_mux   [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_core_clock_mux}] 0]
set clock_net   [[[$block findInst $clock_mux] findITerm X] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set low_master  [[ord::get_db] findMaster $tie_low_master]
set high_master [[ord::get_db] findMaster $tie_high_master]

proc free_at {row_y x width} {
  global occupied blockages row_height
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x + $width > $bx0 && $row_y < $by1 && $row_y + $row_height > $by0} {
      return 0
    }
  }
  if {![info exists occupied($row_y)]} {
    return 1
  }
  foreach span $occupied($row_y) {
    lassign $span a b
    if {$x < $b && $x + $width > $a} {
      return 0
    }
  }
  return 1
}

# A group stands in one row, centred on its centre, in the nearest row segment
# that holds it whole.
proc group_place {cx cy width} {
  global rows row_height site_width
  set best {}
  foreach row $rows {
    lassign $row y0 x0 x1
    set x [expr {$x0 + round(($cx - $width / 2 - $x0) / $site_width) * $site_width}]
    set x [expr {max($x, $x0)}]
    set x [expr {min($x, $x1 - $width)}]
    set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
    if {$x < $x0 || ![free_at $y0 $x $width]} {
      continue
    }
    set distance [expr {hypot($x + $width / 2 - $cx, $y0 + $row_height / 2 - $cy)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y0]
    }
  }
  return $best
}

proc place_cell {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set group       0
set held        {}
set held_nets   {}
set spare_count 0
set tie_count   0
set worst_shift 0.0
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
          SCE     {[$inst findITerm SCE] connect $scan_enable}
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
      set net   [odb::dbNet_create $block ${name}_tie${kind}_$index]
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

  # Placement in one row
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set spot [group_place $cx $cy $width]
  if {$spot == {}} {
    error [format "spares: no row holds group %s near (%.1f, %.1f)" $name $cx $cy]
  }
  lassign $spot shift x y
  set worst_shift [expr {max($worst_shift, $shift)}]
  if {$shift > 20} {puts [format "spares: %s moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" $name $shift $cx $cy $x $y]}
  set row_index [expr {int(round(($y - $core_y0) / $row_height))}]
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  foreach row [$block getRows] {
    if {abs(double([[$row getBBox] yMin]) / $dbu - $y) < 1e-3} {
      set orient [$row getOrient]
      break
    }
  }
  lappend occupied($y) [list $x [expr {$x + $width}]]
  foreach inst $cells {
    place_cell $inst $x $y $orient
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  incr group
}

# Held from repair and buffer removal; a held flip-flop would stop the tree
# builder, so the flip-flops stay free.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set mix [join [lmap master $masters {format "%s %d" [regsub {^sg13g2_} $master {}] $master_count($master)}] ", "]
puts [format "spares: %d groups, %d spare cells (%s), %d tie cells" $group $spare_count $mix $tie_count]
puts [format "spares: %d samples of the rows, each within %.0f um of a group centre; groups at most %.1f um from their centre" \
  [llength $samples] $spare_radius $worst_shift]
