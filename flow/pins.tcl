# ==============================================================================
#  pins.tcl                    Ports on the edges that the data flow sets
# ==============================================================================

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]

# Channel B of the west column lies between banks 1 and 4, and the spine
# between banks 0 to 5 (west column) and 6 to 11 (east column).
set spine_x0 0
set spine_x1 $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set box [$inst getBBox]
  switch $bank {
    1 {set channel_b_bottom [expr {double([$box yMax]) / $dbu}]}
    4 {set channel_b_top    [expr {double([$box yMin]) / $dbu}]}
  }
  if {$bank < 6} {
    set spine_x0 [expr {max($spine_x0, double([$box xMax]) / $dbu)}]
  } else {
    set spine_x1 [expr {min($spine_x1, double([$box xMin]) / $dbu)}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# West: event stream at channel B
set_io_pin_constraint -pin_names [port_names {ev_*}] \
  -region [format "left:%.2f-%.2f" $channel_b_bottom $channel_b_top]

# East: result stream at channel B
set_io_pin_constraint -pin_names [port_names {res_*}] \
  -region [format "right:%.2f-%.2f" $channel_b_bottom $channel_b_top]

# North: ring and test ports over the spine
set_io_pin_constraint -pin_names [port_names {ring_* test_* scan_*}] \
  -region [format "top:%.2f-%.2f" $spine_x0 $spine_x1]

# South: core clock and reset at the centre
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$die_width / 2 - $south_pin_window / 2}] \
                                     [expr {$die_width / 2 + $south_pin_window / 2}]]

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -corner_avoidance 50

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
