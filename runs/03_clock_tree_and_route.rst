..
   ===========================================================================
   03_clock_tree_and_route.rst
   Clock tree, routing and the first GDS
   ===========================================================================

=======================================
Run 03: clock tree, routing and GDS
=======================================

The flow was extended through the clock tree, global and detailed routing, an ECO stage and the GDS merge
(commits ``9f1fc50`` to ``1db4de5``), on the netlist of 38,094 cells. Table 1 gives timing after each stage. Slack
is in ns, at the slow (1.08 V, 125 C) and fast corners, with 5% OCV.

.. table:: Table 1. Timing by stage

   ===================  ================  ================  ==============
   Stage                func slow         func fast         shift hold
                        setup / hold      setup / hold
   ===================  ================  ================  ==============
   Placement            +1.00 / -0.20     +2.98 / -0.08     not timed
   Clock tree           +0.72 / +0.34     +2.77 / +0.10     +0.10
   Global route         +0.65 / +0.33     +2.70 / +0.09     +0.09
   Detailed route       +0.59 / +0.31     +2.68 / +0.10     +0.10
   ECO (final)          +0.59 / +0.39     +2.68 / +0.14     +0.14
   ===================  ================  ================  ==============

TNS is zero in every mode and corner from the clock tree on. Hold at placement is with ideal clocks.

Three decisions came from the reports of this run.

- The first detailed route left 378 markers, all in the supply tap vias and one TopMetal2 strap under the north
  taps. The taps now join the grid through the grid's own via arrays, clear of the straps, and the route is clean
  (commit ``6ad8d1f``).
- Routed clock skew was 0.52 ns with the clock wires estimated on the stock layer. Estimating them as Metal4, where
  the trunks run, cut it to 0.23 ns.
- A first partial sign-off run found a setup miss of 0.07 ns that the flow did not see. A 0.1 ns setup margin in
  the ECO stage, a slew margin in the repairs and a buffer kept at every port removed it (commit ``91453c5``).

Global routing ends with 846 tracks over the reduced capacity and none over the real tracks, mostly at the inner
end of channel B of the west column. The clock trees measure as follows at the slow corner.

::

   core_clk  insertion 1.66 to 1.94 ns, skew 0.28 ns   (fast 0.71 to 0.91 ns)
   ring_clk  insertion 1.21 to 1.31 ns
   SRAM clock pins ahead of the registers: 0.58 to 0.66 ns slow, 0.21 to 0.29 ns fast

The SRAM advance falls short of the planned 0.7 ns at the slow corner after routing, because the trunk itself takes
about 1.2 ns from the clock port. Hold into the SRAMs was met with margin at both corners on the layout before the
ECO stage (+0.58 ns slow, +0.23 ns fast). The stages from the netlist to the GDS take about two minutes on eight
threads.
