# ==============================================================================
#  floorplan_macro_flipped.tcl Bank 0 turned with its pins away from its channel
# ==============================================================================

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
