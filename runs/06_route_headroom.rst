..
   ===========================================================================
   06_route_headroom.rst
   Global-route headroom at the channel mouths
   ===========================================================================

===================================================
Run 06: global-route headroom at the channel mouths
===================================================

Global routing of run 05 ended with 846 tracks over the reduced capacity on 774 gcell edges, and with 903 after the
repairs and antenna diodes of the stage. Detailed routing cleared them, but a metal-only ECO needs free tracks in
the same places. The router also had to lay its upper layers off the tracks as a last resort (GRT-9013). Of the 903
tracks, 431 lay on horizontal edges in the inner 150 um of channel B of the west column (x 750 to 900 um, y 603 to
771 um). This run found what crowds that mouth and cleared it with changes to the grid and the floorplan (commit
``1da3cfa``) and a new floorplan check (``70bbcce``). Each idea was judged at global route, on the flow's own
placement and on two other placement seeds, since another placement seed alone moved the overflow by up to 420 tracks.

1. Cause
========

The capacity at the mouth was taken by the grid.

- The Metal5 straps (1.2 um, one pair every 15.12 um) covered 88 of the 401 Metal5 tracks across channel B and 64
  of the 282 over each macro. In the rows they join only TopMetal1, since the rails reach TopMetal1 through their
  own via stacks. Over the macros Metal5 stayed almost unused: over bank 4, where 218 Metal5 tracks 784 um long
  are free of straps, the guides held 3,100 um of wire.
- The rail via stacks were 10 um wide, 24 cuts on each of Metal2 to Metal5, at every crossing of a rail with a
  TopMetal1 strap of its net. In a 37 um window at the mouth they blocked 35 of the 77 Metal2 and Metal4 tracks,
  and a third of those tracks in the rows as a whole.

The demand came from placement. The inner 400 um of channel B of the west column was filled to 57 to 64% and that of
channel C to 48 to 63%, while the outer 300 um of the column's channels held 2 to 16%. At the mouth of channel B stood 254 cells of bank 5's queue and address logic, whose macro
faces channel C, because 683 cells of filter lane 0 filled the mouth of channel C. The west half of the read path's
lane select stood there too, with 41 mouth registers of channels A and C, and the 34 event port nets run along the
channel to the ingress, which is placed in the spine (x 1,050 to 1,670 um). Of the nets on the overflowing edges of
the mouth, the read path gave 32%, bank 5 9%, the BIST controller 7%, and the clock, the scan sequencer and the event
port 6% each.

2. Fix
======

Three changes were kept, in this order.

1. Over each macro the Metal5 straps belong to the SRAM grid, one pair every 30.24 um (eight rows). Every VDD!
   segment (38.8 um), VDDARRAY! segment (73.3 um) and VSS! stripe still crosses a strap of its net. Over the rows
   one pair every 60.48 um remains, which also holds the TopMetal1 straps down to the south taps.
2. The rail via stacks are two cuts wide. They now block 6 of the 77 tracks in the same window.
3. The inner 160 um of each channel, between the halos, is a partial placement blockage that cells may fill to 40%.

The floorplan check now verifies that each of the 2,400 supply pin shapes of the twelve macros carries a via to a
strap of its net. It rejects the new case that takes the vias off bank 7, and it rejected a trial pitch of 60.48 um
over the macros on 384 shapes.

Table 1 gives the overflow after each change, by layer at the first route and in total at the end of the stage.

.. table:: Table 1. Global-route overflow in tracks over the reduced capacity

   ==========================  ======  ======  ======  ======  ===========  ============  ===============
   Layout                      Metal2  Metal3  Metal4  Metal5  First route  End of stage  Other seeds
   ==========================  ======  ======  ======  ======  ===========  ============  ===============
   Before (``cb96ee3``)        181     335     244     86      846          903           423, 762
   Metal5 straps               105     36      75      7       223          235           not run
   And rail via stacks         3       14      0       5       22           17            16, 73
   And channel mouths          4       2       1       0       7            8             11, 10
   ==========================  ======  ======  ======  ======  ===========  ============  ===============

None of these edges is short of real tracks, and no layout after the first change needed off-track routing. The
seven tracks left lie one on each edge: five vertical edges at the inner corners of banks 1, 2 and 8, in gcells
that the macro covers in part (12 to 17 tracks), and two horizontal edges in channel B. ``doc/figures/congestion.png``
is the congestion map made by ``make grt`` of the release layout (Serow-RUE runs, record 07, commit ``64a3598``),
which has this run's floorplan and grid and ends its global route with 17 tracks over the reduced capacity.

Table 2 lists the ideas that were judged at global route and not kept. Figures are first-route overflow on three
placements, against the layout they were tried on.

.. table:: Table 2. Ideas not kept

   ===================================================  ==================  ==================
   Idea                                                 Overflow            Against
   ===================================================  ==================  ==================
   Metal5 opened over the macros only                   504                 846
   Metal5 at 30.24 um over macros and rows alike        248, 205, 357       846, 423, 762
   West zone narrowed to 24 um, wider spine             212, 406, 328       248, 205, 357
   Channel B at 200 um, A and C at 153 um               1,047               248
   Channel B at 185 um, with narrow stacks              85, 101, 317        35, 32, 144
   Event pins in front of bank 4, with narrow stacks    79, 17, 18          22, 16, 73
   Routability-driven placement, with narrow stacks     23, 41, 62          22, 16, 73
   Mouths 120 um at 45%                                 19, 19, 28          7, 11, 10
   Mouths 200 um at 40%, and 160 um at 30%              11, 10 and 8, 13    7, 11
   ===================================================  ==================  ==================

A fence that kept the filter lanes in the spine was tried once. The placer treats a region as exclusive, so it
drove every other unit out of the spine, and it was not routed.

3. Timing and IR drop
=====================

``make layout`` rebuilt the block from an empty build folder in 180 s, and again in 153 s from the floorplan at
``70bbcce``, with the same DEF. Detailed routing and the ECO stage ended with no router violation or antenna. The
sign-off command then ran its timing group and its power and ir checks on that DEF, and ``make check-clock-ir`` read
the drop of the latter.

::

   PASS  slack        42 of 42 items passed, 252 s
   PASS  clocks       13 of 13 items passed, 393 s
   figures: period_ns=7.5 setup_slack_ns=0.37756 hold_slack_ns=0.11984
   PASS  ir           2 of 2 items passed, 379 s
     drop/VDD  0.31492 % (at most 1.6), 3.78 mV at input9765 (31.17, 608.747)
     drop/VSS  0.3455 % (at most 1.6), 4.15 mV at input9779 (31.165, 604.587)
   check_clock_ir: PASS VDD 2.34 mV (0.20%) at sg13g2_buf_16 clkbuf_4_0__f__03102_ (563.7600, 654.4470);
     VSS 2.50 mV (0.21%) at sg13g2_slgcp_1 g_bank[4].u_hist_bank.u_event_gate.u_cell (710.8550, 619.5820)

Table 3 compares the figures with those of run 05.

.. table:: Table 3. Figures before and after

   ==============================================  ==================  ==================  ==================
   Figure                                          Run 05              Run 06              Limit
   ==============================================  ==================  ==================  ==================
   Setup slack, func, slow                         +0.518 ns           +0.378 ns           >= 0
   Setup slack, shift, slow                        +22.36 ns           +22.72 ns           >= 0
   Hold slack, worst (fast, both modes)            +0.105 ns           +0.120 ns           >= 0
   Power in the workload window                    26.46 mW            26.47 mW            none
   IR drop VDD, at peak and at 1.25 times          1.51, 1.89 mV       3.78, 4.73 mV       24.0 mV at 1.25
   IR drop VSS, at peak and at 1.25 times          2.03, 2.54 mV       4.15, 5.18 mV       24.0 mV at 1.25
   IR drop at clock-tree cells, worst, at peak     1.53 mV (0.13%)     2.50 mV (0.21%)     14.4 mV (1.2%)
   Clock skew, port skew, clock slew               0.416 ns, 0.247     0.415 ns, 0.238     port skew 0.30 ns,
                                                   ns, 94 ps           ns, 90 ps           slew 150 ps
   ==============================================  ==================  ==================  ==================

The worst setup path runs from the configuration copy to a filter lane's pair sum and does not pass a mouth. Its
slack moved with the placement, which gave the other two seeds +0.89 and +1.00 ns at global route against +0.36 ns
here. The worst drop stays at the west edge at the height of channel B, at the event port's input buffers, and rose
with the narrower via stacks and the sparser Metal5 straps to a fifth of the limit at 1.25 times the peak load. The
clock-tree cells read 3.1 mV at 1.25 times, against 18 mV.

Not run: the drc and lvs checks, the rest of the sign-off command, and the scan, four-state and mode power
checks on the new netlist. ``runs/signoff.csv`` still holds the figures of run 05, so the record check of the next
whole run compares against them. The IR maps in ``doc/figures`` are also run 05's.
