..
   ===========================================================================
   20_long_range_layout.rst
   First layouts of serow_rue_lr at 7.5 ns
   ===========================================================================

==========================================
Run 20: first layouts of serow_rue_lr
==========================================

The long-range level ``serow_rue_lr`` is serow_rue at 2,048 bins a period, with twelve 512x64 SRAMs (784.48 x 191.34
um) and the core clock at 7.5 ns. Run 20 covers its first four layouts, built by ``make DESIGN=serow_rue_lr layout``
from the RTL of lr-rtl's ``a178a43``, the first on the flow of commit ``3800fa5`` and the last on ``75a43c7``. Each was
timed by the sign-off command's timing groups with the configuration of ``68d6efa``. The same flow still builds
serow_rue byte for byte as release 3.0 (section 5).

1. Outline
==========

The height is the column stack: six macros of 191.34 um, two back-to-back gaps and two edge gaps of 24 um, and the
channels A, B and C of 142, 208 and 142 um, 1,736.04 um in all, which 460 rows of 3.78 um hold (1,738.80 um). The
channel heights come from release 3.0's first global route, where channel B of the west column was crossed by 470
nets and channels A and C by 311 and 322 (specification, section 13.2). Two percent more nets for the wider bin,
address and range fields, and 15% more tracks than nets, at the 2.66 tracks an um that the strap columns leave, give
207.3 um for channel B and 142.0 um for channel C, whose height channel A takes as well.

The first netlist of the level has 40,641 cells, 1.6% over the plan's 40,000 and half the limit of 80,000. Table 1
gives them by unit against release 3.0's synthesis at 6.667 ns. The pairing unit grew by the reduction of the start
residue and the step against N, 2N and 3N, and the filter lanes shrank at the slower clock.

.. table:: Table 1. Cells by unit after synthesis

   ===============================  ===========  ===============  ======
   Unit                             serow_rue    serow_rue_lr     Change
   ===============================  ===========  ===============  ======
   Histogram banks (12)             6,825        7,090            +265
   Filter lanes (2)                 12,155       11,773           -382
   Peak pickers (2)                 3,852        3,939            +87
   Pairing unit                     5,454        7,427            +1,973
   Read path, scan, ingress,        3,997        4,046            +49
   egress
   Ring, configuration, BIST        2,163        2,185            +22
   Top level and wrappers           3,875        4,181            +306
   Total                            38,321       40,641           +2,320
   ===============================  ===========  ===============  ======

After the scan swap the cells take 787,996 um2, and the macros 1,801,229 um2. At 54% the core is 4.795 mm2, so the width is 2,757.60 um and the ratio 1.586. The spine between the halos is
1,019.7 um wide. ``flow/levels/serow_rue_lr.tcl`` fixes this outline for later netlists. The placed block with its
spares holds 55.1% of the core, with setup +0.115 ns at the slow corner and ideal clocks.

2. Ties under the mouths
========================

The first tie placement left one SRAM mask pin of bank 4 143.2 um from its tie under the mouth of channel B, 3 um
beyond the rule of the specification (section 18.2), and ``make check-floorplan`` failed. The four pins A_BIST_BM[55]
to [58] lie 60 to 94 um inside the mouth. Their mean is nearer its west end, where the tie was aimed, while pin 58 is
nearer the east end, by which the rule measures it, and legalization then moved the tie 33 um. Aiming the ties 10 um
closer (``tie_legalization`` of 30 um) took 498 more tie cells and left pin 58 of bank 0 141.8 um away. The level now
ties each pin under a mouth at the end it leaves by (``tie_mouth_ends``), with 11 more tie cells, and the check
passes, the farthest pin 129.1 um under a mouth. serow_rue keeps its own ties, whose four pins of the same kind pass
the rule by legalization alone.

3. SRAM clock and spares
========================

Layout 1 routed clean and passed the six timing groups, but ``make check-spares`` failed on a repair buffer 196.5 um
from the nearest spare group:

::

   check_spares: FAIL rebuffer11187 in the channels is 196.5 um from the nearest spare group, over 155 um

It stood in the strip of three rows between the top macros and the core edge, which holds none of the rows that the
spare cover samples (one in five). Layout 2 samples the top row as well. That fixed the strip, but its SRAM clock led
the registers by only 0.503 to 0.578 ns at the slow corner, against 0.763 to 0.834 ns in layout 1. The branch was
aimed 0.859 ns ahead when it was built, and the sizing of clock buffers for slew that follows it took 0.25 ns off the
registers' mean arrival. The quantized delay cells of the branch (a dlygate4sd3_1 in each channel in layout 2, a
dlygate4sd2_1 in layout 1) turned that into a loss of 0.3 ns.

Layout 3 sizes the clock buffers before the branch is aimed (``macro_clock_after_sizing``) and aims it 1.0 ns ahead,
since routing takes about 0.15 ns off. It also narrows the mouths' spine-side clearance, where no group stands, from
120 to 100 um, for a buffer at the spine end of the east mouth of channel B that lay 159.3 um from a group. That
layout passed ``make check-spares`` with 1,117 spares, 2.11% of the standard cells. The spine is 51% larger than
serow_rue's for 5% more cells, so layout 4 takes one NOR gate out of the second kind of group, which brings the
spares to 1,044, 2.00%.

.. table:: Table 2. Layouts of run 20, sign-off parasitics at the slow corner unless named

   ==================================  ===========  ===========  ===========  ===========
   Figure                              Layout 1     Layout 2     Layout 3     Layout 4
   ==================================  ===========  ===========  ===========  ===========
   SRAM clock advance, slow, ns        0.76-0.83    0.50-0.58    0.84-0.93    0.88-0.97
   SRAM clock advance, fast, ns        0.28-0.35    not timed    0.30-0.39    0.35-0.39
   Setup slack, ns                +0.245            +0.420 flow       +0.476            +0.433
   Hold slack, ns                 +0.123            +0.140 flow       +0.109            +0.117
   SRAM read capture, ns               +0.689                    +0.776       +0.841
   Read-modify-write loop, ns          +1.075                    +1.357       +1.234
   BIST enable into the SRAM, ns       +0.877                    +0.814       +0.433
   Spare cells                         1,094        1,139        1,117        1,044
   Spares of the standard cells        2.09%        2.17%        2.11%        2.00%
   ``make check-spares``               FAIL         FAIL         PASS         PASS
   Global-route overflow, tracks       0            0            2            0
   Router markers, antennas            0, 0         0, 0         0, 0         0, 0
   ==================================  ===========  ===========  ===========  ===========

Layout 2 was not timed by the sign-off command, and its slacks are the flow's own.

4. Layout 4
===========

The sign-off command's timing groups on layout 4 (``signoff run signoff/serow_rue_lr.toml --only
slack,clocks,electrical,sdc,exceptions,constrained --out build/so_lr_slack -j 4``) passed all six in 230 s:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=7.5 setup_slack_ns=0.43276 hold_slack_ns=0.11674 timed_endpoints=42789

``make path-classes`` gives the worst routed path of each class on the command's slow parasitics, and ``make
sram-margins`` and ``make gate-margins`` the slack at the SRAM and clock-gate pins:

.. table:: Table 3. Worst paths of layout 4, slow corner unless named

   ===========================  ==========  ==================================================================
   Class                        Slack ns    Worst path
   ===========================  ==========  ==================================================================
   BIST enables and data        +0.433      ``u_mbist_ctrl.pair[0]`` to A_BIST_MEN of bank 11
   Filter                       +0.591      ``cfg[178]`` to ``pair_sum[2][23]`` of lane 1
   Peak picker                  +0.606      ``peak_stale[2]`` to ``retest_window[21]``
   Pairing residue loop         +0.619      ``bank_half`` to ``residue[80]``
   Clock-gate enables           +0.761      ``candidate_amplitude[1]`` to a slot gate of lane 1
   SRAM read capture            +0.841      bank 2 A_DOUT[58] to ``rd_data[58]``
   Read-modify-write loop       +1.234      bank 10 ``write_bin[1]`` to A_DIN[1]
   SRAM address and enables     +2.526      ``scan_addr_lane[8]`` to A_ADDR[8] of bank 2
   SRAM input hold, fast        +0.117      A_BM[14] of bank 0
   SRAM input hold, slow        +0.482      A_DIN[45] of bank 1
   ===========================  ==========  ==================================================================

The worst loop path carries no hold delay cell (release 3.0's carried 1.40 ns), since the SRAM clock leads by 0.35
to 0.39 ns at the fast corner. The advance costs the long BIST paths from the spine into the east column, now the
worst of the block.

Table 4 counts the nets of layout 4's global route across each channel at the TopMetal1 strap columns (``make
DESIGN=serow_rue_lr channel-table``). Every channel keeps at least 40% more tracks than nets.

.. include:: 20_channels.rst

``make DESIGN=serow_rue_lr grt-seeds GRT_SEED_JOBS=1`` took the flow's own placement and seeds 2 to 8 through global
route from the same floorplan on the flow of layout 4, in 10 minutes. Every draw passed the 3-track target, none with
an edge beyond the real tracks, and the setup slack at global route spread from +0.328 to +0.693 ns:

::

   grt-seeds: own  PASS overflow   0 first,   0 end, short 0 and 0, setup +0.507 ns, hold +0.101 ns, utilization 55.9%
   grt-seeds: 5    PASS overflow   1 first,   1 end, short 0 and 0, setup +0.693 ns, hold +0.101 ns, utilization 56.0%
   grt-seeds: 8    PASS overflow   2 first,   2 end, short 0 and 0, setup +0.328 ns, hold +0.101 ns, utilization 56.0%

The other five draws ended with no overflow. On the flow of layout 1 the eight draws had also passed, with 0 to 2
tracks and +0.118 to +0.633 ns.

``make check-floorplan`` passes layout 4 (1,475 tie cells, the farthest pin 46.6 um away and 129.1 um under a mouth,
eight chains of 946 or 947) and rejects its eleven cases, and ``make check-scan`` shifts 2,051 bits through the eight
chains of the final netlist and rejects its two cases.

The command's layout and logic groups on layout 4 (``--only placement,macros,grid,routing,antenna,structure,crossings
--out build/so_lr_layout -j 4``) passed all seven in 166 s, the grid reaching every supply pin of the taller macros:

::

   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  crossings    10 of 10 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  routing      6 of 6 items passed, 165 s
   PASS  macros       7 of 7 items passed, 165 s
   figures: die_area_um2=5.0705e+06 core_area_um2=4.7949e+06 cell_area_um2=8.9454e+05 wire_length_um=3.7911e+06

The decks passed on the GDS of layout 4 (``--only drc,lvs --out build/so_lr_decks -j 4``, 25 minutes), with the
SRAMs as the kit's black boxes and density not checked:

::

   PASS  lvs          10 of 10 items passed, 797 s
   PASS  drc          3 of 3 items passed, 1475 s

CI's steps for the level pass on the placed layout as well: ``make DESIGN=serow_rue_lr ci-flow`` in both modes,
``make DESIGN=serow_rue_lr equivalence EQ_NETLIST=build/serow_rue_lr/3_place.v`` (EQUIVALENT in 17 s with 4
threads) and ``signoff run signoff/serow_rue_lr.toml --early build/serow_rue_lr/3_place.def`` (lock, sdc,
constrained and exceptions pass).

5. serow_rue unchanged
======================

``make layout`` of serow_rue on the same flow (4 threads) gave a synthesized netlist, placed and routed DEF, final
netlist and GDS identical to the release 3.0 build (``cmp``, and ``scripts/release_hashes.py`` for the GDS), after the
merge of the long-range RTL and after each change of the tie, spare and clock-tree stages, whose databases
(``3_spares.odb``, ``4_cts.odb``) came out identical as well.

6. Global route after the two clock gates
==========================================

The kept count gate (``g_forward_gate.u_forward_gate`` in each bank, 16 flip-flops) and the BIST controller gate
(``u_state_gate``) add 13 gated clock nets, each with a root buffer of its own, and 13 clock-gate pins on the core
tree. On that netlist (``da17726``) ``make DESIGN=serow_rue_lr grt-seeds`` failed one draw:

::

   grt-seeds: 2    FAIL overflow   3 first,   7 end, short 0 and 0, setup +0.624 ns, hold +0.100 ns, utilization 56.1%

The other draws ended at 0 or 1 track, none beyond the real tracks. ``make DESIGN=serow_rue_lr congestion-nets`` on
draw 2 put the first route's overflow at the spine ends of two mouths, beside the macro corners that every wire
between a channel and the spine turns around:

::

   hot spot (1929.6, 381.6) to (1936.8, 388.8): 1 edges, 2 tracks over, channel A of the east column, 5 um from the SW corner of bank 9
       cells within 20 um: 666 um2 on 922 um2 of rows, 72%
   hot spot (907.2, 784.8) to (914.4, 792.0): 1 edges, 1 tracks over, spine, 25 um from the NE corner of bank 1
       cells within 20 um: 1317 um2 on 1684 um2 of rows, 78%

The logic of banks 1 and 4 lies partly in channel B and partly in the spine beside bank 1. Their write and event gates
stand at the spine edge of the mouth (x = 899.5 um), so the trunks of those gated trees pass the corner of bank 1, and
at the end of the stage the corner's sources included the root nets of both gates of both banks, a net of the core
tree and the roots of a read-mux and a filter-lane gate. The tree builder gives a spaced rule to the upper levels of
the trees and to leaves that end at clock-gate pins rather than registers, 83 nets in draw 2. The rule keeps 0.56 um
beside a Metal2 or Metal4 wire of 0.2 um, so each such wire takes two of the 0.48 um tracks. One of them
(``clknet_leaf_17``, to the data gates of banks 6, 7 and 9) crossed the corner of bank 9, whose edge has 5 tracks.

Three changes of the level's settings were tried, each judged by ``make DESIGN=serow_rue_lr grt-seeds`` on all eight
draws (two at a time with 4 threads each, 5 to 8 minutes):

1. Routability-driven global placement, with the router's layers and capacity adjustments set before it. The
   placer's own estimate reached 1.01 of its target in its top 1%, so few cells were swollen. Draw 2 overflowed by 10
   tracks, 7 of them at the corner of bank 1. The change was taken out.
2. A placement density of 0.55 in place of 0.62 for this level, for the 72 to 78% of the rows beside the corners.
   Draws 2, 6 and 8 failed. Draw 8 overflowed by 77 of its 83 tracks on 47 edges at the spine end of the east
   column's channel C, among nets of the peak pickers and their slot gates. The change was taken out.
3. The spaced rule on the roots of the trees alone (``cts_ndr root_only``). All eight draws pass, with 6 spaced
   nets in draw 2 against 83.

Table 5 gives the overflow of each draw at the first route and at the end of the stage.

.. table:: Table 5. Global-route overflow in tracks, first and end, with the two clock gates

   ====  ===========  ===========  ===========  ===========
   Draw  Before       Attempt 1    Attempt 2    Attempt 3
   ====  ===========  ===========  ===========  ===========
   own   0, 0         0, 0         0, 0         0, 0
   2     3, 7         10, 9        10, 9        3, 3
   3     0, 0         0, 0         0, 0         0, 0
   4     0, 0         0, 0         0, 0         0, 0
   5     0, 0         1, 1         0, 1         0, 0
   6     1, 1         0, 0         9, 12        0, 2
   7     1, 1         0, 0         0, 0         0, 0
   8     0, 0         1, 4         83, 72       0, 0
   ====  ===========  ===========  ===========  ===========

The third change acts on routing alone. Every draw places as before (``3_spares.def`` identical), and the stage lines
of the clock-tree stage are unchanged in both modes and corners. Table 6 gives the range of each stage's slack over
the eight draws, at the slow corner unless named.

.. table:: Table 6. Stage slacks over the eight draws, ns

   =============================  ================  ================  ================  ================
   Figure                         Before            Attempt 1         Attempt 2         Attempt 3
   =============================  ================  ================  ================  ================
   Setup at placement             +0.106 to +0.111  +0.105 to +0.113  +0.098 to +0.109  +0.106 to +0.111
   Setup after the clock tree     +0.375 to +0.781  +0.589 to +0.931  +0.544 to +0.816  +0.375 to +0.781
   Hold after the clock tree      +0.247 to +0.306  +0.248 to +0.309  +0.246 to +0.306  +0.247 to +0.306
   Hold after the tree, fast      +0.100            +0.099 to +0.101  +0.100            +0.100
   Setup at global route          +0.512 to +0.759  +0.486 to +0.962  +0.275 to +0.741  +0.368 to +0.761
   =============================  ================  ================  ================  ================

At global route the SRAM clock advance of the eight draws spans 0.705 to 1.081 ns at the slow corner with the third
change, against 0.681 to 1.038 ns before, and the core skew 0.343 to 0.658 ns against 0.419 to 0.767 ns. Draw 2 still
meets the 3-track limit with no track to spare, at the corner of bank 1 (2 tracks) and over the read mux in the spine
(1 track). serow_rue sets no rule level, and its clock-tree database (``4_cts.odb``) came out identical to the one
built before the change.

The flow's own draw was then routed with the third change (``make DESIGN=serow_rue_lr layout``), with no router
markers or antenna violations after the ECO stage and the SRAM clock 0.836 to 0.964 ns ahead at the slow corner on
the flow's extraction. The sign-off command's timing groups (``--only slack,clocks,electrical --out
build/so_route_slack -j 4``) and its routing and antenna groups (``--only routing,antenna --out build/so_route_routing
-j 4``) passed on it:

::

   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        42 of 42 items passed, 115 s
   PASS  clocks       13 of 13 items passed, 189 s
   figures: period_ns=7.5 setup_slack_ns=0.58316 hold_slack_ns=0.12534
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  routing      6 of 6 items passed, 166 s

7. Not run
==========

Power, IR drop, the testbench on the netlists, the final netlist's equivalence, the sign-off command's other
function and logic checks, and the design checks other than the floorplan, scan and spare checks were not run on
these layouts, and the SRAM power figure of the
configuration is not yet derived for the 512x64 macro. ``make ci`` still builds serow_rue alone.

Of the draws of section 6, only the flow's own was routed, and only the five groups named there were run on it.
serow_rue was built through its clock-tree stage alone after the change.
