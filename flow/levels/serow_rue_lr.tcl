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

# Core fixed from the first netlist of serow_rue_lr: 787,996 um2 of cells after
# the scan swap and 1,801,229 um2 of macros at 54%, 460 rows high for the
# column stack of 1,736.04 um. Later netlists keep this outline.
set frozen_core_width    2757.60
set frozen_core_height   1738.80

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# Channels A, B and C from the south, from the channel table: the nets that
# cross each channel at the strap columns with 15% more tracks, at 2.66 tracks
# an um. Snapping the macros to rows moves each by less than a row.
set channel_heights      {142.0 208.0 142.0}
set channel_tolerance    3.78

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------
# The tie of four SRAM mask pins under the mouth of channel B stood at the west
# end, which their mean is nearer, and legalization moved it 33 um. The pin
# nearer the east end then lay 143 um away, 3 um beyond the rule, which allows
# the way to the nearer end. Pins under a mouth are therefore tied at the end
# that each leaves by.
set tie_mouth_ends       1

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# The 512-word macro reads in up to 6.73 ns at the slow corner, so its clock
# leads the registers by more than that of serow_rue.
set macro_clock_advance  0.9       ;# at the tree; routing takes about 0.08 ns off it
