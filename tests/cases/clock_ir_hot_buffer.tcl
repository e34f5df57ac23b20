# ==============================================================================
#  clock_ir_hot_buffer.tcl     One clock buffer 15 mV below the supply
# ==============================================================================

set hot [lindex [dict keys [dict get $drops VDD]] 0]
dict set drops VDD $hot 0.015
