# ==============================================================================
#  window_ir_tap_removed.tcl   South-east VSS tap missing from the sources
# ==============================================================================

set die_x1 [[$block getDieArea] xMax]
foreach bterm [[$block findNet VSS] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {[$box yMin] == 0 && [$box xMin] > $die_x1 / 2} {
      odb::dbBPin_destroy $bpin
    }
  }
}
