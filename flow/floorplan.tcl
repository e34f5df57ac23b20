# ==============================================================================
#  floorplan.tcl               Outline, rows and tracks from the netlist
# ==============================================================================

# Cell and macro area after the scan swap
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# Core at the target utilization, snapped to sites and rows
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] != "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
if {[info exists channel_heights]} {
  # The column stack sets the height: six macros, the three channels, two
  # back-to-back gaps and two edge gaps. The width gives the target area.
  set sram        [[ord::get_db] findMaster $sram_master]
  set sram_height [expr {double([$sram getHeight]) / $dbu}]
  set stack       [expr {6 * $sram_height + 2 * $back_gap + 2 * $edge_gap + [tcl::mathop::+ {*}$channel_heights]}]
  set core_height [expr {ceil($stack / $row_height) * $row_height}]
  set core_width  [expr {round($core_target / $core_height / $site_width) * $site_width}]
} else {
  set core_width  [expr {sqrt($core_target * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
  set core_width  [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}
if {[info exists frozen_core_width]} {
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}

set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f %%, ratio %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

# Routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2
