# ==============================================================================
#  serow_rue_lr.tcl            Level settings of serow_rue_lr
# ==============================================================================

# ------------------------------------------------------------------------------
#  Kit
# ------------------------------------------------------------------------------
set sram_master          RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# The height follows from the column stack and the width from the target
# utilization, so the ratio is a result. It is held to the range of the plan.
set aspect_ratio_range   {1.4 1.6}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# Channels A, B and C from the south, from the channel table: the nets that
# cross each channel at the strap columns with 15% more tracks, at 2.66 tracks
# an um. Snapping the macros to rows moves each by less than a row.
set channel_heights      {142.0 208.0 142.0}
set channel_tolerance    3.78

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# The 512-word macro reads in up to 6.73 ns at the slow corner, so its clock
# leads the registers by more than that of serow_rue.
set macro_clock_advance  0.9       ;# at the tree; routing takes about 0.08 ns off it
