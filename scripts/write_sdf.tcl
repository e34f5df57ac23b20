# ==============================================================================
#  write_sdf.tcl               Routed delays of one corner as SDF
# ==============================================================================

proc fail {text} {
  puts "write_sdf: FAIL $text"
  exit 1
}

foreach name {SDF_CORNER SDF_DEF SDF_SPEF SDF_FILE SDC_FILE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(SDF_DEF) $::env(SDF_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ------------------------------------------------------------------------------
#  Libraries of the corner
# ------------------------------------------------------------------------------
# One corner a session. With several corners loaded, a scene can take its
# delays from the wrong Liberty view. The SRAM has no -40C view, so the fast
# corner takes its -55C one.
set corner   $::env(SDF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views [dict create \
  typ_1p20V_25C   typ_1p20V_25C \
  slow_1p08V_125C slow_1p08V_125C \
  fast_1p32V_m40C fast_1p32V_m55C]
if {![dict exists $sram_views $corner]} {
  fail "no views for corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_[dict get $sram_views $corner].lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(SDF_DEF)

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
# The port delays count from the routed tree's mean arrival, as at sign-off
set ::clock_tree_built 1

# The reset arcs of the registers are timed, so that RESET_B to Q carries its
# delay. Without them the timer writes every such arc as 0.0 ns, and a reset
# would reach the register outputs with wire delay alone.
set ::sta_preset_clear_arcs_enabled 1

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# The simulator takes the plain delays. The derates of the constraints are for
# the timing checks and would stretch every arc by 5%.
foreach edge {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $edge 1.0 $kind
  }
}

# Mean clock arrival at the registers with the plain delays, from which the
# port budgets of a timed run count
foreach clock {core_clk ring_clk} {
  puts [format "write_sdf: mean_clock_arrival %s %.4f" $clock [mean_clock_arrival $clock]]
}

# ------------------------------------------------------------------------------
#  Delays
# ------------------------------------------------------------------------------
report_checks -path_delay max -digits 3 -format end -group_path_count 3
report_checks -path_delay min -digits 3 -format end -group_path_count 3
write_sdf -digits 4 -no_timestamp $::env(SDF_FILE)
if {![file exists $::env(SDF_FILE)] || [file size $::env(SDF_FILE)] == 0} {
  fail "$::env(SDF_FILE) was not written"
}
puts "write_sdf: $corner written to $::env(SDF_FILE)"
