# ==============================================================================
#  pnr_hooks.tcl               Router options and messages the layout reads
# ==============================================================================

# The layout scripts keep to OpenROAD's commands. What only this place-and-
# route tool takes, or only it prints, is set here and reached through
# PNR_HOOKS.

# ------------------------------------------------------------------------------
#  Placement seed
# ------------------------------------------------------------------------------
# The placer's own seed option takes place_seed. Left empty, global placement
# runs without it and keeps the flow's own draw.
set place_options {}
if {$place_seed != {}} {
  set place_options [list -random_seed $place_seed]
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# Without a skew bound the tree builder spends skew on timing.
set cts_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]

# ------------------------------------------------------------------------------
#  Repairs
# ------------------------------------------------------------------------------
# Every port keeps its own buffer; repairs else take out those that do not pay.
set_opt_config -keep_port_buffers 1

# ------------------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------------------
set extract_options {-for_timing}

# ------------------------------------------------------------------------------
#  Global route overflow
# ------------------------------------------------------------------------------
# GRT-9010 gives the overflow against the adjusted capacity and whether every
# such edge still has free tracks. Where some edge has more wires than free
# tracks the router warns with GRT-9016 instead, which must not read as a
# clean route. Without either there is no overflow.
proc route_overflow {messages} {
  if {[regexp {GRT-9016\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks, and ([0-9]+) have more wires} \
        $messages -> adjusted short]} {
    return [list $adjusted [expr {$short > 0 ? $adjusted : 0}]]
  }
  if {![regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks;( all have free tracks)?} \
        $messages -> adjusted free]} {
    return {0 0}
  }
  return [list $adjusted [expr {$free == "" ? $adjusted : 0}]]
}
