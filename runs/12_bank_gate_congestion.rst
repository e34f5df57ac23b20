..
   ===========================================================================
   12_bank_gate_congestion.rst
   Global-route overflow with clock gates on the bank datapath
   ===========================================================================

============================================================
Run 12: global-route overflow with bank datapath clock gates
============================================================

Run 09 dropped two layouts with clock gates on the bank datapath, v3 with five gates in each bank (60) and v4 with
one gate on each bank's queue entries (12), because their global routes overflowed by 53 and 75 tracks over the
reduced capacity beside the macro corners of channel B of the west column. Their RTL was not kept. This run built a
layout like v4 again, looked for what crowds the routes, changed the density of the channel mouths (commit
``5499ee4``) and judged the bank gates of the specification, section 8.1 (three gates in each bank, 36 in all),
with and without that change. Every layout was judged at global route, on the flow's own placement and on other
placement seeds. None was routed in detail, and the sign-off command was not run.

1. Cause
========

The layout like v4 (``u_queue_gate`` in each bank on ``queue_bin``, enable ``push``, on ``event_clk``) overflowed
by 672 tracks at the first global route, on 489 gcell edges, and by 696 at the end of the stage. Metal3 took 474
tracks, Metal5 154, Metal2 37 and Metal4 7, so the overflow lay mostly on horizontal edges. It sat in the mouth of
channel B of the east column and at the edge of the spine beside it (x 1,778 to 1,994 um, y 598 to 778 um), not in
the west column as in run 09.

``make congestion-nets`` routes the clock-tree database again as the stage does and names the nets on every
overflowing edge. Counted once for each edge, data nets made 6,730 of 7,313 entries, gated clocks 368, the clock
trunk 98, gate enables 68 and scan 49. The clock and enable nets of the twelve new gates crossed none of the edges.
The data nets of banks 7 and 10 made 3,085 entries, the peak pickers 1,154, the pairing unit 782 and the BIST
controller 318. The logic of both banks lay on both sides of the mouth, with their event gates at x 1,402 and
1,507 um, their queue gates at 1,169 and 1,089 um and their read data gates at 2,050 and 2,157 um, while their
macros start at 1,800 um. 425 nets crossed the middle of that mouth on Metal3 and Metal5, against 172 and 292
tracks of adjusted capacity, from which the rail via stacks under the TopMetal1 straps take more. The overflow ran
in north-south stripes about 30 um apart, the pitch of those straps.

The overflow follows the placement, which any change of the netlist draws anew, more than it follows the gates.
The same netlists were placed with other seeds (Table 1). The layout like v4 gave 3 and 9 tracks on seeds 2 and 3,
the release 1.3 RTL without bank gates gave 45, 1 and 9 tracks, and the bank gates of section 8.1 gave 3 to 124
tracks over eight seeds. ``make congestion-nets`` found these patterns on the worst of them.

- Logic of two banks on both sides of a mouth, as above (the layout like v4, seed 1).
- Filter lane 0 placed as a narrow strip along the west edge of the spine, whose nets and the read path's filled
  the vertical edges beside the inner corners of banks 1 and 2 (bank gates, seed 3, and seeds 3 and 6 with the
  change below).
- The read path packed at the same edge beside bank 1, with 79% of the rows within 20 um under cells (seed 4).
- The peak pickers placed in channel B of the east column beyond its mouth, at 91% (seed 4 with the change below).
- One or two tracks on vertical edges at the inner macro corners, where the macro covers part of a gcell (most
  seeds, and the release 1.3 RTL at the flow's placement).

In every layout of this run the queues of the east column's banks were placed in the spine, 70 to 730 um west of
their macros, with the event gate and the rest of the bank's event logic between. Where that chain is cut by the
mouth decides how many of a bank's nets cross it.

The mouths themselves were empty. Each of the six held no cell in any layout of this run, although their partial
blockage allowed 40%. Global placement of the same floorplan filled them to 12 to 25% of their area, and detailed
placement then moved every cell out of the blockage to its nearest edge. The specification said that the banks'
logic thinned out over the mouths.

2. Change
=========

The mouths keep their partial blockage, now at 1% density, so that global placement plans the empty mouth that
detailed placement makes in any case. The blockage stays partial because the spare stage finds the mouths by their
density, and that stage placed the same 103 groups and 772 spares, with 391 row samples in the mouths and 35 in
their clearance, as before. The specification, section 13.2, now states that the mouths hold no cells, and section
13.5 where the east column's queues lie.

At the flow's own placement the bank gates then overflow by 2 tracks at the first route and 1 at the end of the
stage, against 15 and 10 without the change, with +1.125 ns of setup slack after placement against +1.191 ns for
the release 1.3 RTL. Over eight seeds the change leaves the spread as it was. The bank gates gave 2, 13, 80, 33, 7,
94, 1 and 8 tracks with it and 15, 8, 124, 32, 16, 41, 15 and 3 without it, and the nets across the six mouths
together numbered 1,322 on average with it (eight seeds) and 1,349 without it (six seeds). The change removes the
difference between what global placement plans and what detailed placement makes, but it does not make the
layout robust against the placement draw.

The router reports a route in which some edges have more wires than free tracks with another message than a route
whose edges all keep free tracks, and the stage read such a route as 0 tracks of overflow. The hook of the global
route now reads both messages (commit ``006a28a``, see ``tools/``), and the stage stops on such a route (commit
``70dabf6``), as its comment said it did. The
placement that fenced each bank's logic into its channel read as clean before that fix, with 5,896 tracks of
overflow.

3. Attempts
===========

Table 1 gives every layout of this run. Overflow is in tracks over the reduced capacity at the first global route,
and slack is the flow's setup slack at the slow corner after placement, in the order of the seeds. Seeds other than
the flow's own (1) were set by a wrapper around ``global_placement -random_seed`` outside the repository.

.. table:: Table 1. Layouts judged at global route

   ===========  ===============================  ======  ===========================  ===============================
   Netlist      Change                           Seeds   Overflow                     Setup slack after placement (ns)
   ===========  ===============================  ======  ===========================  ===============================
   Release 1.3  None                             1 to 3  45, 1, 9                     +1.191, +1.004, +1.172
   Release 1.3  Mouths at 1%                     1       1                            +0.678
   Like v4      None                             1 to 3  672, 3, 9                    +1.046, +1.144, +0.842
   Like v4      Mouths at 1%                     1 to 3  4, 5, 4                      +0.800, +0.933, +0.881
   Bank gates   None                             1 to 8  15, 8, 124, 32, 16, 41, 15,  +0.980, +1.119, +1.090, +1.026,
                                                         3                            +1.139, +1.087, +0.963, +0.981
   Bank gates   Mouths at 1%                     1 to 8  2, 13, 80, 33, 7, 94, 1, 8   +1.125, +0.886, +1.201, +1.012,
                                                                                      +1.097, +1.197, +1.105, +1.045
   Bank gates   Mouths at 1%, routability-       1, 3    8, 73                        +1.075, +1.012
                driven placement
   Bank gates   Mouths at 1%, placement density  1, 3    2, 239                       +0.967, +0.893
                0.58
   Bank gates   Mouths at 1%, each bank's logic  1, 3    5,896 (read as 0), not read  -0.851, -1.566
                fenced into its channel
   ===========  ===============================  ======  ===========================  ===============================

Routability-driven placement and a lower placement density did not help seed 3, and the lower density made it
worse. A region that held each bank's logic in its channel kept every other unit out of the channels as well, so
the egress and the read path's mouth registers were pressed into the spine and the east zone. That layout missed
setup on the reset of the banks' registers and was stopped at global route.

4. Figures before and after
===========================

Table 2 compares the release 1.3 RTL with the bank gates before and after the change, all at the flow's own
placement. Slack is the flow's, with estimated parasitics, at the slow corner in mode ``func``, and hold is the worst
of both corners and modes.

.. table:: Table 2. Flow's own placement, before and after

   ==============================================  ================  ================  ================
   Figure                                          Release 1.3 RTL   Bank gates        Bank gates,
                                                                                       mouths at 1%
   ==============================================  ================  ================  ================
   Cells after synthesis                           37,818            37,769            37,769
   Overflow, first global route (tracks)           45                15                2
   Overflow, end of the stage (tracks)             19                10                1
   Layers of the first overflow                    Metal2 41,        Metal2 13,        Metal3 2
                                                   Metal3 2,         Metal3 1,
                                                   Metal4 1,         Metal5 1
                                                   Metal5 1
   Setup slack after placement                     +1.191 ns         +0.980 ns         +1.125 ns
   Setup slack after the spare stage               +0.903 ns         +0.980 ns         +0.410 ns
   Setup slack after the clock tree                +0.870 ns         +1.180 ns         +0.884 ns
   Setup slack at global route, after repair       +0.897 ns         +1.009 ns         +0.920 ns
   Hold slack at global route                      +0.101 ns         +0.100 ns         +0.100 ns
   Cell area at global route                       0.837 mm2         0.841 mm2         0.845 mm2
   ==============================================  ================  ================  ================

5. Report lines
===============

The layout like v4, from ``make congestion-nets``:

::

   congestion_nets: overflow 672 tracks over the adjusted capacity, 0 beyond the real tracks
   congestion_nets: hot spot (1864.8, 597.6) to (1994.4, 770.4): 235 edges, 451 tracks over, channel B of the east
     column, in its mouth, 153 um from the NW corner of bank 7
   congestion_nets: mouth of channel B of the east column: 0 cells, 0% of its area, 425 nets cross, adjusted capacity
     Metal3 172 of 344, Metal5 292 of 344

The bank gates with the mouths at 1%, from ``make grt`` and ``make congestion-nets``:

::

   5_1_grt: overflow 2 tracks over the adjusted capacity, 0 beyond the real tracks
   5_1_grt: func_slow  setup wns   0.920 ns tns     0.000 ns, hold wns   0.312 ns tns     0.000 ns
   congestion_nets: hot spot (1684.8, 194.4) to (1692.0, 201.6): 1 edges, 1 tracks over, spine, 115 um from the NW
     corner of bank 6
   congestion_nets: mouth of channel B of the east column: 0 cells, 0% of its area, 291 nets cross, adjusted capacity
     Metal3 172 of 344, Metal5 292 of 344

6. What failed or was not checked
=================================

The aim of 3 tracks holds at the flow's own placement only. Over eight seeds the bank gates overflowed by more than
3 tracks on six with the change and on seven without it, and no setting tried here narrowed the spread. The strip of
filter lane 0 and the packed read path at the west edge of the spine, the peak pickers in channel B of the east
column and the east column's queues in the spine are left open.

The layouts were judged at global route alone. Detailed routing, the ECO stage, the sign-off command, the power of
the peak load and the IR drop were not run on the bank gates, so the saving that section 8.1 estimates is not
measured. The setup and hold slack into the enables of the three bank gates was not taken from the sign-off timing.

The spare stage lowered the setup slack of the bank gates with the mouths at 1% from +1.125 to +0.410 ns, which the
clock tree stage recovered. The layout of v3 was not built again. The release 1.3 RTL itself overflows by 45 tracks
at the flow's own placement, where runs 09 to 11 recorded 3. The congestion report of the router lists fewer edges
than its own count (352 entries against 489 edges for the layout like v4), so the counts of section 1 cover the
listed edges. The tries ran on two threads, and the flow's own run of the bank gates on four threads gave the same
figures.
