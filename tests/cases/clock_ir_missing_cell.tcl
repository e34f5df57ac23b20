# ==============================================================================
#  clock_ir_missing_cell.tcl   One clock-tree cell without a ground voltage
# ==============================================================================

dict unset drops VSS [lindex [dict keys [dict get $drops VSS]] 0]
