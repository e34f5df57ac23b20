# ==============================================================================
#  handoff_timing.tcl          Port timing of the block or its view
# ==============================================================================

set inputs  {ev_valid ev_data[*] res_ready ring_in_*}
set outputs {ev_ready res_valid res_data[*] ring_out_*}
set clocks  {core_clk ring_clk}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEW_LIBERTY)]} {
  set session view
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIBERTY)

  # A top with one instance of the view and the block's own port names
  set cell  [lindex [get_lib_cells */$::env(DESIGN_NAME)] 0]
  set names {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
      continue
    }
    set name [get_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set name $bus
      set width($name) [expr {max([info exists width($name)] ? $width($name) : 0, $bit + 1)}]
    }
    if {$name ni $names} {
      lappend names $name
    }
    set direction($name) [get_property $port direction]
  }
  set top [file rootname $::env(FIGURES_FILE)].v
  set stream [open $top w]
  puts $stream "module view_top ([join $names {, }]);"
  foreach name $names {
    set range [expr {[info exists width($name)] ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
    puts $stream "  $direction($name) $range$name;"
  }
  puts $stream "  $::env(DESIGN_NAME) block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design view_top

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  set session block
  source [file join [file dirname [info script]] setup.tcl]
  read_spef $::env(SPEF_FILE)
}

set figures [open $::env(FIGURES_FILE) w]
proc ns {seconds} {
  format %.5f [sta::time_sta_ui $seconds]
}

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------
# Setup and hold at an input count from the clock edge at the clock port, and
# an output's delay from that edge to the port, as a Liberty arc does.
foreach port [get_ports $inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
      if {$path_end eq ""} {
        puts $figures "$check $name $edge none"
        continue
      }
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      if {$check eq "setup"} {
        set value [expr {$data + [$path_end margin] - [$path_end target_clk_delay]}]
      } else {
        set value [expr {[$path_end target_clk_delay] + [$path_end margin] - $data}]
      }
      puts $figures "$check $name $edge [ns $value]"
    }
  }
}

foreach port [get_ports $outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {check side} {output_max max output_min min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path_end eq ""} {
        puts $figures "$check $name $edge none"
      } else {
        puts $figures "$check $name $edge [ns [$path_end data_arrival_time]]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
#  Clock insertion delay, without derates
# ------------------------------------------------------------------------------
# A view's clock tree paths are plain delays, which the top derates itself.
if {$session eq "view"} {
  foreach clock $clocks {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
    if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+)\s+internal clock latency} $text -> early late]} {
      error "handoff_timing: no internal latency of $clock in the view:\n$text"
    }
    puts $figures "latency $clock min $early"
    puts $figures "latency $clock max $late"
  }
} else {
  foreach edge {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $edge 1.0 $kind
    }
  }
  set scene [lindex $scenes 0]

  # Registers behind the event and result ports, for balancing the die's side
  set port_registers [dict create west {} east {}]
  foreach {group pattern direction} {west {ev_valid ev_data[*]} from east {res_valid res_data[*]} to} {
    foreach port [get_ports $pattern] {
      set path_end [lindex [find_timing_paths -$direction $port -path_delay max] 0]
      if {$path_end eq ""} {
        continue
      }
      set pin [expr {$direction eq "from" ? [[$path_end target_clk_path] pin] : [[[$path_end path] start_path] pin]}]
      dict lappend port_registers $group [get_full_name [$pin instance]]
    }
  }

  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [clock_arrival [get_full_name $pin] $clock $scene]
      if {$arrival ne {}} {
        dict set arrivals [get_full_name [$pin instance]] $arrival
      }
    }
    if {![dict size $arrivals]} {
      error "handoff_timing: no register arrival of $clock"
    }
    set early [tcl::mathfunc::min {*}[lmap {register arrival} $arrivals {lindex $arrival 0}]]
    set late  [tcl::mathfunc::max {*}[lmap {register arrival} $arrivals {lindex $arrival 1}]]
    set mean  [expr {[tcl::mathop::+ {*}[lmap {register arrival} $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}}]] / [dict size $arrivals]}]
    puts $figures "latency $clock min [format %.5f $early]"
    puts $figures "latency $clock max [format %.5f $late]"
    puts $figures [format "note %s registers %d min %.5f mean %.5f max %.5f" $clock [dict size $arrivals] $early $mean $late]

    dict for {group registers} $port_registers {
      set times {}
      foreach register [lsort -unique $registers] {
        if {[dict exists $arrivals $register]} {
          lassign [dict get $arrivals $register] early_arrival late_arrival
          lappend times [expr {($early_arrival + $late_arrival) / 2.0}]
        }
      }
      if {[llength $times]} {
        puts $figures [format "note %s %s_registers %d min %.5f mean %.5f max %.5f" $clock $group [llength $times] \
          [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [tcl::mathfunc::max {*}$times]]
      }
    }
  }
}
close $figures
puts "handoff_timing: $session figures written to $::env(FIGURES_FILE)"
