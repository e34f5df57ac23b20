# ==============================================================================
#  window_ir_rail_dropped.tcl  Ground rail left out of the solves
# ==============================================================================

set rails [lsearch -all -inline -not -exact $rails VSS]
