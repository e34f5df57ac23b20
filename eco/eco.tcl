# ==============================================================================
#  eco.tcl                     Spares joined into the routed layout
# ==============================================================================

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set ::env(INPUT_DB)         $::env(ECO_BASE_DB)
set ::env(CLOCK_TREE_BUILT) 1
source $flow_dir/setup.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# Every cell with its master, place and orientation, fillers included
proc layout_digest {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}

# ------------------------------------------------------------------------------
#  Timing of the routed base
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
foreach scene $scenes {
  puts [format "eco: before, %-10s setup wns %7.3f ns, hold wns %7.3f ns" $scene \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
}
set digest [layout_digest]

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
source $::env(ECO_CONNECTIONS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}

# The net that a reference of the patch names: a new net, or the net on a pin
# of the layout
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  if {$kind == "new"} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco: no cell $name in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net == "NULL"} {
    error "eco: $reference has no net in the layout"
  }
  return $net
}

# The master of the cell that drives a net, or nothing
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return {}
}

# A spare's pin leaves its tie net for a net of the patch. The tie net keeps a
# wire to the pin, so it is rerouted too.
proc join_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old != "NULL"} {
    if {![regexp {^sg13g2_tie(lo|hi)$} [driver_master $old]]} {
      error "eco: [$inst getName]/$pin is on [$old getName], not on a tie net"
    }
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

# What drives a net from behind buffers and inverter pairs: a cell or an
# input port, with a bar for an odd count of inverters
proc net_root {net} {
  set bar ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return $bar[$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set bar [expr {$bar == "" ? "!" : ""}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return $bar[$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Splits of full nets come first, because patch cells take the buffer's
# output as a net of the layout. The buffer's input joins the net, and the
# moved loads leave it for a new net on the buffer's output.
foreach split $eco_splits {
  lassign $split name reference net_name moved
  set inst [$block findInst $name]
  if {$inst == "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    error "eco: no spare buffer $name"
  }
  set output [$inst findITerm X]
  if {[$output getNet] != "NULL"} {
    error "eco: the output of $name is already on [[$output getNet] getName]"
  }
  set net [patch_net $reference]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  join_pin $inst A $net
  set branch [odb::dbNet_create $block $net_name]
  $output connect $branch
  lappend touched $branch
  foreach load $moved {
    lassign $load load_name pin
    set load_inst [$block findInst $load_name]
    if {$load_inst == "NULL"} {
      error "eco: no cell $load_name to move to $net_name"
    }
    set iterm [$load_inst findITerm $pin]
    if {[$iterm getNet] != $net} {
      error "eco: $load_name/$pin is not on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  puts "eco: [$net getName] split by $name, [llength $moved] loads moved to $net_name"
}

# A spare flip-flop keeps its clock and scan enable, so they must come from
# the new register's own clock source, through a spare clock gate that the
# patch opens, and from scan_en.
foreach register $eco_registers {
  lassign $register name source
  set root [net_root [[[$block findInst $name] findITerm CLK] getNet]]
  set gate [$block findInst $root]
  if {$gate == "NULL" || [[$gate getMaster] getName] != "sg13g2_slgcp_1" || ([lsearch -exact -index 0 $eco_gates $root] < 0
      && [driver_master [[$gate findITerm SCE] getNet]] != "sg13g2_tiehi")} {
    error "eco: $name is clocked from $root, not from an open clock gate or one that the patch opens"
  }
  if {[net_root [[[$block findInst $root] findITerm CLK] getNet]] != $source} {
    error "eco: $name is not clocked from $source"
  }
  if {[net_root [[[$block findInst $name] findITerm SCE] getNet]] != "scan_en"} {
    error "eco: $name is not on scan_en"
  }
}
# Flip-flops first: a new register's output net is the scan chain net that
# its spare drives already, and the gates join that net.
set registers 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    error "eco: no spare $name of $master"
  }
  $inst setDoNotTouch 0
  if {![dict exists $pins Q]} {
    continue
  }
  lassign [dict get $pins Q] kind net_name
  set chain [[$inst findITerm Q] getNet]
  if {$chain == "NULL"} {
    set chain [odb::dbNet_create $block $net_name]
  }
  set q_net($net_name) $chain
  lappend touched $chain
  incr registers
}

set joined 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  dict for {pin reference} $pins {
    if {[lindex $reference 0] == "new" && [info exists q_net([lindex $reference 1])]} {
      set net $q_net([lindex $reference 1])
      if {$pin == "Q"} {
        continue
      }
    } else {
      set net [patch_net $reference]
    }
    join_pin $inst $pin $net
  }
  incr joined
}

# Clock gates of the taken flip-flops: each enable leaves its tie-low net for
# a tie-high net. The other flip-flops behind the gate are clocked from now on.
foreach gate $eco_gates {
  lassign $gate name reference
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no clock gate $name"
  }
  set high [patch_net $reference]
  if {[driver_master $high] != "sg13g2_tiehi"} {
    error "eco: [$high getName] for the enable of $name is not a tie-high net"
  }
  if {[driver_master [[$inst findITerm SCE] getNet]] != "sg13g2_tielo"} {
    error "eco: the enable of $name is not tied low"
  }
  $inst setDoNotTouch 0
  $high setDoNotTouch 0
  join_pin $inst SCE $high
  puts "eco: $name opened on [$high getName]"
}

# An output that was tied leaves its tie for the patch. The port keeps the
# buffer that the layout gave it.
foreach port $eco_ports {
  lassign $port name reference
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == {}} {
      error "eco: nothing drives $name"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      error "eco: $name is driven by $master itself"
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      error "eco: $name is driven by $master, not by a buffer of a tie cell"
    }
    set input [$inst findITerm A]
    set source [$input getNet]
    if {[regexp {^sg13g2_tie} [driver_master $source]]} {
      break
    }
    set net $source
  }
  $source setDoNotTouch 0
  $inst setDoNotTouch 0
  $input disconnect
  lappend touched $source
  if {[lindex $reference 0] == "new" && [info exists q_net([lindex $reference 1])]} {
    set patch $q_net([lindex $reference 1])
  } else {
    set patch [patch_net $reference]
  }
  $input connect $patch
  lappend touched $patch
  puts "eco: $name moves from [$source getName] to [$patch getName] at [$inst getName]"
}

# ------------------------------------------------------------------------------
#  Route the touched nets
# ------------------------------------------------------------------------------
set touched [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched]
set report [open $reports_dir/eco_nets.txt w]
foreach net $touched {
  puts $report [$net getName]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
puts "eco: $registers registers and [expr {$joined - $registers}] gates on spares, [llength $touched] nets touched"

global_route -end_incremental
detailed_route -output_drc $reports_dir/6_final_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports_dir/6_final_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
#  Cells changed, for the log
# ------------------------------------------------------------------------------
set changed {}
set after [layout_digest]
dict for {name cell} $digest {
  if {![dict exists $after $name] || [dict get $after $name] != $cell} {
    lappend changed $name
  }
}
dict for {name cell} $after {
  if {![dict exists $digest $name]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] cells added, removed, moved or resized [lrange $changed 0 9]"

write_db $results_dir/6_final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# ------------------------------------------------------------------------------
#  Reports on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set stage 6_final
source $flow_dir/report_stage.tcl

# New registers, worst over both modes and corners
foreach register $eco_registers {
  lassign $register name source function
  set pin [get_pins $name/D]
  puts [format "eco: %s on %s, setup slack %.3f ns, hold slack %.3f ns" $function $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
