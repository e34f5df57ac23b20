# ==============================================================================
#  4_cts.tcl                   Clock tree stage
# ==============================================================================

set flow_dir [file dirname [info script]]
set ::env(INPUT_DB) $::env(RESULTS_DIR)/3_spares.odb
source $flow_dir/setup.tcl

# ------------------------------------------------------------------------------
#  Register trees
# ------------------------------------------------------------------------------
# The SRAM clock pins leave the tree while it is built, or the builder
# balances them against the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set macro_clock_root $driver
      }
    }
    lappend macro_clock_pins $iterm $net
    $iterm disconnect
  }
}

# The root of the core tree goes to the centre of the core, where its
# registers and the SRAM channels are nearest. Placement leaves it wherever
# test_clk, its other input, pulls it.
set root_inst [$macro_clock_root getInst]
set core      [$block getCoreArea]
$root_inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$root_inst setPlacementStatus PLACED
detailed_placement
$root_inst setPlacementStatus FIRM

# Tree levels under the spaced clock rule, where the level settings name them
if {[info exists cts_ndr]} {
  lappend cts_options -apply_ndr $cts_ndr
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_options

# ------------------------------------------------------------------------------
#  Clock slew of far sinks
# ------------------------------------------------------------------------------
# A spare flip-flop in the strip beyond a macro is reached only over the macro,
# where no buffer can stand, so the builder's leaf buffer sits on the far side.
# Each clock buffer whose sinks see more than the tree's slew is sized up.
proc size_clock_buffers {} {
  global block cts_buffers cts_max_slew
  set sizes [lsort -command {apply {{a b} {expr {[string range $a 11 end] - [string range $b 11 end]}}}} $cts_buffers]
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] != "CLOCK"} {
        continue
      }
      set driver ""
      set worst  0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
      }
      if {$driver eq "" || $worst <= $cts_max_slew} {
        continue
      }
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      replace_cell [sta::db_inst_to_sta $driver] [lindex $sizes [expr {$index + 1}]]
      incr resized
    }
    puts "4_cts: $resized clock buffers sized up for the slew of their sinks"
    if {$resized == 0} {
      break
    }
  }
}

# ------------------------------------------------------------------------------
#  SRAM branch
# ------------------------------------------------------------------------------
# The sizing speeds up the register tree. Where the level asks for it, the
# registers are sized first, so that the SRAM branch is aimed at their final
# arrival.
set size_first [expr {[info exists macro_clock_after_sizing] && $macro_clock_after_sizing}]
if {$size_first} {
  size_clock_buffers
}
source $flow_dir/macro_clock.tcl
if {!$size_first} {
  size_clock_buffers
}

# ------------------------------------------------------------------------------
#  Timing repair at both corners
# ------------------------------------------------------------------------------
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $results_dir/4_cts.odb

set stage 4_cts
estimate_parasitics -placement
source $flow_dir/report_stage.tcl
