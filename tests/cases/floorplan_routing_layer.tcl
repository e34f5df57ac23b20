# ==============================================================================
#  floorplan_routing_layer.tcl Signal routing allowed up to TopMetal1
# ==============================================================================

set max_routing_layer TopMetal1
