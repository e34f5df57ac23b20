# ==============================================================================
#  macros.tcl                  Histogram SRAMs in two columns of three pairs
# ==============================================================================

set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_x1     [expr {double([$core xMax]) / $dbu}]
set core_y1     [expr {double([$core yMax]) / $dbu}]
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width  [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Banks by index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "macros: no bank index in [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7 8 9 10 11}} {
  error "macros: expected banks 0 to 11, found [lsort -integer [dict keys $banks]]"
}

set macro_master [[dict get $banks 0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Channel heights A to C, from the channel table where the level has one, else
# equal shares of what the core leaves. Rows left over from snapping the core
# go to the north edge gap.
set core_height [expr {$core_y1 - $core_y0}]
if {[info exists channel_heights]} {
  set channels $channel_heights
} else {
  set channel [expr {($core_height - 2 * $edge_gap - 2 * $back_gap - 6 * $macro_height) / 3.0}]
  if {$channel < $channel_min || $channel > $channel_max} {
    error [format "macros: channel of %.1f um is outside %.0f to %.0f um" $channel $channel_min $channel_max]
  }
  set channels [list $channel $channel $channel]
}
set north_gap [expr {$core_height - 6 * $macro_height - 2 * $back_gap - $edge_gap - [tcl::mathop::+ {*}$channels]}]
if {$north_gap < $edge_gap - 0.01} {
  error [format "macros: the column stack leaves %.1f um at the north edge, less than %.1f" $north_gap $edge_gap]
}
set spine [expr {$core_x1 - $core_x0 - 2 * ($zone_width + 2 * $macro_halo + $macro_width)}]
puts [format "macros: channels %s um high, spine %.1f um wide" [join [lmap height $channels {format %.1f $height}] {, }] $spine]

# Column and pair origins on the site and row grid
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set column_x [list \
  [snap [expr {$core_x0 + $zone_width + $macro_halo}] $core_x0 $site_width] \
  [snap [expr {$core_x1 - $zone_width - $macro_halo - $macro_width}] $core_x0 $site_width]]

# Bank 3m + p sits in channel p (A to C from the south) of column m / 2, below
# the channel (MX, pins up) for even m and above it (R0, pins down) for odd m.
# Banks 2s and 2s + 1, which the read path takes in the same cycle, thus face
# different channels.
set pair_bottom [list [expr {$core_y0 + $edge_gap}]]
foreach channel [lrange $channels 0 1] {
  lappend pair_bottom [expr {[lindex $pair_bottom end] + (2 * $macro_height + $channel + $back_gap)}]
}
dict for {bank inst} $banks {
  set macropixel [expr {$bank / 3}]
  set pair       [expr {$bank % 3}]
  set column     [expr {$macropixel / 2}]
  set lower      [lindex $pair_bottom $pair]
  if {$macropixel % 2 == 0} {
    set y           [snap $lower $core_y0 $row_height]
    set orientation MX
  } else {
    set y           [snap [expr {$lower + $macro_height + [lindex $channels $pair]}] $core_y0 $row_height]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep-outs
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel mouths, between the inner ends of a pair and the spine
foreach column {0 1} {
  foreach pair {0 1 2} {
    set lower [[dict get $banks [expr {6 * $column + $pair}]] getBBox]
    set upper [[dict get $banks [expr {6 * $column + 3 + $pair}]] getBBox]
    set halo  [expr {round($macro_halo * $dbu)}]
    set depth [expr {round($mouth_depth * $dbu)}]
    if {$column == 0} {
      set x0 [expr {[$lower xMax] - $depth}]
      set x1 [expr {[$lower xMax] + $halo}]
    } else {
      set x0 [expr {[$lower xMin] - $halo}]
      set x1 [expr {[$lower xMin] + $depth}]
    }
    set mouth [odb::dbBlockage_create $block $x0 [expr {[$lower yMax] + $halo}] $x1 [expr {[$upper yMin] - $halo}]]
    $mouth setMaxDensity $mouth_density
  }
}
