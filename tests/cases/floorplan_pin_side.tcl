# ==============================================================================
#  floorplan_pin_side.tcl      Event valid moved from the west to the north edge
# ==============================================================================

set bpin [lindex [[$block findBTerm ev_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set die  [$block getDieArea]
set x    [expr {[$die xMax] / 3}]
set y    [$die yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] [expr {$x - 100}] [expr {$y - 500}] [expr {$x + 100}] $y
