# ==============================================================================
#  floorplan_bank_pairing.tcl  Banks 3 and 5 swapped, putting 2 and 3 together
# ==============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([35])\\?\]} [$inst getName] -> bank]} {
    set swapped($bank) $inst
  }
}
set location_3 [$swapped(3) getLocation]
set location_5 [$swapped(5) getLocation]
foreach {bank location} [list 3 $location_5 5 $location_3] {
  $swapped($bank) setPlacementStatus PLACED
  $swapped($bank) setLocation {*}$location
  $swapped($bank) setPlacementStatus FIRM
}
