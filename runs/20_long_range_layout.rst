..
   ===========================================================================
   20_long_range_layout.rst
   First layout of serow_rue_lr at 7.5 ns
   ===========================================================================

==========================================
Run 20: first layout of serow_rue_lr
==========================================

The long-range level ``serow_rue_lr`` is serow_rue at 2,048 bins a period, with twelve 512x64 SRAMs (784.48 x 191.34
um) and the core clock at 7.5 ns. Run 20 is its first layout, built by ``make DESIGN=serow_rue_lr layout`` from the
RTL of lr-rtl's ``a178a43`` on the flow of commit ``3800fa5``, and timed by the sign-off command's timing groups with
the configuration of ``68d6efa``. The same flow still builds serow_rue byte for byte as release 3.0 (section 4).

1. Outline
==========

The height is the column stack: six macros of 191.34 um, two back-to-back gaps and two edge gaps of 24 um, and the
channels A, B and C of 142, 208 and 142 um, 1,736.04 um in all, which 460 rows of 3.78 um hold (1,738.80 um). The
channel heights come from release 3.0's first global route, where channel B of the west column was crossed by 470
nets and channels A and C by 311 and 322 (specification, section 13.2). Two percent more nets for the wider bin,
address and range fields, and 15% more tracks than nets, at the 2.66 tracks an um that the strap columns leave, give
207.5 um for channel B and 142.2 um for A and C.

The first netlist of the level has 40,641 cells, 787,996 um2 after the scan swap, and the macros take 1,801,229
um2. At 54% the core is 4.795 mm2, so the width is 2,757.60 um and the ratio 1.586. The spine between the halos is
1,019.7 um wide. ``flow/levels/serow_rue_lr.tcl`` fixes this outline for later netlists.

2. Stages
=========

The placed block with its spares held 55.1% of the core. The stage lines of the flow, at the slow corner with the
flow's own parasitics:

::

   place:   setup wns 0.115 ns, tns 0.000 ns
   4_cts:   func_slow  setup wns   0.353 ns, hold wns   0.252 ns
   5_1_grt: overflow 0 tracks over the adjusted capacity, 0 beyond the real tracks
   5_1_grt: func_slow  setup wns   0.257 ns, hold wns   0.289 ns
   5_2_route: 0 routing violations, 0 antenna violations
   6_final: func_slow  setup wns   0.269 ns, hold wns   0.408 ns
   6_final: func_fast  setup wns   2.797 ns, hold wns   0.135 ns

The sign-off command's timing groups on the final layout (``signoff run signoff/serow_rue_lr.toml --only
slack,clocks,electrical,sdc,exceptions,constrained --out build/so_lr_slack -j 4``) passed all six, in 199 s:

::

   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  clocks       13 of 13 items passed, 198 s
   figures: period_ns=7.5 setup_slack_ns=0.24523 hold_slack_ns=0.12348 timed_endpoints=42786

The first tie placement left one SRAM mask pin of bank 4 143.2 um from its tie under the mouth of channel B, 3 um
beyond the rule of the specification (section 18.2), and ``make check-floorplan`` failed. The four pins A_BIST_BM[55]
to [58] lie 60 to 94 um inside the mouth. Their mean is nearer its west end, where the tie was aimed, while pin 58 is
nearer the east end, by which the rule measures it, and legalization then moved the tie 33 um. Aiming the ties 10 um
closer (``tie_legalization`` of 30 um) took 498 more tie cells and left pin 58 of bank 0 141.8 um away. The level now
ties each pin under a mouth at the end it leaves by (``tie_mouth_ends``), with 11 more tie cells, and the check passes:
1,466 tie cells, the farthest pin 46.2 um away and 129.1 um under a mouth. serow_rue keeps its own ties, whose four
pins of the same kind passed the rule by legalization alone.

3. Channels and SRAM budget
===========================

Table 1 counts the nets of the final global route across each channel at the TopMetal1 strap columns. Every channel
keeps at least 40% more tracks than nets, so the heights of section 1 leave room.

.. include:: 20_channels.rst

``make path-classes`` gives the worst path of each class routed, on the sign-off command's slow parasitics, and
``make sram-margins`` the slack at the SRAM pins:

.. table:: Table 2. SRAM paths of run 20, slow corner unless named

   ===========================  ==========  ==================================================================
   Class                        Slack ns    Worst path
   ===========================  ==========  ==================================================================
   SRAM read capture            +0.689      bank 9 A_DOUT[5] to ``rd_data[5]``
   Read-modify-write loop       +1.075      bank 9 ``write_bin[0]`` to A_DIN[61]
   SRAM address and enables     +2.188      bank 8 ``read_valid`` to A_ADDR[7]
   BIST enables and data        +0.877      ``u_mbist_ctrl.phase[1]`` to A_BIST_MEN of bank 8
   SRAM input hold, fast        +0.148      A_BM[15] of bank 5
   SRAM input hold, slow        +0.481      A_BM[16] of bank 10
   Filter (worst of the block)  +0.245      ``cfg[149]`` to ``pair_sum[1][24]`` of lane 0
   Pairing residue loop         +0.301      ``bank_half`` to ``residue[166]``
   ===========================  ==========  ==================================================================

The SRAM clock pins lead the registers by 0.763 to 0.834 ns at the slow corner and 0.276 to 0.354 ns at the fast
one, from a branch aimed 0.9 ns ahead at the tree. Each channel buffer stands behind one dlygate4sd2_1 (0.44 ns), so
the branch could lead by more. The loop's worst path carries 0.894 ns of hold delay (a dlygate4sd3_1 and a
dlygate4sd1_1 after the data AND) and five repair buffers to the pin, 0.78 ns. The loop keeps +1.075 ns and the read
capture +0.689 ns, so neither binds: the block's worst path is the filter's sum.

4. serow_rue unchanged
======================

``make layout`` of serow_rue on the same flow (4 threads) gave a synthesized netlist, placed and routed DEF, final
netlist and GDS identical to the release 3.0 build (``cmp``, and ``scripts/release_hashes.py`` for the GDS), before
and after the merge of the long-range RTL and after the tie change.

5. Not run
==========

Only the timing groups of the sign-off command ran. Power, IR drop, DRC, LVS, equivalence and the design checks
were not run on this layout, and the SRAM power figure of the configuration is not yet derived for the 512x64 macro.
