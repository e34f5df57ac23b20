# ==============================================================================
#  floorplan_tie_buffered.tcl  A buffer between a tie cell and its loads
# ==============================================================================

foreach inst [$block getInsts] {
  if {[regexp {^tie_high_} [$inst getName]]} {
    set tie $inst
    break
  }
}
set net    [[$tie findITerm L_HI] getNet]
$net setDoNotTouch 0
set loads  [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_buffer]
set branch [odb::dbNet_create $block case_branch]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $branch
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $branch
$buffer setLocation {*}[$tie getLocation]
$buffer setPlacementStatus PLACED
