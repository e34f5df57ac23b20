# ==============================================================================
#  grid.tcl                    Power grid and supply taps
# ==============================================================================

# Supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_y1     [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Metal5 straps sit in the middle of a row, clear of the rail vias, with the
# ground strap two rows above the supply strap. Offsets place a strap's centre.
set m5_offset  [expr {$row_height / 2}]
set m5_spacing [expr {2 * $row_height - $m5_width}]

# TopMetal2 straps are centred so that a tap reaches into the core past the
# outermost strap without touching it. The grid lays straps up to the core
# edge, so the margin must stay under one step, or a further strap would land
# under the taps.
set top_step   [expr {$top_pitch / 2}]
set top_count  [expr {int(floor(($core_height - 2 * ($tap_depth + 2.0) - $top_width) / $top_step)) + 1}]
set top_offset [expr {($core_height - ($top_count - 1) * $top_step) / 2}]
if {$top_offset - $top_width / 2 >= $top_step} {
  error "grid: a margin of [expr {$top_offset - $top_width / 2}] um leaves room for a TopMetal2 strap under the taps"
}

# Core grid. The rails reach TopMetal1 through via stacks on Metal2 to
# Metal5, which at the strap's full width took a third of the Metal2 and
# Metal4 tracks in the rows. The stacks are therefore a few cuts wide.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing [expr {$top_step - $top_width}] \
  -pitch $top_pitch -offset [expr {$top_step / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -spacing [expr {$top_step - $top_width}] \
  -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Over the rows the Metal5 straps join only TopMetal1 and are kept sparse, to
# leave their tracks to signals. They must not be dropped: the first pair
# holds the TopMetal1 straps down to the core edge under the south taps,
# which the grid otherwise trims back to the bottom macros.
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch $m5_row_pitch \
  -offset $m5_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins (Metal4) under Metal5 straps of their own, which replace
# the row straps over each macro
define_pdn_grid -macro -name sram -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
#  Supply taps
# ------------------------------------------------------------------------------

# A tap is a TopMetal2 pin from the die edge into the core over a TopMetal1
# strap of its net, joined to it by the via arrays that the grid uses where
# its TopMetal1 and TopMetal2 straps cross. Single cuts at the least pitch
# would leave slivers between their enclosures.
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set top2       [$tech findLayer TopMetal2]
set top1       [$tech findLayer TopMetal1]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] != "NULL" &&
        [[$box getBlockVia] getBottomLayer] == $top1 && [[$box getBlockVia] getTopLayer] == $top2} {
      set tap_via      [$box getBlockVia]
      set tap_via_size [expr {[$box yMax] - [$box yMin]}]
    }
  }
}
if {![info exists tap_via]} {
  error "grid: no via between the TopMetal1 and TopMetal2 straps"
}

proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

proc add_tap {block net x_centre y0 y1 via_y0 via_y1} {
  global dbu top2 tap_via tap_via_size tap_width
  set half  [expr {round($tap_width * $dbu / 2)}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top2 [expr {$x_centre - $half}] $y0 [expr {$x_centre + $half}] $y1 STRIPE

  set bterm [$block findBTerm [$net getName]]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top2 [expr {$x_centre - $half}] $y0 [expr {$x_centre + $half}] $y1
  $bpin setPlacementStatus FIRM

  for {set y [expr {$via_y0 + $tap_via_size / 2}]} {$y + $tap_via_size / 2 <= $via_y1} {incr y $tap_via_size} {
    odb::dbSBox_create $swire $tap_via $x_centre $y STRIPE
  }
}

set vdd        [$block findNet VDD]
set vss        [$block findNet VSS]
set vdd_straps [strap_centres $vdd $top1]
set vss_straps [strap_centres $vss $top1]
set depth      [expr {round($tap_depth * $dbu)}]

foreach {edge fractions} [list north $tap_fractions_north south $tap_fractions_south] {
  foreach fraction $fractions {
    set target [expr {round($fraction * $die_width * $dbu)}]
    set vdd_x  [nearest $vdd_straps $target]
    set vss_x  [nearest $vss_straps [expr {2 * $target - $vdd_x}]]
    foreach {net x} [list $vdd $vdd_x $vss $vss_x] {
      if {$edge == "north"} {
        add_tap $block $net $x [expr {[$core yMax] - $depth}] [$die yMax] [expr {[$core yMax] - $depth}] [$core yMax]
      } else {
        add_tap $block $net $x [$die yMin] [expr {[$core yMin] + $depth}] [$core yMin] [expr {[$core yMin] + $depth}]
      }
    }
  }
}
