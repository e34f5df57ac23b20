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

# Loads that global placement left inside a mouth are taken to its ends
# before the ties are placed, 326 of them on this level, and legalization
# spread a crowded end by up to 23 um, which left a reset pin of bank 8
# 52.8 um from its tie. Ties are planned with more room for it.
set tie_legalization     30.0

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# The three rows between the top macros and the core edge hold none of the
# rows that the spare cover samples, and a repair buffer there ended 196.5 um
# from the nearest group. The top row is sampled as well.
set spare_top_row        1

# Channel B is 37 um taller than in serow_rue, so the clearance beside its
# mouth reaches farther across, and a repair buffer at the mouth's spine end
# lay 159.3 um from the nearest group. A hold buffer at the channel end of the
# mouth of channel B lay 157.3 um from it in a later layout. The clearance is
# narrowed on both sides so that groups stand closer.
set spare_mouth_clearance {100.0 100.0 60.0} ;# around each channel mouth: spine side, channel side, across

# The spine is 51% larger than in serow_rue for 5% more cells, so groups at
# the same radius took 2.1% of the standard cells. The second kind of group
# holds one NOR gate fewer, which keeps the spares within 2%.
set spare_kinds {
  {sg13g2_inv_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
  {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1}
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# By default the builder puts a spaced rule on the upper levels of the trees
# and on leaves that end at clock-gate pins. It keeps 0.56 um beside a wire of
# 0.2 um, so each such wire takes two tracks. Trunks to the banks run along the
# macro ends beside the mouths, and at the inner corners of banks 1 and 9 they
# left Metal2 over its capacity. Only the roots keep the rule.
set cts_ndr              root_only

# The 512-word macro reads in up to 6.73 ns at the slow corner, so its clock
# must lead the registers by 0.7 ns or more there once routed. Aimed at 0.9 ns
# before the clock buffers were sized, the branch led by 0.76 to 0.83 ns in one
# layout and 0.50 to 0.58 ns in the next, where the sizing took 0.25 ns off the
# registers' arrival. The branch is therefore aimed after the sizing, and
# routing takes about 0.15 ns off the advance.
set macro_clock_after_sizing 1
set macro_clock_advance  1.0       ;# at the tree
