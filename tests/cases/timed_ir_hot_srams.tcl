# ==============================================================================
#  timed_ir_hot_srams.tcl      Every SRAM at thirty times its timed power
# ==============================================================================

dict for {sram load_mw} [dict get $busy peak_timed] {
  dict set busy peak_timed $sram [expr {30 * $load_mw}]
}
