# ==============================================================================
#  scan_stitch.tcl             Scan chains stitched by placement
# ==============================================================================

# Registers and the root of their clock tree
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root "net:[$net getName]"
  foreach bterm [$net getBTerms] {
    set root "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set root   "inst:[$driver getName]"
    # Buffers, inverters and clock gates belong to the tree of their input.
    foreach {pattern pin} {{^sg13g2_(buf|inv)_} A {^sg13g2_s?lgcp_} CLK} {
      if {[regexp $pattern $master]} {
        set input [[$driver findITerm $pin] getNet]
        if {$input != "NULL"} {
          set root [clock_root $input]
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lappend registers [list $inst $x $y $domain]
  set domain_of([$inst getName]) $domain
}

# A chain may end only where its last register is no synchronizer stage (by
# name, or a register fed by a tie cell, a port or another clock tree) and
# drives no port.
proc may_end {inst} {
  global domain_of synchronizer_names
  if {[regexp $synchronizer_names [$inst getName]]} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  if {$q != "NULL" && [llength [$q getBTerms]]} {
    return 0
  }
  set d [[$inst findITerm D] getNet]
  if {$d == "NULL" || [llength [$d getBTerms]]} {
    return 0
  }
  foreach iterm [$d getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[info exists domain_of([$driver getName])] &&
        $domain_of([$driver getName]) != $domain_of([$inst getName])} {
      return 0
    }
  }
  return 1
}

# Snake order in strips along y, alternating in direction
proc snake {members strip} {
  set keyed {}
  foreach member $members {
    set column [expr {int(floor([lindex $member 1] / $strip))}]
    set y      [lindex $member 2]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $member]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Chains: equal slices from west to east, each in snake order, one segment per
# clock tree with the largest first.
set total     [llength $registers]
set by_x      [lsort -real -index 1 $registers]
set chains    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set slice [lrange $by_x $first $last]

  set segments {}
  foreach member $slice {
    dict lappend segments [lindex $member 3] $member
  }
  set sizes {}
  dict for {domain members} $segments {
    lappend sizes [list $domain [llength $members]]
  }
  set ordered_domains [lmap item [lsort -integer -decreasing -index 1 $sizes] {lindex $item 0}]

  # The chain ends in the smallest segment that holds a register it may end
  # on; a slice of the ring domain can hold synchronizer stages alone.
  for {set index [expr {[llength $ordered_domains] - 1}]} {$index >= 0} {incr index -1} {
    set domain [lindex $ordered_domains $index]
    if {[llength [lsearch -all -inline -exact [lmap member [dict get $segments $domain] {may_end [lindex $member 0]}] 1]]} {
      set ordered_domains [concat [lreplace $ordered_domains $index $index] [list $domain]]
      break
    }
  }

  set order {}
  foreach domain $ordered_domains {
    set segment [snake [dict get $segments $domain] $scan_strip_width]
    # Move the last register that may end a chain to the end of the segment.
    if {$domain == [lindex $ordered_domains end]} {
      for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end [lindex $segment $index 0]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan_stitch: chain $chain has no register to end on in [lindex $ordered_domains end]"
      }
      set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
    }
    set order [concat $order $segment]
  }
  lappend chains $order
}

# Stitch
set tie_master    [[ord::get_db] findMaster $tie_high_master]
set latch_master  [[ord::get_db] findMaster $lockup_master]
set lockups       0
set report        [open $results_dir/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous_net [$scan_in getNet]
  if {$previous_net == "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_domain ""
  set previous_inst   ""
  puts $report "chain $chain [llength [lindex $chains $chain]] scan_in\[$chain\]"

  foreach member [lindex $chains $chain] {
    set inst   [lindex $member 0]
    set domain [lindex $member 3]

    # Lockup latch, open while the launching clock is low
    if {$previous_domain != "" && $domain != $previous_domain} {
      set name  "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net [output_net $block $latch Q]
      puts $report "  lockup $name"
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    puts $report "  [$inst getName] $domain"
    set previous_net    [output_net $block $inst Q]
    set previous_domain $domain
    set previous_inst   $inst
  }

  # The scan output leaves its tie-off for the last register.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  while {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads   0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $old_net
    set old_net "NULL"
    foreach driver $drivers {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      if {[llength $inputs] == 1} {
        set old_net [lindex $inputs 0]
      }
    }
  }
  puts $report "  scan_out\[$chain\]"
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: $total registers in $scan_chains chains of [join $lengths {, }], $lockups lockup latches"
