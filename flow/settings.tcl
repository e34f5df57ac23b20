# ==============================================================================
#  settings.tcl                Flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Kit
# ------------------------------------------------------------------------------
# The kit's views as the flow installation and the sign-off command read them.
# The SRAM master is the level's.
set platform_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set site_name        CoreSite

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
set target_utilization   0.54
# The outline is sized at exactly the target from the netlist after the scan
# swap. Placement then adds repair buffers, the scan enable tree and lockup
# latches, up to about 8% of the cell area or 2 points of utilization, and
# snapping moves it by a few tenths, so the placed design is held to 3 points.
set utilization_margin   0.03

# Room around the core for the die's own core ring (two 10 um rings 2 um
# apart, 4 um clear on each side), rounded up to the Metal1 and Metal2 pitches.
set die_margin           30.24

set track_x_pitch        0.48
set track_y_pitch        0.42

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set macro_halo           12.0      ;# keep-out around every macro
set back_gap             24.0      ;# between back-to-back macros of two pairs
set edge_gap             24.0      ;# between the outer macros and the core edge
set zone_width           60.48     ;# west (ingress) and east (egress) zones

# Every wire between a channel and the spine passes the channel's inner end,
# where placement packed cells to about 60% and global routing overflowed. A
# partial blockage there keeps room for the routes. Detailed placement moves
# every cell out of a partial blockage, whatever its density, so the density
# is set near zero and global placement plans the empty mouth. At 40% it
# spread logic over the mouth, which legalization then moved to its edges.
# The blockage stays partial because the spare stage finds the mouths by it.
set mouth_depth          160.0     ;# from the inner end of the macros
set mouth_density        1         ;# percent of the mouth that cells may fill

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set pin_layer_ns         Metal2
set pin_layer_we         Metal3
set south_pin_window     40.0      ;# core_clk and core_rst_n around the centre

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
set rail_width           0.44
set rail_via_columns     2         ;# cuts across each via stack from a rail to TopMetal1
set m5_width             1.2
set m5_pitch             30.24     ;# over the macros: eight rows, under the 38.8 um of a VDD! segment
set m5_row_pitch         60.48     ;# over the rows, where the straps join TopMetal1 alone
set top_width            10.0
set top_pitch            60.0      ;# per rail, as the grid was sized
set tap_width            20.0
set tap_depth            10.0      ;# into the core, over one via array to its TopMetal1 strap
set tap_fractions_north  {0.1667 0.5 0.8333}
set tap_fractions_south  {0.25 0.75}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_chains          8
set lockup_master        sg13g2_dllrq_1
set tie_high_master      sg13g2_tiehi
set scan_strip_width     40.0      ;# strip width of the snake order inside a chain's region
set scan_balance         1         ;# most registers by which two chains may differ
set synchronizer_names   {sync_first|sync_second}   ;# stages inside sync_2ff and reset_sync

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# One group of spares within spare_radius of every row, for functional ECOs in
# the metal layers. The mix is that of small patches on this netlist: gates
# for new decodes and enables, a flip-flop for new state, a buffer for a long
# net and a delay cell for hold. Sizes and count are derived in the
# specification, section 17.
set spare_radius         125.0
set spare_spine_radius   100.0     ;# the spine, where most logic and most likely changes lie
set spare_sample         20.0      ;# spacing of the sampled points of the rows
set spare_tie_fanout     8         ;# the Liberty fanout limit
set spare_mouth_clearance {120.0 120.0 60.0} ;# around each channel mouth: spine side, channel side, across
set tie_low_master       sg13g2_tielo
set spare_gate_master    sg13g2_slgcp_1
set spare_gate_flops     8         ;# flip-flops behind one clock gate, within a region
set spare_gate_offset    20.0      ;# gates east and west of the clock root at the core centre

# Two kinds of group alternate, so that every kind stands within about twice
# the radius of any cell.
set spare_kinds {
  {sg13g2_inv_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
  {sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1}
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set place_density        0.62

# PLACE_SEED in the environment, a positive integer, draws both global
# placements anew from another seed. Everything after them follows that
# draw. Unset, the flow places as it always has.
set place_seed           [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : {}}]
if {$place_seed != {} && !([string is integer -strict $place_seed] && $place_seed > 0)} {
  error "settings: PLACE_SEED must be a positive integer, not '$place_seed'"
}
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                          sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# ------------------------------------------------------------------------------
#  Tie cells
# ------------------------------------------------------------------------------
# Constant pins take tie cells of their own neighbourhood, placed before
# repair. Eight reset pins lie within about 20 um of each other in the register
# rows, and the SRAM mask pins, 11.24 um apart behind a 12 um halo, take three
# or four to a tie within 30 um. Legalization beside the channel mouths moved a
# tie by up to 20 um more. A longer tie wire would only take routing tracks.
set tie_fanout           8         ;# the Liberty fanout limit
set tie_distance         50.0      ;# from a tie's pin to each of its loads, Manhattan
set tie_legalization     20.0      ;# of that distance, left for legalization

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# No distance between buffers is given: bounds of 160 to 400 um were not kept
# on these rows and made the tree deeper (3.3 ns of latency against 2.0).
# Every gated clock net gets a root buffer of its own, so the root buffer is
# small: with buf_16 there, the 140 or so gated nets took 173 of them, 1.4 mW
# of the peak load. Without buf_16 the tree spends 0.5 mW less.
set cts_root_buffer      sg13g2_buf_4
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size     8         ;# the Liberty fanout limit binds the tree too
set cts_cluster_diameter 80.0      ;# a wider cluster left a register 320 um from its leaf buffer
set cts_max_skew         0.15
set cts_max_slew         0.15      ;# slow corner; routing adds up to a third, and sign-off allows 0.15 ns at typical
set eco_clock_slew       0.20      ;# slow corner on the extracted route, about 0.13 ns at typical

# Clock wires are estimated as Metal4, where the trunks are routed. The
# platform's clock wire has three times Metal4's resistance, which left the
# tree with 0.5 ns of skew once it was routed and extracted.
set cts_wire_layer       Metal4

# SRAM clock pins hang on an early branch of their own from the tree's root:
# a trunk buffer there, one in channel B of each column and one in each
# channel between the facing pins. Delay cells ahead of the channel buffers set
# the advance over the registers at the slow corner; delay cells on the data
# then meet the rest of the SRAM input hold.
set macro_clock_buffer    sg13g2_buf_8
set macro_trunk_buffer    sg13g2_buf_16
set macro_delay_cells     {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set macro_clock_tolerance 0.08

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------
set setup_margin         0.0
set hold_margin          0.1

# From global routing on, nets are repaired to 40% of the cells' slew limit
# (2.5 ns at the slow corner). Weak cells on long wires within that limit read
# 0.5 ns slower at sign-off, whose slow corner takes the maximum RC.
set slew_margin          60

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set min_routing_layer    Metal2
set max_routing_layer    Metal5
set clock_min_layer      Metal3

# Global routing capacity kept back by layer. Metal2 and Metal3 carry the pin
# access of the dense rows, and detailed routing slows down most when they are
# crowded.
set layer_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set antenna_cell         sg13g2_antennanp
set antenna_margin       30        ;# percent below the antenna ratio limits
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap: rule M1.b

# Detailed routing starts only from a global route without overflow whose
# setup slack misses by no more than this at the slow corner.
set route_setup_floor    -0.1

# ------------------------------------------------------------------------------
#  ECO
# ------------------------------------------------------------------------------
# Sign-off extracts the slow corner with more and the fast corner with less
# capacitance than the flow's rules, so both are repaired with some margin on
# the routed design.
set eco_setup_margin     0.1
set eco_hold_margin      0.1

# ------------------------------------------------------------------------------
#  Level
# ------------------------------------------------------------------------------
# The outline, macros and clock advance of the level that DESIGN_NAME names
set level [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "serow_rue"}]
set level_settings [file join [file dirname [info script]] levels $level.tcl]
if {![file exists $level_settings]} {
  error "settings: no settings for the level $level ($level_settings)"
}
source $level_settings
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) != $sram_master} {
  error "settings: the make level gives $::env(SRAM_MASTER), the level settings $sram_master"
}
