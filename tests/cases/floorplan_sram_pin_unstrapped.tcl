# ==============================================================================
#  floorplan_sram_pin_unstrapped.tcl  Strap vias of bank 7 taken out
# ==============================================================================

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[7\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set area [$inst getBBox]
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] == "NULL"} {
        continue
      }
      if {[[[$box getBlockVia] getBottomLayer] getName] == "Metal4" &&
          [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
          [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
