..
   ===========================================================================
   26_reset_port_gates.rst
   Handshake outputs gated by the synchronized reset, both levels
   ===========================================================================

==========================================================
Run 26: handshake outputs gated by the synchronized reset
==========================================================

At a reset of one domain, ``ev_ready`` and ``res_valid`` (core reset) and ``ring_out_valid`` (ring reset) must be
low at the neighbour's capture of the third edge with the full output budgets of 2.7, 3.4 and 16 ns (interface,
section 8.1; integration notes, section 4). On the layouts of run 25 the three fell through the asynchronous clear
of their registers, which no output budget times. Run 26 adds a timed check of that rule, gates the three outputs
with the synchronized reset, and lays out and signs off both levels again from a fresh clone.

1. The gap and its check
========================

The recovery check bounds the clear only by the next edge at the register. The functional constraints of run 25
added a bound of 0.8 of the period (5.333 ns on ``serow_rue``, 6.0 ns on ``serow_rue_lr``) on the path from the
core reset synchronizer to the reset pins of the ``ev_ready`` and ``res_valid`` registers, meant from the ideal
edge. The timer adds the capture clock's arrival to such a bound, so at the slow corner of ``serow_rue`` it gave the
``res_valid`` register's reset pin a required time of 7.460 ns against an arrival of 5.097 ns, 2.363 ns of slack.
The bound therefore held neither the budgets nor the testbench's own sample point.

``make check-reset-ports`` (``4a2749a``) runs the test ``reset_ports`` on the routed netlist with the SDF of the
slow and fast corners. It asserts each reset while the outputs are high and samples each output at t + A - B - 0.25
ns for every edge from the third until the release, where t is the edge at the clock port, A the mean clock arrival
that the SDF's own session measures, and B the budget (verification report, sections 1.5 and 4.4). Two faults of
the SDF came out on the way: the timer wrote every RESET_B to Q arc as 0.0 ns, which hid 0.403 ns on the
``res_valid`` register at the slow corner (``a3b633b``), and the simulator dropped wires to output ports under half
a picosecond, the eight wires to ``scan_out`` of ``serow_rue_lr`` (``5ee26b1``).

On the layouts of run 25 the check passed at both corners (Table 1), because those layouts happened to bring the
clear in time. ``res_valid`` of ``serow_rue`` kept 0.208 ns at the slow corner. With the reset's wire to its
register made 0.30 ns later in the slow SDF, a layout that the bound allowed, the run failed at the third edge:

::

   check_reset_ports: slow_1p08V_125C FAIL ... res_valid FAIL at 5.742 ns (point 5.650, missed 1) ...

.. table:: Table 1. Fall at the pin against the budget point on the layouts of run 25, ns after the second edge

   ================  ======  ===============  ==============  ==============  ===============
   Level             Corner  Mean arrival,    ev_ready        res_valid       ring_out_valid
                             core and ring
   ================  ======  ===============  ==============  ==============  ===============
   serow_rue         slow    2.634, 1.424     5.008 (6.350)   5.442 (5.650)   4.959 (25.174)
   serow_rue         fast    1.041, 0.579     1.890 (4.757)   2.087 (4.057)   1.991 (24.328)
   serow_rue_lr      slow    2.586, 1.312     5.855 (7.136)   5.780 (6.436)   3.983 (25.062)
   serow_rue_lr      fast    1.028, 0.530     2.262 (5.578)   2.244 (4.878)   1.597 (24.279)
   ================  ======  ===============  ==============  ==============  ===============

2. The mend
===========

Each of the three outputs is now its register AND the domain's synchronized reset (``5dd4960``), so that its fall
at a reset is a clocked path from the synchronizer's second stage, which the sign-off command times with the
port's output delay at both corners like any other output path. The registers keep their clear, and the logic
behind each port reads the register. The bound of 0.8 of the period is removed (``b7c46e6``). At zero delay the
ports are unchanged: ``make equivalence-release`` proves the synthesized netlist of ``serow_rue`` equal to the RTL
of release 3.0 with the one patch of run 25 (EQUIVALENT, 12 s).

In shift mode the reset synchronizers pass ``core_rst_n`` and ``ring_rst_n``, so the gates add a path from each
reset port to its handshake outputs, timed with the shift constraints' 20 ns input and output delays at 20 MHz.
It sets the shift mode's setup slack, +5.497 ns on ``serow_rue`` and +7.288 ns on ``serow_rue_lr`` (run 25:
+23.391 and +23.213 ns).

3. The runs that count
======================

A fresh clone of ``4e48de4`` ran ``make python-env`` and ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` with an
empty HOME, which builds, signs off and checks both levels one after the other. It ended with status 2 after 148 minutes: both sign-off runs passed, and every design check passed but one, the
bad case of ``check-reset-ports`` on ``serow_rue_lr`` (section 4).
Both layouts are those of the same commit built on the development build (their DEF and synthesized netlist have
the same hashes), where the command's whole runs also passed, there with the lock checked (29 checks). In the clone
the lock check has no lock folder beside the project and is not applicable:

::

   SIGNOFF PASS serow_rue: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=38186 ... cell_area_um2=8.7126e+05 wire_length_um=3.7244e+06 power_mw=33.864
            period_ns=6.666 setup_slack_ns=0.2257 hold_slack_ns=0.10284 ... exceptions=15 excepted_endpoints=608
   SIGNOFF PASS serow_rue_lr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=40529 ... cell_area_um2=9.1036e+05 wire_length_um=3.762e+06 power_mw=34.588
            period_ns=7.5 setup_slack_ns=0.57962 hold_slack_ns=0.1272 ... excepted_endpoints=612

The records of both are written into ``runs/signoff.csv``.

The sign-off command times the outputs through the gates. Table 2 gives its output setup slack of each from
``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``, each path starting at the reset synchronizer, and the falls
that ``make check-reset-ports`` measured in the same run.

.. table:: Table 2. Handshake outputs through a reset on the layouts of run 26, ns

   ================  ======  ======================  ======================  =======================
   Level             Corner  ev_ready                res_valid               ring_out_valid
   ================  ======  ======================  ======================  =======================
   serow_rue         slow    +0.625; 5.563 (6.569)   +0.333; 5.327 (5.869)   +21.770; 3.225 (25.106)
   serow_rue         fast    +2.498; 2.157 (4.853)   +1.943; 2.133 (4.153)   +22.952; 1.316 (24.306)
   serow_rue_lr      slow    +2.714; 4.360 (7.214)   +1.520; 4.871 (6.514)   +21.935; 3.207 (25.241)
   serow_rue_lr      fast    +3.851; 1.701 (5.600)   +2.911; 1.944 (4.900)   +23.010; 1.313 (24.360)
   ================  ======  ======================  ======================  =======================

Each entry gives the command's output setup slack, then the fall at the pin after the second edge and, in
parentheses, its budget point, both from ``check-reset-ports``. The mean clock arrivals of the check are 2.853 ns
(core) and 1.356 ns (ring) on ``serow_rue`` at the slow corner and 1.137 and 0.556 ns at the fast corner, and on
``serow_rue_lr`` 2.664 and 1.491 ns, and 1.050 and 0.610 ns. With the 1 ns of this run, the bad case was rejected on
``serow_rue`` (``res_valid`` at 6.327 ns against 5.869) and accepted on ``serow_rue_lr`` (section 4).

Table 3 gives the other figures.

.. table:: Table 3. Figures of run 26

   ========================================  ==================================  ==================================
   Figure                                    serow_rue                           serow_rue_lr
   ========================================  ==================================  ==================================
   Setup slack, func, slow                   +0.226 ns (``u_cfg_sync.cfg[179]``  +0.580 ns (pairing ``held_stale``
                                             to the filter's ``pair_sum``)       to ``held_window``)
   Hold slack, fast                          +0.103 ns (``scan_en`` to a         +0.127 ns (bank 11 write data to
                                             register's ``SCE``)                 the SRAM's ``A_DIN[25]``)
   Setup slack, shift, slow                  +5.497 ns (``core_rst_n`` to        +7.288 ns
                                             ``ev_ready``)
   Clock tree, slow (flow)                   mean 2.676 ns, skew 0.528 ns        mean 2.526 ns, skew 0.350 ns
   SRAM clock lead, slow (flow)              0.47 to 0.54 ns                     0.80 to 0.89 ns
   Peak load                                 33.86 mW                            34.59 mW
   Static drop at the peak load              VDD 5.90 mV (0.49%), VSS 5.86 mV    VDD 3.29 mV, VSS 3.79 mV (0.32%)
   Clock-tree cells (check-clock-ir)         VSS 3.39 mV (0.28%), 2,542 cells    VSS 3.01 mV (0.25%), 2,664 cells
   Windows priced alike (check-modes-power)  low_counts 92%, scans 70% and 71%,  low_counts 93%, scans 68% and 68%,
                                             clear 74%, BIST 70%                 clear 78%, BIST 76%
   Clear and BIST (check-window-ir)          VDD 2.23 mV, VSS 2.50 mV            VDD 2.31 mV, VSS 2.65 mV
   Timed peak load (check-timed-power)       35.89 mW, 107% of the window        36.84 mW, 107% of the window
                                             without delays                      without delays
   Drop at the timed peak (check-timed-ir)   VDD 5.99 mV, VSS 5.97 mV (0.50%)    VDD 3.40 mV, VSS 3.91 mV (0.33%)
   Coverage, lines and branches              99.53% and 98.85%                   99.53% and 98.85%
   Mutants, all and control                  90% and 80%                         90% and 95%
   Scan (check-scan)                         2,053 bits, chains of 916 or 917    2,052 bits, chains of 946 or 947
   Spares (check-spares)                     852 in 112 groups, 1.67%            1,022 in 144 groups, 1.90%
   Tie cells (check-floorplan)               1,345, farthest load 42.2 um        1,968, farthest load 46.4 um
   Global route of the layout                14 tracks first, 12 at the end      0 first, 0 at the end
   Latency, throughput                       19 cycles; 1,000 events a kcycle    19 cycles; 1,000 events a kcycle
   DRC, LVS                                  0 markers; LVS clean                0 markers; LVS clean
   ========================================  ==================================  ==================================

The new netlist of ``serow_rue`` drew another placement, whose clock tree came out 0.2 ns longer and with more skew
than run 25's (mean 2.676 against 2.481 ns, skew 0.528 against 0.348 ns at the slow corner by the flow). Setup and
hold still close, and the sign-off command's port skew check passes (0.369 ns). The control mutants of
``serow_rue`` fell from 85% to 80% with the redrawn mutants, above the 70% bar.

Every other design check of both levels passed, ``check-timed-power`` and ``check-timed-ir`` among them. On
``serow_rue`` the timed runs at the three corners gave no notice that the check does not explain, so the
scan-input notice of run 25 did not recur on this layout. On ``serow_rue_lr`` every run took its SDF whole, with the
wires to ``scan_out`` raised to 1 ps.

4. Failures in the run
======================

``check-reset-ports`` of ``serow_rue_lr`` passed on the design at both corners but failed because its bad case was
accepted: ``res_valid`` falls 1.643 ns before its point at the slow corner on this layout, so the case's extra 1 ns
still met it. The case now adds 3 ns (``7760a3e``), and the check then passed on the build of the clone at both
levels, with the case rejected (``res_valid`` at 8.327 ns against 5.869 and 7.871 ns against 6.514). ``make
signoff`` as a whole was not run again after that commit, which changes only the bad case.

``make handoff`` and ``make check-handoff``, run after ``make signoff`` in the clone, wrote the views of both levels
and failed the read-back, which allows 5 ps. The slow views give the handshake outputs later than the routed block:

::

   serow_rue     output_max ev_ready rise is 5.96627 ns in the view and 5.95928 in the block    (+7.0 ps)
                 output_max ev_ready fall is 5.77225 ns in the view and 5.76614 in the block    (+6.1 ps)
                 output_max res_valid rise is 5.55793 ns in the view and 5.55162 in the block   (+6.3 ps)
   serow_rue_lr  output_max res_valid fall is 4.97949 ns in the view and 4.97291 in the block   (+6.6 ps)
                 output_max res_valid rise is 4.99541 ns in the view and 4.98996 in the block   (+5.5 ps)

These arcs are the new paths from the reset synchronizer through the gates. The slow view of ``serow_rue`` tables
that arc of ``ev_ready`` at loads of 2.7, 108, 180 and 300 fF, so the 10 fF of the constraints is read from a line
between the first two points. Every other comparison, the fast views and the LEF agreed, and each error lies on the
late side. The miss is listed as ``handoff_gate_views``, and the check's bad cases were not reached.

5. Not run
==========

The release runs (``--release``), the spare trial and ``make grt-seeds`` were not run on these layouts. ``make
fault-coverage`` ran afterwards on the build of the clone: test coverage 94.70% with 5,755 patterns on
``serow_rue`` (release 3.0: 94.78%) and 95.05% with 6,583 patterns on ``serow_rue_lr`` (run 23: 95.17%), both with
status 0. The sign-off command's power for one SRAM instance was
tried again on the layout of ``serow_rue`` and refused as before (``sram_instance_power``).
