..
   ===========================================================================
   08_release_signoff.rst
   Release sign-off again after the bench and check changes
   ===========================================================================

=====================================================
Run 08: release sign-off after the bench and checks
=====================================================

Run 08 is the sign-off of release 1.0 at commit ``21e71b3``. After run 07 the testbench, the reference model, the
sign-off configuration and ``make signoff`` changed, all of which the run reads, so the whole run was made again.
The repository was cloned into an empty folder with an empty build folder, and ``make signoff`` rebuilt everything
from committed files. The command gave SIGNOFF PASS with 29 checks passed. The release run
(``signoff run signoff/serow_rue.toml --release``), from a checkout of the same commit beside the locked limits and
on the same build, gave SIGNOFF PASS with 30 checks. The RTL, the constraints and the flow did not change, and the
layout came out byte for byte as in run 07 (``final.def`` and ``final.v`` compared with ``cmp``).

The run was first made at commit ``5e883a1``, and its figures led to the documents and the list of open items of
``21e71b3``. Since the list is read by the command, the run was made once more from a fresh clone of ``21e71b3``.
Both passes gave the same verdicts and figures. This record gives those of the second pass, and the fault coverage
run of the first.

1. Changes since run 07
=======================

- The reference model bounds each bank queue and states when ``ev_ready`` may fall inside a frame, and the bench's
  monitor fails any other fall (verification report, section 1.1).
- The bench's send task recorded every transfer that followed another one cycle early in Verilator. It now waits on
  the sample count and compares each recorded edge with the monitor's (verification report, section 1.2). The
  peak-load window moves by one cycle, from 177,747 to 213,740 ns to 177,753 to 213,747 ns.
- The run ``random`` prints the window of its first frame scan, a scan over noise in every bin, and ``make signoff``
  runs the command's power and IR checks over it (``-D power_run=test=random``) beside those over the workload
  run's frame scan.
- ``make signoff`` runs every design check even when one fails (``make -k checks``), so the checks after the failing
  ``check-modes-power`` now run inside it.
- ``make check-window-ir`` solves both rails at the load of the clear and of the BIST, two SRAMs busy at a time,
  which the command cannot price (specification, section 15.4). ``signoff/pending`` gains the row
  ``sram_instance_power``.
- ``make fault-coverage`` measures the stuck-at fault coverage of the final netlist (verification report, section
  6). It is not part of ``make signoff`` and was run by hand on the same build.

2. Figures before and after
===========================

Table 1 compares run 07 with this run. Slack is the sign-off command's, at the slow corner with 5% OCV for setup
and the worst of both corners and modes for hold.

.. table:: Table 1. Run 07 against run 08

   ==========================================  ======================  ======================
   Figure                                      Run 07, ``64a3598``     Run 08, ``21e71b3``
   ==========================================  ======================  ======================
   Cells after synthesis (command)             38,174                  38,174
   Setup slack, func                           +0.634 ns               +0.634 ns
   Hold slack                                  +0.108 ns               +0.108 ns
   Global-route overflow                       17 tracks               17 tracks
   Peak-load window                            177,747 to 213,740 ns   177,753 to 213,747 ns
   Peak-load power                             26.30 mW                26.30 mW
   Static drop at the peak load, VDD and VSS   4.18 and 4.69 mV        4.18 and 4.69 mV
   Frame scan of ``workload``                  30.54 mW, 2.64 mV       30.55 mW, 2.64 mV
   Frame scan of ``random``                    not solved              30.81 mW, 2.65 mV
   Clear and BIST, worst drop                  not solved              2.50 mV, VDD, clear
   Worst clock-tree cell                       2.40 mV                 2.40 mV (2.50 mV, clear)
   Frame scan over noise, priced alike         108% of the peak load   107% of the peak load
   Mutants, default draw                       27 of 30, 15 of 20      27 of 30, 15 of 20
   Stuck-at fault coverage                     not run                 83.82%, test coverage 94.73%
   ``make signoff``, wall time                 53 min                  97 min
   ==========================================  ======================  ======================

The frame scan over noise is priced at 27.96 mW by the modes power check where run 07 gave 28.06 mW, because the
run ``random`` now meets its frame scan at the sample edges of the fixed send task. The sign-off command prices the
same window at 30.81 mW, with its SRAM figure raised by 0.80 mW a macro as at the peak load.

3. Report lines
===============

The verdict of the whole run and of the two frame scan windows:

::

   PASS  power        4 of 4 items passed, 570 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  lvs          10 of 10 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: power_mw=30.546                      (frame scan of workload)
   figures: power_mw=30.806                      (frame scan of random)

The release run:

::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design checks inside ``make signoff``:

::

   check_scan: PASS 8 chains of 900 to 901 flops, 2049 bits compared
   check_clock_ir: PASS VDD 2.40 mV (0.20%) at sg13g2_buf_4 clkbuf_5_12_0__03102_ ...
   check_modes_power: FAIL scan, scan_random above the peak load; peak 26.09 mW ...; scan 27.82 mW ..., 107% of
     peak; scan_random 27.96 mW ..., 107% of peak; clear 22.08 mW ..., 85% of peak; bist 20.87 mW ..., 80% of peak
   check_window_ir: PASS VDD 4.17 mV (0.35%) in peak pass 1, clock-tree cell 2.50 mV (0.21%) in clear pass 4;
     VSS 4.68 mV (0.39%) in peak pass 1, clock-tree cell 2.40 mV (0.20%) in clear pass 5; limits 19.2 mV (1.6%) ...
   check_floorplan: PASS, utilization 55.2 %, 12 macros, 2400 SRAM supply pin shapes strapped, 145 ports, ...
   prove_scan_addr: PASS, successful proof by k-induction.

4. What failed or was not checked
=================================

``make check-modes-power`` fails, as in run 07, and stays listed in ``signoff/pending`` (row ``modes_power``). Both
frame scans draw 107% of the peak-load window priced alike, so the peak-load run that the requirements define is
not the slice's largest load. Each window above it now has an IR solve: the command's over both frame scans, at most
2.65 mV, and ``check-window-ir`` over the clear and the BIST, at most 2.50 mV. ``make signoff`` therefore ended
with make's status 2 while the command gave SIGNOFF PASS. Every other design check passed inside it, each rejecting
its bad cases.

The row ``sram_instance_power`` of ``signoff/pending`` starts with 'tool:'. The command prices an SRAM from its pin
toggles and adds one figure to every macro, so it cannot load two busy SRAMs beside ten idle ones, and
``check-window-ir`` stands in for it.

The fault coverage run (``make fault-coverage``), on the build of the first pass, gave 83.82% in capture, 88.65% with the chain test, test coverage
94.73% and 5,689 patterns, with its capture check passing, in 20 min 28 s on four threads. Transition-delay faults
were not targeted.

5. Time and memory
==================

``make signoff`` took 5,809 s (97 minutes) from the empty build folder on eight threads: three minutes for synthesis
and the layout, 42 minutes for the command's whole run, which its DRC spans, 14 minutes for the two frame scan
solves and 38 minutes for the design checks, of which ``check-window-ir`` took about 20. The release run (23
minutes) and a CI run in another clone shared the machine with it for part of the time. Memory in use on the machine
peaked at 13.7 GB, with 5.4 GB in the largest process. The first pass at ``5e883a1`` took 85 minutes, with the fault
coverage run beside it, and peaked at 14.6 GB.
