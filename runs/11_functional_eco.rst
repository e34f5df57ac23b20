..
   ===========================================================================
   11_functional_eco.rst
   Result bit 41 as a metal-only ECO on spare cells, release 1.3
   ===========================================================================

=================================================================
Run 11: result bit 41 (saturated) as a functional ECO, release 1.3
=================================================================

Run 11 adds the ``saturated`` bit of the result word (Serow-RUE interface, sections 5.1 and 5.2) to the routed
layout of release 1.2 (run 10), in the metal layers alone. The frozen RTL and scripts are unchanged.
``eco/rtl.patch`` changes a copy of the RTL and ``eco/bench.patch`` a copy of the testbench and model, and ``make
eco-functional`` synthesizes the copy, extracts the patch, places it on free spares and reroutes the touched nets on
``build/serow_rue/6_final.odb``, which the flow rebuilds from the commit. ``eco/serow_rue.toml`` signs the result
off with the same limits and a ``[frozen]`` table against the rebuilt layout.

Run 11 is the sign-off of release 1.3 at commit ``b46e6c3``. The repository was cloned into an empty folder beside
the locked limits, with an empty build folder and an empty HOME, on a machine whose Python had none of the packages
that the scripts import. ``make python-env`` installed them, and ``make signoff`` rebuilt the layout of release 1.2,
the ECO on it, and ran the sign-off command on both side by side. It ended with make's status 0 after 112
minutes. The command gave SIGNOFF PASS with 30 checks on the layout and with 31 checks on the ECO, ``frozen`` and
``record`` among them, and every design check passed. The release runs of both configurations on the same build
gave SIGNOFF PASS, with 30 checks on the layout and 31 on the ECO, in 21 minutes. The figures were recorded before
from a whole run of the ECO on a build of ``368fa64``, whose ECO'd netlist and DEF are byte for byte those of this
run. A first fresh-clone run of
``0ae487d`` stopped the ECO's sign-off for a missing prerequisite (section 5).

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

From the ECO stage::

    eco: res_data[41] moves from _06805_ to spare_060_sdfrbpq_1_0_scan at _10601_
    eco: 5 registers and 118 gates on spares, 256 nets touched
    eco: 0 routing violations, 0 antenna violations
    eco: 0 cells added, removed, moved or resized
    rerouted: 265 nets rerouted
    rerouted: 9 of them not rewired by the ECO: _00365_ clknet_leaf_107__03102_
      clknet_leaf_3_g_lane_0__u_peak_picker__0003_ ...

From the sign-off command's whole run of ``eco/serow_rue.toml`` on the build of ``368fa64`` (the same verdicts in
this run, with ``record`` passing against those figures)::

    PASS  equiv        6 of 6 items passed, 318 s
    PASS  frozen       5 of 5 items passed, 538 s
    PASS  rtl          7 of 7 items passed, 1062 s
            note: not a full proof: 286 of 25102 compare points rest on 20000 random cycles (g_lane[0].u_filter_lane.fir_y[10] ...
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  lvs          10 of 10 items passed, 1349 s
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 3219 s
    SIGNOFF PASS serow_rue_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C 0.51414 ns (at least 0), g_lane[1].u_filter_lane.taps[6]$_DFF_P_/Q to
        spare_038_sdfrbpq_1_0/D
    frozen: base_layers 0 changes, pins 0 changes, outline 0 changes, layer/TopMetal1 0 changes,
        layer/TopMetal2 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 265

From the fresh clone of ``b46e6c3`` (``make signoff``, then the two release runs)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS serow_rue_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff rc 0 in 112 min
    SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
    SIGNOFF PASS serow_rue_eco: 31 passed; not applicable: rebuilt, levels, faults            (--release)

From the design checks of the ECO's netlist (``make eco-checks``)::

    check_scan: PASS 8 chains of 907 to 908 flops, 2051 bits compared
    check_xprop: PASS on the RTL and build/eco/serow_rue/final.v, control outputs known over 2005 core and 373 ring
      edges after reset acted
    check_clock_ir: PASS VDD 2.01 mV (0.17%) at sg13g2_buf_16 macro_clock_west12352 ...; VSS 2.28 mV (0.19%) at
      sg13g2_buf_8 clkbuf_leaf_9__03102_ ...; 2174 clock-tree cells, limit 14.4 mV (1.2%)

From ``make eco-handoff`` and ``make eco-check-handoff`` on a build of ``d1206c8``, the same layout::

    handoff: 12 files in build/eco/serow_rue/handoff, commit d1206c8 clean, window 177753 to 213747 ns
    check_handoff: PASS views of serow_rue agree with the routed block within 5 ps and with its DEF exactly
    check_handoff: handoff_corners_swapped rejected: slow view ... is library serow_rue_fast at 1.32 V and -40.0 C,
      not serow_rue_slow at 1.08 V and 125.0 C

From ``make fault-coverage`` on the ECO's netlist::

    fault_coverage: 82.88% capture, 87.70% with the chain test, test coverage 94.71%, 5685 patterns
    fault_coverage without spare_*: 83.55% capture, 88.39% with the chain test, test coverage 94.70%, 3950 faults of
      1030 cells left out
    capture_check: atpg_held_window_swapped rejected: 4 of 56072 bits differ from the model (56072 expected)

The spares carry 3,950 faults in the ECO's netlist against 3,714 in release 1.2, and 977 of them are detected
against 260, so the new logic's faults are counted in the figures over all faults. A spare that the ECO takes keeps
its name, so the second line leaves its faults out too.

5. What failed or was not checked
=================================

- The first fresh-clone run of the release (commit ``0ae487d``) stopped the ECO's sign-off at once with 'there is
  no file build/eco/design.json': ``make signoff`` built the ECO's layout but not the design file that ``make
  eco-sources`` writes. Commit ``b46e6c3`` adds that prerequisite.
- The changed points were found by random values, not proved. The equivalence of the ECO's netlist with the
  patched RTL proves the result, so a change that the draws missed would fail there.
- The ECO's own sign-off runs the peak-load window. The frame scans, the other mode windows and the window IR of
  ``make check-modes-power`` and ``make check-window-ir`` were run on release 1.2, whose windows the patch changes by
  the five new registers and their gates alone.
- The timing estimate of the spare assignment was set against four layouts of this block only. It ignores clock
  skew, which the spare flip-flops and their launching registers see at up to 0.3 ns.
- The two clock leaf nets that the router moved change the skew of their registers. The figures above include it.
- Eight tie nets are left with no load.

6. Time
=======

On four threads, the synthesis of the patched RTL took 18 s, the patch from extraction to connections about three
minutes, and the equivalence check 40 s. The ECO stage on the routed database, from reading it to the written
layout, took 23 s on eight threads (``build/eco/serow_rue/eco_time.txt``).
