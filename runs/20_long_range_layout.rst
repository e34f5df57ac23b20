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
   Setup slack, ns                     +0.245       +0.420 flow  +0.476       +0.433
   Hold slack, ns                      +0.123       +0.140 flow  +0.109       +0.117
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

6. Not run
==========

Power, IR drop, the testbench on the netlists, the final netlist's equivalence, the sign-off command's other
function and logic checks, and the design checks other than the floorplan, scan and spare checks were not run on
these layouts, and the SRAM power figure of the
configuration is not yet derived for the 512x64 macro. ``make ci`` still builds serow_rue alone.
