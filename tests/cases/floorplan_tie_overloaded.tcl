# ==============================================================================
#  floorplan_tie_overloaded.tcl  A ninth load on a full tie net
# ==============================================================================

proc tie_loads {tie} {
  set net [[$tie findITerm L_HI] getNet]
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set ties [lmap inst [$block getInsts] {expr {[regexp {^tie_high_} [$inst getName]] ? $inst : [continue]}}]
foreach inst $ties {
  if {[llength [tie_loads $inst]] == 8} {
    set full $inst
    break
  }
}

# The nearest pin of another tie net joins it.
lassign [[$full findITerm L_HI] getAvgXY] found full_x full_y
set nearest  {}
set shortest inf
foreach inst $ties {
  if {$inst == $full} {
    continue
  }
  foreach iterm [tie_loads $inst] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $full_x) + abs($y - $full_y)}]
    if {$distance < $shortest} {
      set nearest  $iterm
      set shortest $distance
    }
  }
}
[$nearest getNet] setDoNotTouch 0
[[$full findITerm L_HI] getNet] setDoNotTouch 0
$nearest disconnect
$nearest connect [[$full findITerm L_HI] getNet]
