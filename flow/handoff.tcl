# ==============================================================================
#  handoff.tcl                 Abstract and timing view of one corner
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set corner  [lindex $corners 0]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# One corner a session, so that the timing view takes this corner's delays
# alone. The parasitics are those that sign-off extracted for the corner.
read_spef $::env(SPEF_FILE)

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
puts "handoff: $corner views written to $handoff"
