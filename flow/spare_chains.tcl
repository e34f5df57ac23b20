# ==============================================================================
#  spare_chains.tcl            Spare flip-flops into the scan chains
# ==============================================================================

# Chains in stitch order, lockup latches left out
set source [open $results_dir/scan_chains.txt]
set chains {}
set chain  -1
while {[gets $source line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> name domain] && $name ne "lockup"} {
    dict lappend chains $chain [list $name $domain]
  }
}
close $source
if {[dict size $chains] != $scan_chains} {
  error "spare_chains: [dict size $chains] chains in scan_chains.txt, expected $scan_chains"
}

# Quotas that keep the chains within scan_balance of each other
set spare_flops [lmap inst $spare_cells {expr {[$inst findITerm SCD] != "NULL" ? $inst : [continue]}}]
set total [llength $spare_flops]
dict for {chain members} $chains {
  incr total [llength $members]
}
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set order [lsort -integer -decreasing -command {apply {{a b} {
  global chains
  expr {[llength [dict get $chains $a]] - [llength [dict get $chains $b]]}
}}} [dict keys $chains]]
foreach chain $order {
  dict set quota $chain [expr {$base + ($extra > 0 ? 1 : 0) - [llength [dict get $chains $chain]]}]
  incr extra -1
}

# Places at which a spare may enter: after a register whose successor in the
# chain is a register of the same clock tree, so no lockup latch is needed.
set places {}
dict for {chain members} $chains {
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] name domain
    lassign [lindex $members [expr {$index + 1}]] next next_domain
    if {$domain ne $next_domain || [regexp $synchronizer_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    set successor [$block findInst $next]
    if {$inst == "NULL" || $successor == "NULL"} {
      error "spare_chains: $name or $next is not in the layout"
    }
    set box [$inst getBBox]
    lappend places [list $chain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst $successor $domain]
  }
}

# The tree root of the spare flip-flops, behind their clock gates
foreach iterm [[[[lindex $spare_flops 0] findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set clock_root {}
foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_root "inst:[[$iterm getInst] getName]"
  }
}

# A place's length is the longer of its two scan wires, into the spare and out
# of it. Each flip-flop's nearest place in each chain
proc flop_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach place $places {
  lassign $place chain x y inst successor domain
  if {$domain ne $clock_root} {
    continue
  }
  lassign [flop_centre $successor] sx sy
  dict lappend chain_places $chain [list $x $y $sx $sy $inst $successor]
}
proc place_length {fx fy place} {
  lassign $place x y sx sy
  return [expr {max(hypot($x - $fx, $y - $fy), hypot($sx - $fx, $sy - $fy))}]
}
set lengths {}
foreach flop $spare_flops {
  lassign [flop_centre $flop] fx fy
  dict for {chain candidates} $chain_places {
    set shortest 1e30
    foreach place $candidates {
      set shortest [expr {min($shortest, [place_length $fx $fy $place])}]
    }
    dict set reach $flop $chain $shortest
    lappend lengths $shortest
  }
}

# Chains for the flip-flops that keep the longest scan wire shortest: the
# least bound at which every flip-flop finds a chain within its quota, by
# augmenting paths.
proc augment {flop bound} {
  global reach quota taken owner visited
  dict for {chain length} [dict get $reach $flop] {
    if {$length > $bound || [info exists visited($chain)]} {
      continue
    }
    set visited($chain) 1
    if {[llength [dict get $taken $chain]] < [dict get $quota $chain]} {
      dict lappend taken $chain $flop
      set owner($flop) $chain
      return 1
    }
    foreach other [dict get $taken $chain] {
      if {[augment $other $bound]} {
        dict set taken $chain [lsearch -all -inline -not -exact [dict get $taken $chain] $other]
        dict lappend taken $chain $flop
        set owner($flop) $chain
        return 1
      }
    }
  }
  return 0
}
proc assign_chains {bound} {
  global spare_flops quota taken owner visited
  set taken [dict map {chain count} $quota {list}]
  array unset owner
  foreach flop $spare_flops {
    array unset visited
    if {![augment $flop $bound]} {
      return 0
    }
  }
  return 1
}
set bounds [lsort -real -unique $lengths]
set low  0
set high [expr {[llength $bounds] - 1}]
if {![assign_chains [lindex $bounds $high]]} {
  error "spare_chains: the chains have no room for the spare flip-flops"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[assign_chains [lindex $bounds $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
assign_chains [lindex $bounds $low]

# Within its chain each flip-flop takes the nearest place left, the nearest
# flip-flops first, between a register and its successor.
set order [lsort -real -index 0 [lmap flop $spare_flops {list [dict get $reach $flop $owner($flop)] $flop}]]
set report   [open $results_dir/spare_chains.txt w]
set inserted 0
set farthest 0.0
set used     {}
foreach entry $order {
  set flop  [lindex $entry 1]
  set chain $owner($flop)
  lassign [flop_centre $flop] fx fy
  set best {}
  foreach place [dict get $chain_places $chain] {
    lassign $place x y sx sy inst successor
    if {[dict exists $used [$successor getName]]} {
      continue
    }
    set distance [place_length $fx $fy $place]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst $successor]
    }
  }
  if {$best == {}} {
    error "spare_chains: no place in chain $chain for [$flop getName]"
  }
  lassign $best distance inst successor
  set farthest [expr {max($farthest, $distance)}]

  set scan_in  [$successor findITerm SCD]
  set net      [$scan_in getNet]
  set scan_out [odb::dbNet_create $block [$flop getName]_scan]
  $scan_in disconnect
  [$flop findITerm SCD] connect $net
  [$flop findITerm Q] connect $scan_out
  $scan_in connect $scan_out
  [$flop findITerm SCE] connect [[$successor findITerm SCE] getNet]
  dict set used [$successor getName] 1
  dict set used [$flop getName] 1
  puts $report "chain $chain: [$flop getName] between [$inst getName] and [$successor getName], [format %.1f $distance] um"
  incr inserted
}
close $report

# Each clock gate's enable takes the scan enable of the chain register
# nearest to it.
foreach entry $spare_gates {
  set gate [lindex $entry 0]
  lassign [flop_centre $gate] gx gy
  set nearest [lindex [lsort -real -index 0 [lmap place $places {
    lassign $place chain x y inst
    list [expr {hypot($gx - $x, $gy - $y)}] $inst
  }]] 0 1]
  [$gate findITerm GATE] connect [[$nearest findITerm SCE] getNet]
}

puts [format "spare_chains: %d spare flip-flops entered the chains, scan wires into and out of them at most %.1f um" \
  $inserted $farthest]
