# ==============================================================================
#  floorplan_channel_narrowed.tcl  Bank 4 moved 60 um down into channel B
# ==============================================================================

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[4\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 60 * $dbu}]
    $inst setPlacementStatus FIRM
  }
}
