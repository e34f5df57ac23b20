..
   ===========================================================================
   09_clock_gating.rst
   Clock gating of the frame-scan datapath and release 1.1
   ===========================================================================

============================================================
Run 09: clock gating of the frame-scan datapath, release 1.1
============================================================

Run 09 is the sign-off of release 1.1 at commit ``7dd843b``. In release 1.0 (run 08, commit ``21e71b3``) the
project's ``make check-modes-power`` failed: priced alike, the frame scan drew 107% of the peak-load window, over the
workload's histograms and over noise alike, so the peak-load run that the requirements define was not the slice's
largest load. This run records the cause, the RTL change after freeze that removes it, the attempts that were
judged at placement and global route, and the figures of the release layout against those of run 08.

The repository was cloned into an empty folder beside the locked limits, with an empty build folder and an empty
HOME, on a machine whose Python had none of the packages that the scripts import. ``make tools-present`` failed
first, by name, and ``make python-env`` then installed the pinned packages. ``make signoff`` rebuilt every result
from committed files and ended with make's status 0. The sign-off command gave SIGNOFF PASS with 30 checks, and
the release run (``signoff run signoff/serow_rue.toml --release``) on the same build gave SIGNOFF PASS with
30 checks.

1. Cause
========

The frame scan of run 08 raised the registers from 5.76 mW in the peak-load window to 13.63 mW and the clock tree
from 3.42 to 6.17 mW (Serow-RUE specification, section 15.3). ``make gating-table`` shares the power of every
register and clock-tree cell among register groups and counts, from the netlist dumps of ``make
check-modes-power``, the cycles in which each group's clock runs and those in which its data changes. In the scan
of run 08 it found these groups.

- The six 64-bit mouth registers and the two 72-bit lane word registers of the read mux sat behind one gate opened
  by ``scan_busy`` and loaded in every cycle, while a lane takes one word every four cycles. A mouth register whose
  select flipped reloaded the other macro's stale word, so its data changed in cycles that carried nothing.
- The filter lanes' wrap-around registers (7 x 16 bits a lane) and held bins were enable flops clocked in every
  cycle of the scan.
- The peak pickers' first-bin, candidate and retest registers loaded in 0.1 to 11% of the scan's cycles and were
  clocked in all of them.
- The ingress drop counters, skid buffer and frame number, the egress output, entry frame and frame counters and the
  BIST fail register were clocked in every cycle of every window, and changed in almost none.

Together these groups drew 9.9 mW of the scan with their share of the clock tree, and 1.7 mW of the peak load, upper
bounds since each share includes the trunk above the group. Table 8 of the specification (section 8.1) lists every
group of ten or more flops with its clocked share and power in both windows, from ``make gating-table``.

2. Fix
======

Commit ``9f5c63d`` changes the RTL after freeze for this reason alone (``make check-modes-power`` on run 08). It
adds 30 clock gates of the ``clock_gate`` wrapper, each with one enable, the load condition of its group or the valid
bit that its readers wait for, and ``scan_en`` as its test enable. The specification, section 8.1, states the rule
that decides which group is worth a gate and lists every gate (Table 7), 1,301 flops in all. The function does not
change. The locked bench passes unchanged, the placed netlist is proved equivalent to the new RTL (``make
equivalence`` inside ``make ci``), and the sign-off command proves the final netlist equal to the synthesized one and
compares it with the RTL, where 289 of 25,087 compare points rest on 20,000 random cycles instead of a proof. A mouth
register now loads only from the one macro that its channel's read names, so no stale word toggles it.

Five layouts were judged at global route before the last one was routed, each with the power and timing of its
placed netlist. Table 1 gives their global-route overflow, in tracks over the reduced capacity. Only the overflow of the
first four is kept.

.. table:: Table 1. Layouts judged at global route

   =====  ==================================================================  ========  ====================
   Try    Gates                                                               Overflow  Outcome
   =====  ==================================================================  ========  ====================
   v1     An earlier form of the gates of Table 7, no bank datapath gate      6         Superseded
   v2     A second earlier form, no bank datapath gate                        5         Superseded
   v3     The gates of v2 and five gates in each bank's datapath (60)         53        Dropped
   v4     The gates of v2 and one gate on each bank's queue entries (12)      75        Dropped
   v5     The 30 gates of Table 7 of the specification                        3         Routed, released
   =====  ==================================================================  ========  ====================

The bank datapath gates of v3 and v4 would lower the peak load by up to 3 mW, but both crowded the channel mouths
beside the macro corners of the west column's middle channel. They are left out of this release, and that waste
stays open (specification, section 8.1). Run 08 had 17 tracks.

3. Figures before and after
===========================

Table 2 compares run 08 with this run. Slack is the sign-off command's, at the slow corner with 5% OCV for setup
and the worst of both corners and modes for hold. The window powers priced alike are those of ``make
check-modes-power``, which prices every window, the peak load included, with the command's timer and the counted
SRAM accesses.

.. table:: Table 2. Run 08 against run 09

   ==================================================  ==========================  ==========================
   Figure                                              Run 08, ``21e71b3``         Run 09, ``7dd843b``
   ==================================================  ==========================  ==========================
   Cells after synthesis (command)                     38,174                      37,756
   Registers                                           7,207                       7,209
   Clock gates                                         76                          106
   Cell area of the routed block                       0.830 mm2                   0.822 mm2
   Global-route overflow, reduced capacity             17 tracks                   3 tracks
   Setup slack, func, slow                             +0.634 ns                   +0.753 ns
   Hold slack, worst corner and mode                   +0.108 ns                   +0.113 ns
   Setup slack, shift                                  +23.385 ns                  +22.961 ns
   Worst clock-gate enable, setup, slow                not listed                  +1.251 ns (+1.311 ns, new)
   Worst clock-gate enable, hold, fast                 not listed                  +0.317 ns (new gate)
   Peak-load power (command)                           26.30 mW                    24.81 mW
   Peak load, priced alike                             26.09 mW                    24.60 mW
   Frame scan of workload, priced alike                27.82 mW, 107%              19.45 mW, 79%
   Frame scan of random, priced alike                  27.96 mW, 107%              19.58 mW, 80%
   Clear after reset, priced alike                     22.08 mW, 85%               20.67 mW, 84%
   Memory BIST, priced alike                           20.87 mW, 80%               19.56 mW, 80%
   Busiest random traffic, priced alike                15.15 mW, 58%               13.75 mW, 56%
   Busiest saturated bank, priced alike                20.72 mW, 79%               18.11 mW, 74%
   Frame scans (command)                               30.55 and 30.81 mW          22.18 and 22.38 mW
   Static drop at the peak load, VDD / VSS             4.18 / 4.69 mV              3.16 / 3.25 mV
   Static drop over the frame scans, VSS               2.64 and 2.65 mV            2.24 and 2.25 mV
   Clear and BIST, worst drop                          2.50 mV (VDD, clear)        2.14 mV (VSS, clear)
   Worst clock-tree cell, peak load                    2.40 mV (VDD) of 1,997      2.47 mV (VSS) of 2,057
   Latency                                             19 cycles                   19 cycles
   Throughput, all banks and one bank                  1,000 and 520               1,000 and 520
   Coverage, lines and branches                        99.5% and 99.1%             99.5% and 99.1%
   Mutants, default draw, all and control              27 of 30, 15 of 20          26 of 30, 17 of 20
   Mutants, second draw, all and control               26 of 30, 18 of 20          26 of 30, 18 of 20
   Scan chains                                         8 of 900 or 901             8 of 901 or 902
   Stuck-at fault coverage, capture                    83.82%                      83.90%
   Test coverage                                       94.73%                      94.77%
   make signoff, make's status                         2 (check-modes-power)       0
   Sign-off verdict, make signoff                      SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
   Release run                                         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
   ==================================================  ==========================  ==========================

4. Report lines
===============

The install step and the presence check before and after it:

::

   tools-present: FAIL .../build/python/bin/python3 is missing, which make python-env builds
   tools-present: PASS 20 modules of 17 scripts in .../build/python/bin/python3 (Python 3.13.5)
   tools-present: PASS 18 programs

The presence check's own cases in ``make ci`` (clean clone of ``a232f14``, same scripts as ``7dd843b``):

::

   check_tools_present: tools_present_empty_python rejected: module matplotlib is missing for flow/floorplan_picture.py, scripts/ir_maps.py
   check_tools_present: tools_present_no_solver rejected: program yices-sat is missing

The verdict of the whole run and of the two frame scan windows:

::

   PASS  power        4 of 4 items passed, 686 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=22.176                      (frame scan of workload)
   figures: power_mw=22.378                      (frame scan of random)

The release run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1110 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design checks inside ``make signoff``:

::

   check_scan: PASS 8 chains of 901 to 902 flops, 2055 bits compared
   check_clock_ir: PASS VDD 2.10 mV (0.18%) at sg13g2_buf_16 clkbuf_2_0__f__03102_ ...; VSS 2.47 mV (0.21%) at
     sg13g2_buf_16 clkbuf_2_0__f__03102_ ...; 2057 clock-tree cells, limit 14.4 mV (1.2%)
   check_modes_power: PASS peak 24.60 mW (cells 9.52, SRAMs 15.08); scan 19.45 mW (cells 11.88, SRAMs 7.57),
     79% of peak; scan_random 19.58 mW (cells 12.00, SRAMs 7.57), 80% of peak; clear 20.67 mW ..., 84% of peak;
     bist 19.56 mW ..., 80% of peak; random 13.75 mW ..., 56% of peak; saturate 18.11 mW ..., 74% of peak
   check_window_ir: PASS VDD 3.16 mV (0.26%) in peak pass 1, clock-tree cell 2.09 mV (0.17%) in peak pass 1;
     VSS 3.24 mV (0.27%) in peak pass 1, clock-tree cell 2.46 mV (0.21%) in peak pass 1; limits 19.2 mV (1.6%) ...
   check_floorplan: PASS, utilization 55.1 %, 12 macros, 2400 SRAM supply pin shapes strapped, 145 ports, ...
   prove_scan_addr: PASS, successful proof by k-induction.
   check_peak_ties: PASS 3 lists of 512 bins match the rule, bin 0 tied at rank 3 of a full list and rank 1 of an
     open one

The worst clock-gate enables (``make gate-margins`` on the same build):

::

   gate_margins: slow_1p08V_125C setup   1.251 ns, rank    83 of 17101, g_lane[1].u_peak_picker.g_slot[2].u_mask_gate ...
   gate_margins: slow_1p08V_125C setup   1.311 ns, rank   158 of 17101, g_lane[1].u_peak_picker.u_candidate_gate ...
   gate_margins: fast_1p32V_m40C setup   3.115 ns, rank     2 of 17101, u_egress.u_out_gate from res_ready
   gate_margins: fast_1p32V_m40C hold   0.317 ns, rank 11400 of 16800, u_read_mux.g_tag[2].u_tag_gate ...

The fault coverage run on the final netlist:

::

   fault_coverage: 83.90% capture, 88.57% with the chain test, test coverage 94.77%, 5674 patterns
   capture_check: PASS 8 patterns, 55400 bits compared
   capture_check: atpg_nand_swapped rejected: 2 of 55400 bits differ from the model (55400 expected)

5. What failed or was not checked
=================================

Nothing failed inside ``make signoff``. Every design check passed and rejected its bad cases.

``make fault-coverage`` on the netlist of this run first gave 83.90% in capture, 88.57% with the chain test and
94.77% test coverage, with its capture check passing, and then failed with 'atpg_nand_swapped changes nothing': its
bad case named a NAND gate of the release 1.0 netlist that synthesis no longer made. The case now names the gate
that drives the pairing unit's ``held_window[0]`` in this netlist (commit ``505ff4c``). Run again from a clone of
that commit on a copy of this run's ``final.v``, the whole target passed with the same coverage figures, one fault
moving from redundant to aborted (855 and 159), and the bad case was rejected with 2 bits. Capture and test
coverage are above release 1.0's 83.82% and 94.73%. Of the faults on the new gates, 21 are redundant, on the gates
of the ingress drop counters and skid buffer and of the BIST fail register (Serow-RUE verification report, section
6.2).

The row ``sram_instance_power`` of ``signoff/pending`` starts with 'tool:' and stays open. It was tried again on
this layout with version 1.6d of the sign-off command, with one SRAM instance named under ``[power] macro_mw`` in a
copy of the configuration outside the repository, and the power check stopped with
'power.macro_mw: g_bank[0].u_hist_bank.u_sram.u_macro must be a macro of the layout, with a power above zero'.
``make check-window-ir`` stands in for it.

The release run left the kit's extra DRC rules out, as the sign-off command does for a release of over 10,000
cells. The development build of the same layout, whose figures ``runs/signoff.csv`` records, was not kept, so the
layout was not compared with it byte for byte. The command's record check found every recorded figure again.

The gates on the bank datapath (Table 1, v3 and v4) were not kept, so the bank queue and read-modify-write
registers still run their clock in 42% of the peak load's cycles while their data changes in far fewer. The second
mutant draw was run at ``a232f14``, whose RTL and bench are those of ``7dd843b``, outside ``make signoff``. Transition
faults, timing simulation and a solve of the static drop at corners other than the typical one were not run.

6. Time and memory
==================

``make signoff`` took 5,037 s (84 minutes) from the empty build folder on eight threads, with the fault coverage run
(four threads) and the hand-off sharing the machine for part of it. The command's whole run took about 40 minutes,
which its DRC spans, the two frame scan solves about 11 minutes, and synthesis, the layout and the design checks the
rest. Memory in use on the
machine peaked at 13.8 GB, with 5.5 GB in the largest process. The release run took 19 minutes on the same
build. ``make fault-coverage`` took 24 min 9 s on four threads.
