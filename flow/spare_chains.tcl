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
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> name domain]} {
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

# Each spare flip-flop enters its chain at the nearest place that its quota
# allows, between a register and its successor.
set clock_root {}
foreach iterm [[[[lindex $spare_flops 0] findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_root "inst:[[$iterm getInst] getName]"
  }
}
set report   [open $results_dir/spare_chains.txt w]
set inserted 0
set farthest 0.0
set used     {}
foreach flop $spare_flops {
  set box [$flop getBBox]
  set fx  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set fy  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best {}
  foreach place $places {
    lassign $place chain x y inst successor domain
    if {[dict get $quota $chain] <= 0 || $domain ne $clock_root || [dict exists $used [$successor getName]]} {
      continue
    }
    set distance [expr {hypot($x - $fx, $y - $fy)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $chain $inst $successor]
    }
  }
  if {$best == {}} {
    error "spare_chains: no place in a chain for [$flop getName]"
  }
  lassign $best distance chain inst successor
  set farthest [expr {max($farthest, $distance)}]

  set scan_in  [$successor findITerm SCD]
  set net      [$scan_in getNet]
  set scan_out [odb::dbNet_create $block [$flop getName]_scan]
  $scan_in disconnect
  [$flop findITerm SCD] connect $net
  [$flop findITerm Q] connect $scan_out
  $scan_in connect $scan_out
  [$flop findITerm SCE] connect [[$successor findITerm SCE] getNet]
  dict set quota $chain [expr {[dict get $quota $chain] - 1}]
  dict set used [$successor getName] 1
  dict set used [$flop getName] 1
  puts $report "chain $chain: [$flop getName] between [$inst getName] and [$successor getName], [format %.1f $distance] um"
  incr inserted
}
close $report

puts [format "spare_chains: %d spare flip-flops entered the chains, at most %.1f um from the register before them" \
  $inserted $farthest]
