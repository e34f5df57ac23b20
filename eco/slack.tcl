# ==============================================================================
#  slack.tcl                   Slack at every load pin of the layout
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# ------------------------------------------------------------------------------
#  Parasitics of the sign-off command
# ------------------------------------------------------------------------------
foreach scene $scenes {
  set corner [lindex [split $scene _] end]
  read_spef -corner $scene [expr {$corner == "slow" ? $::env(SLOW_SPEF) : $::env(FAST_SPEF)}]
}

# A net left without parasitics would be timed as a bare pin, so parasitics
# of another layout stop here instead of giving slack that is too good. The
# outputs of free spares drive no net and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "slack: no annotation report: $annotation"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net != {} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "slack: [llength $bare] loaded drivers without parasitics in $::env(SLOW_SPEF) or $::env(FAST_SPEF), [lrange $bare 0 2]"
}

# The timer counts the drivers of one corner alone, so the other file must
# hold as many nets.
set counts [lmap file [list $::env(SLOW_SPEF) $::env(FAST_SPEF)] {exec grep -c {^\*D_NET } $file}]
if {[lindex $counts 0] != [lindex $counts 1]} {
  error "slack: $::env(SLOW_SPEF) holds [lindex $counts 0] nets and $::env(FAST_SPEF) [lindex $counts 1]"
}
puts "slack: parasitics on every driver, [lindex $counts 0] nets"

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
# Worst over every mode and corner: setup slack for a load that an ECO moves
# behind a buffer, hold slack for the loads whose net gets lighter. A pin that
# no path reaches gets inf.
proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return inf
  }
  return [format %.4f $value]
}

set output [open $::env(SLACK_FILE) w]
puts $output "# pin\tsetup_ns\thold_ns"
set count 0
set timed 0
foreach pin [get_pins *] {
  if {[get_property $pin direction] != "input"} {
    continue
  }
  set setup [slack_value [get_property $pin slack_max]]
  set hold  [slack_value [get_property $pin slack_min]]
  puts $output "[string map {\\ {}} [get_full_name $pin]]\t$setup\t$hold"
  incr count
  incr timed [expr {$setup != "inf"}]
}
close $output
puts "slack: $count load pins, $timed of them timed"
