# ==============================================================================
#  modes_power_low_peak.tcl    Peak load a fifth lower than measured
# ==============================================================================

set power($peak_mode) [expr {0.8 * $power($peak_mode)}]
