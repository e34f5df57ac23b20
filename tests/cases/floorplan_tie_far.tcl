# ==============================================================================
#  floorplan_tie_far.tcl       A tie cell moved 100 um from its loads
# ==============================================================================

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {^tie_high_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set step [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 100 : -100}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step * $dbu}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
