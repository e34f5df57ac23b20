# ==============================================================================
#  floorplan_cell_in_halo.tcl  A cell moved into the halo of bank 5
# ==============================================================================

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[5\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMin] - 6000}]
    break
  }
}
