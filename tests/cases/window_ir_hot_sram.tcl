# ==============================================================================
#  window_ir_hot_sram.tcl      Bank 1 at thirty times its clear power
# ==============================================================================

set hot $::env(INSTANCE_PREFIX)g_bank\[1\].u_hist_bank.u_sram.u_macro
dict set busy clear $hot [expr {30 * [dict get $busy clear $hot]}]
