# ==============================================================================
#  floorplan_chain_cut.tcl     Scan input of one register taken off its chain
# ==============================================================================

foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data != "NULL" && [$scan_data getNet] != "NULL"} {
    $scan_data disconnect
    break
  }
}
