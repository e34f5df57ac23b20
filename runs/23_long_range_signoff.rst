..
   ===========================================================================
   23_long_range_signoff.rst
   Sign-off of serow_rue_lr on the development build
   ===========================================================================

===============================================
Run 23: sign-off of serow_rue_lr, development
===============================================

Run 23 takes ``serow_rue_lr`` with its two extra clock gates and the clock rule of run 20, section 6, through the
sign-off command's whole run and the design checks, on the development build. A first whole run failed two checks,
whose causes were fixed before the run that counts.

1. First whole run
==================

``make DESIGN=serow_rue_lr signoff`` on the build of ``fb630f4`` (the gates merged, before the clock rule) passed 29
of the command's checks and failed ``record``, since ``runs/signoff.csv`` had no row for the level yet:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for serow_rue_lr: run once with --record, and commit it
   SIGNOFF FAIL serow_rue_lr (not signed off): 29 passed; failed: record

Its peak load was 25.75 mW, and ``make check-modes-power`` then failed with every other window above it:

::

   check_modes_power: FAIL ... peak 18.34 mW (cells 7.11, SRAMs 11.23); low_counts 31.53 mW ..., 172% of peak;
   scan 22.98 mW ..., 125% of peak; ... clear 26.31 mW ..., 143% of peak

The run ``workload`` places word A of its window at 0x155, so that every address bit of the 512-word bank toggles,
and word A holds bins 1,364 to 1,367. The bin counts that reset leaves are 1,024, 1,000 and 900, so every photon of
word A was dropped as beyond its period's count, the window held half the SRAM accesses, and no upper count bit
moved. The testbench now raises the three bin counts to 2,048, 2,047 and 2,046 before the frame at 2,048 bins
(``96eb0ff``), and the run is unchanged at 1,024 bins. The first run's design checks were stopped after this
failure.

2. The run that counts
======================

The layout was built again at ``53bf8d9`` by ``make DESIGN=serow_rue_lr layout`` with the flow's eight threads, and
``signoff run signoff/serow_rue_lr.toml -j 8 --record`` passed in 28 minutes, with the record written and committed:

::

   SIGNOFF PASS serow_rue_lr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=40626 die_area_um2=5.0705e+06 ... power_mw=34.287 period_ns=7.5
            setup_slack_ns=0.58316 hold_slack_ns=0.12534 ...

``make -k DESIGN=serow_rue_lr checks`` then ran on the same build and sign-off run. Table 1 gives the figures.

.. table:: Table 1. Figures of run 23

   ========================================  ==============================================================
   Figure                                    Value
   ========================================  ==============================================================
   Cells, placed cells                       40,626 after synthesis, 53,393 placed with spares and ties
   Setup slack, func, slow                   +0.583 ns
   Hold slack, fast                          +0.125 ns (func slow +0.384 ns)
   Setup slack, shift, slow                  +23.264 ns
   Clock arrival, core_clk, slow and fast    2.442 and 0.975 ns; skew 0.532 ns, port registers 0.318 ns
   Peak load                                 34.29 mW, SRAMs 23.62 mW (1.37 mW a macro added)
   Static drop at the peak load              VDD 3.04 mV, VSS 3.32 mV (0.28%), both at the event port's
                                             input buffers on the west edge
   Clock-tree cells (check-clock-ir)         VDD 2.43 mV, VSS 2.76 mV (0.23%) of 2,521 cells
   Windows priced alike (check-modes-power)  peak 34.01 mW; low_counts 93%, frame scans 68% and 68%,
                                             clear 77%
   Clear and BIST (check-window-ir)          VDD at most 2.25 mV in the clear, two SRAMs busy
   Coverage, lines and branches              99.53% and 98.85%
   Mutants, all and control                  90% and 95%
   Scan (check-scan)                         2,051 bits, 8 chains of 946 or 947
   Latency, throughput                       19 cycles; 1,000 and 520 events per 1,000 cycles
   DRC, LVS                                  0 markers; LVS clean with the SRAMs as the kit's black boxes
   Timed peak load, typical (priced alike)   36.67 mW, 108% of the 34.01 mW without delays; cells +8.0%,
                                             the bank datapath +15.5%
   Drop at the timed peak (check-timed-ir)   VDD 3.15 mV, VSS 3.46 mV (0.29%)
   Stuck-at faults (make fault-coverage)     82.61% in capture, test coverage 95.17%, 6,583 patterns
   ========================================  ==============================================================

The worst pin of both rails lies at the event port's input buffers (``input10648`` and ``input10649``), as in
release 2.1 (run 21), 3.04 and 3.32 mV against the limit of 19.2 mV. The five taps of each rail carry 5.05 to 6.27
mA.

Every design check passed but two. ``make check-deep-counts`` failed on the RTL: every pin of the twelve kept
counts (``forward_count``, 192 pins) stayed still in the window, while the macro pins and the read data register
toggled at 1.00 a pin an event in the upper bits. The kept count has a gate of its own at 2,048 bins (specification,
section 19.1) and loads only in a same-word cycle, which the window, alternating two words in every bank, never has.
That is the gate's saving, so the check now reports the kept count at 2,048 bins without holding it to the rule
(``5d1a36c``). Whether a stimulus with same-word cycles draws more, its kept counts toggling and fewer addresses
changing, was not measured. ``make check-timed-power`` failed at the fast corner on four setup notices of the run
``random`` at ``u_core.u_ring_node.ring_out_first`` that it does not explain, the data 77 ps before the clock
against a limit of 138 ps; they are not traced (``tb/pending``, ``lr_timed_notices``). Its other runs pass at three
corners, and its figures and those of ``make check-timed-ir`` are in Table 1.

``make DESIGN=serow_rue_lr fault-coverage`` first accepted its bad case ``atpg_held_window_swapped``, whose swapped
gate none of the eight cross-check patterns showed. With 32 patterns for this level the case is rejected (10 of
232,480 bits differ) and the capture check passes.

3. Spare trial
==============

``make DESIGN=serow_rue_lr spare-trial`` failed first because the patch of release 1.3 no longer comes off the RTL of
the bin count parameter, then because the ECO libraries named the 256x64 SRAM, then because the lane compare missed
the level's prefix. With the change carried as ``eco/trial.patch``, the level's SRAM and the prefix, both lanes map
onto the spares: lane 0 on 12 cells of 9 groups, its cells spread over 805 um, lane 1 on 13 cells of 7 groups over
754 um, the longest patch net 1,227.5 um. The target then fails on its bad cases, which name cells and nets of
serow_rue's netlist (``u_ring_node._0600_``, the net ``_02234_`` of ``u_scan_seq``) that serow_rue_lr does not
have (``tb/pending``, ``lr_spare_trial_cases``).

4. Not run
==========

The hand-off views of this build were not made; run 24 makes them from its fresh clone. The frame scans of the
command's own pricing were not run again after the workload change.
