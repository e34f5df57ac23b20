# ==============================================================================
#  serow_rue.tcl               Level settings of serow_rue
# ==============================================================================

# ------------------------------------------------------------------------------
#  Kit
# ------------------------------------------------------------------------------
set sram_master          RM_IHPSG13_1P_256x64_c2_bm_bist

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
set aspect_ratio         2.0       ;# width over height, long axis west to east

# Core fixed at RTL freeze: 745,287 um2 of cells after the scan swap and
# 1,118,166 um2 of macros at 54%, on the site and row grid. Later netlists
# keep this outline, and the floorplan reports their utilization in it.
set frozen_core_width    2627.04
set frozen_core_height   1315.44

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# The three channels of a column share what the core height leaves.
set channel_min          120.0
set channel_max          220.0

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
set macro_clock_advance  0.7       ;# at the tree; routing takes about 0.08 ns off it

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# A repair inverter at the channel end of a mouth of the west
# column lay 156.3 um from the nearest spare group, over the 155 um of the
# check, once the cells left inside the mouths were moved to their ends. The
# clearance on the channel side is narrowed so that groups stand closer.
set spare_mouth_clearance {120.0 100.0 60.0} ;# around each channel mouth: spine side, channel side, across
