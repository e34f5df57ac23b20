..
   ===========================================================================
   10_functional_eco.rst
   Result bit 41 as a metal-only ECO on spare cells
   ===========================================================================

=====================================================
Run 10: result bit 41 (saturated) as a functional ECO
=====================================================

Run 10 adds the ``saturated`` bit of the result word (Serow-RUE interface, sections 5.1 and 5.2) to the routed
layout with spare cells, in the metal layers alone. The frozen RTL and scripts are unchanged. ``eco/rtl.patch``
changes a copy of the RTL, and ``make eco-functional`` synthesizes the copy, extracts the patch, places it on free
spares and reroutes the touched nets on ``build/serow_rue/6_final.odb``. A clone of commit ``5c3ce3b`` into an empty
folder, with an empty build folder, built the base layout and the ECO with ``make python-env`` and ``make
eco-functional`` in 486 s and ended with make's status 0, with the figures below.

1. Patch
========

The patched netlist was compared with the frozen one at every input pin of every register and macro and at every
output port, 25,428 points in all, with register and port names as the common ends of the cones. Random values at
five densities of ones (8,192 patterns each) told the cones apart. Sixteen points changed: the D, CLK and RESET_B
pins of the five new registers (``u_egress.saturated_flag[3:0]`` and ``u_egress.out_saturated``) and the port
``res_data[41]``. No existing register changed. The data cones of the new registers reach back to 66 existing
register outputs (the 16 head taps, ``tap_live`` and ``tap_hist`` of both filter lanes, the egress pointers,
``res_valid`` and the eight stored empty bits, the scan sequencer's state and wait count) and to the port
``res_ready``. They hold 111 cells of the patched netlist.

The cones were synthesized again with every cell of the library barred but the spare gate types, without a clock,
so that they were built for area. Table 1 gives the result by type with the spares that the patch takes and those
that the layout holds. Three cells come from the Liberty fanout limit of eight. The outputs of
``u_egress.write_pointer[0]`` and ``[1]`` already drive eight loads, so the patch takes their inverted copies through
spare inverters, and ``g_lane[1].u_filter_lane.tap_hist[3]`` has room for one more load, which a spare buffer takes.
Two more buffers drive long nets.

.. table:: Table 1. Patch cells by type

   ===============  =======  ==========  =======
   Type             Mapped   On spares   Spares
   ===============  =======  ==========  =======
   nand2_1          48       48          155
   nor2_1           41       41          154
   or2_1            9        9           51
   mux2_1           5        5           52
   xor2_1           4        4           52
   and2_1           3        3           51
   inv_1            3        5           103
   buf_2            0        3           51
   dlygate4sd3_1    0        0           51
   sdfrbpq_1        0        5           52
   ===============  =======  ==========  =======

Every type has spares enough. Distance is the limit. The 16-input AND of each lane's head tap needs 15 two-input
gates near its 16 registers, which lie within about 200 by 250 um, where two to four spare groups stand. The trees
therefore spread over about 500 um, and the patch cells reach their farthest pin over a route of 466 um at the
median and 879 um at most, by the estimate below. The flags cross from the filter lanes to the egress zone, about
1.3 mm.

2. Placement on spares
======================

``eco/assign.py`` gives each patch cell a free spare of its type. It estimates every net from the half perimeter of
its pins, a detour round the macro rows (whose vertical layers are blocked below Metal5), the Liberty tables of the
slow corner by edge and sense, and the platform's wire resistance and capacitance. Four annealing draws run from the
same start, the cheapest stands, and spare buffers go on long nets where they lower the cost. A new register takes
its reset from the nearest register of the same clock and reset whose reset net has room for one more load, and
keeps its spare's clock, scan enable and chain position.

The estimate is pessimistic. It gave +0.38 ns for the latest new register and extraction gave +1.04 ns. Earlier
versions that took the worst edge at every stage, or no detour round the macros, were 1.3 to 2.1 ns pessimistic,
and one of them also missed a net that went round a macro row, so that layout failed setup by 0.35 ns. The
estimate ranks layouts by their worst slack, so the draw with the lowest cost is kept.

3. Figures before and after
===========================

Table 2 gives the figures of the flow's own extraction at both corners and in both modes, before and after the ECO,
and the sign-off command's slack at its own extraction with 5% OCV, the worst over both modes and its three corners.

.. table:: Table 2. Base layout and ECO

   ===============================  ==========  ==========
   Figure                           Base        ECO
   ===============================  ==========  ==========
   Setup WNS, func, slow            +1.056 ns   +0.914 ns
   Setup WNS, func, fast            +2.776 ns   +2.722 ns
   Setup WNS, shift, slow           +23.102 ns  +22.937 ns
   Setup WNS, shift, fast           +24.141 ns  +24.139 ns
   Hold WNS, func and shift, slow   +0.363 ns   +0.362 ns
   Hold WNS, func and shift, fast   +0.137 ns   +0.137 ns
   Setup slack, sign-off            +0.720 ns   +0.514 ns
   Hold slack, sign-off             +0.107 ns   +0.108 ns
   Slew, capacitance, fanout        0           0
   Router violations                0           0
   Antenna violations               0           0
   Cells added, removed, moved      n/a         0
   Nets rerouted                    n/a         265
   ===============================  ==========  ==========

In the flow's figures the worst setup path after the ECO is an existing one, into
``g_lane[0].u_filter_lane.pair_sum[0][22]``, whose start carries one more load of the patch on a head tap. At
sign-off the worst is the patch's own, from ``g_lane[1].u_filter_lane.taps[6]`` to ``u_egress.saturated_flag[0]``. Table 3 gives the new registers, with the worst slack over
both modes and corners.

.. table:: Table 3. New registers

   ==============================  ======================  =========  =========
   Register                        Spare                   Setup      Hold
   ==============================  ======================  =========  =========
   ``u_egress.saturated_flag[0]``  spare_038_sdfrbpq_1_0   +1.037 ns  +0.631 ns
   ``u_egress.saturated_flag[1]``  spare_040_sdfrbpq_1_0   +1.340 ns  +0.861 ns
   ``u_egress.saturated_flag[2]``  spare_052_sdfrbpq_1_0   +1.155 ns  +0.713 ns
   ``u_egress.saturated_flag[3]``  spare_018_sdfrbpq_1_0   +1.293 ns  +0.907 ns
   ``u_egress.out_saturated``      spare_060_sdfrbpq_1_0   +1.271 ns  +0.381 ns
   ==============================  ======================  =========  =========

No hold repair was needed. The ECO rewired 256 nets: the patch nets, the tapped register outputs, the reset nets
and the tie nets that lost pins. The router moved nine more beside them, two clock leaf nets among them. Eight tie
nets are left with no load. The supply nets, TopMetal1 and TopMetal2 are unchanged.

4. Report lines
===============

From the ECO stage and its checks::

    eco: res_data[41] moves from _06805_ to spare_060_sdfrbpq_1_0_scan at _10601_
    eco: 5 registers and 118 gates on spares, 256 nets touched
    eco: 0 routing violations, 0 antenna violations
    eco: 0 cells added, removed, moved or resized
    rerouted: 265 nets rerouted, 0 components and 0 special nets changed

``make eco-functional`` ends with the project's equivalence check of the ECO's netlist against the patched RTL,
with ``scan_en`` held low, which proved them equal.

From the sign-off command on a draft configuration with the limits, the ECO's netlist and layout, the patched RTL
and a ``[frozen]`` table (start ``build/serow_rue/final.def``, keep ``base_layers``, ``pins`` and ``outline``, layers
TopMetal1 and TopMetal2), with no constant-output allowance for ``res_data[41]``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  frozen       5 of 5 items passed, 148 s
    PASS  rtl          7 of 7 items passed, 368 s
            note: not a full proof: 286 of 25102 compare points rest on 20000 random cycles
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  routing      6 of 6 items passed, 330 s
    setup/func/slow_1p08V_125C 0.51414 ns (at least 0), g_lane[1].u_filter_lane.taps[6]$_DFF_P_/Q to
        spare_038_sdfrbpq_1_0/D

The frozen check counted 0 cells added, removed, resized or moved, and 265 nets rerouted.

5. What failed or was not checked
=================================

- The changed points were found by random values, not proved. The equivalence of the ECO's netlist with the
  patched RTL proves the result, so a change that the draws missed would fail there.
- The testbench and model were not patched in this run, so the bench, coverage, mutants, gate simulation and the
  four-state and scan shift checks were not run on the ECO. Neither were the sign-off command's DRC, LVS, IR and
  power checks.
- The timing estimate was set against four layouts of this block only. It ignores clock skew, which the spare
  flip-flops and their launching registers see at up to 0.3 ns.
- The two clock leaf nets that the router moved change the skew of their registers. The figures above include it.

6. Time
=======

On four threads, the synthesis of the patched RTL took 18 s, the patch from extraction to connections about three
minutes, the ECO on the routed database 20 s and the equivalence check 40 s.
