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
puts "handoff: $corner timing view written"

# ------------------------------------------------------------------------------
#  Abstract, from the slow corner's session alone
# ------------------------------------------------------------------------------
if {$corner ne "slow"} {
  exit
}
set lef_file $handoff/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The die's core ring runs in the margin around the core on the top metals and
# joins the supply taps there. Each top-metal obstruction is therefore cut back
# from the whole outline to the grid's own extent, which leaves the margin open
# but for the taps. The taps are pins and stay out of the extent.
set ring_layers {TopMetal1 TopMetal2}

set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

foreach layer $ring_layers {
  set extent($layer) {}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via    [expr {[$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni $ring_layers || [list $layer {*}$rect] in $pin_boxes} {
          continue
        }
        if {$extent($layer) eq {}} {
          set extent($layer) $rect
        } else {
          lassign $extent($layer) x0 y0 x1 y1
          set extent($layer) [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
                                   [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
        }
      }
    }
  }
}

set stream [open $lef_file]
set text   [read $stream]
close $stream
set obs_start [string first "\n  OBS\n" $text]
set obs_end   [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "handoff: no obstruction section in $lef_file"
}

set section [string range $text $obs_start $obs_end]
set found   [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+([^;]*);} $section]
if {[llength $found] / 3 != [regexp -all {RECT} $section]} {
  error "handoff: an obstruction layer of $lef_file has more than one rectangle"
}

set obstructions "\n  OBS\n"
foreach {whole layer rect} $found {
  if {$layer in $ring_layers} {
    if {$extent($layer) eq {}} {
      error "handoff: the grid has no shape on $layer"
    }
    set rect [join [lmap value $extent($layer) {format %.3f [expr {double($value) / $dbu}]}]]
    puts "handoff: $layer obstructed over $rect only"
  }
  append obstructions "    LAYER $layer ;\n     RECT  [string trim $rect] ;\n"
}
set text [string replace $text $obs_start $obs_end $obstructions]

set stream [open $lef_file.[pid] w]
puts -nonewline $stream $text
close $stream
file rename -force $lef_file.[pid] $lef_file
puts "handoff: abstract written"
