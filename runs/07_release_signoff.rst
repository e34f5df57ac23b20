..
   ===========================================================================
   07_release_signoff.rst
   Release sign-off from a fresh clone
   ===========================================================================

===========================================
Run 07: release sign-off from a fresh clone
===========================================

Run 07 is the sign-off of release 1.0, commit ``64a3598``. The repository was cloned into an empty folder with an
empty build folder, and ``make signoff`` rebuilt everything from committed files: synthesis, the layout to GDS, the
sign-off command's whole run, its power and IR checks again over the workload run's frame scan, and the design checks
of ``make checks``. The command gave SIGNOFF PASS with 29 checks passed. The release run
(``signoff run signoff/serow_rue.toml --release``) followed on the same build, from a checkout of the same commit
beside the locked limits, and gave SIGNOFF PASS with 30 checks, the lock check included. This record gives what
changed since run 05 and the figures before and after.

1. Changes since run 05
=======================

Four changes reach the layout or the sign-off.

- The specification's cell limit became ``cells = 42667`` (a ceiling of 64,000 at the command's ratio of 1.5), and a
  goal bounds the die area between 3,660,000 and 3,735,000 um2 for the outline fixed at RTL freeze.
- The RTL changed after freeze for one reason, the bench run ``ready_race``, which was landed failing at ``deb83c2``.
  A load or BIST hold that rose at the edge taking a frame start, or one edge before it, lowered ``ev_ready`` for
  one or two cycles inside the frame, against interface section 3.4. Ingress now sees a frame start at its pins
  and keeps the port open while a frame is open or opening (commits ``87410b7`` and ``498b118``). The diff is the
  whole RTL change:

  ::

     +  assign opening    = ev_valid & ev_ready & (ev_data[EV_KIND_LSB +: 2] == KIND_FRAME_START);
     +  assign port_held  = port_block & ~opening & (state_next != IN_FRAME);
     ...
     -      ev_ready <= ~port_block & ~stall & ~closing & (state_next != AWAIT_RESULTS);
     +      ev_ready <= ~port_held & ~stall & ~closing & (state_next != AWAIT_RESULTS);

- The grid and floorplan of run 06: Metal5 straps every 30.24 um over the macros and every 60.48 um over the rows,
  rail via stacks two cuts wide, and partial blockages at the channel mouths.
- ``make signoff`` also runs the command's power and IR checks over the first frame scan of the run ``workload``,
  which the bench now prints, because the modes power check found the frame scan above the peak-load window.

The bench gained the runs and checks of the verification report, section 1: ``ready_race``, apply and BIST times
drawn against frame starts in ``random``, the exact arrival of each result word, and the length of the BIST.

2. Figures before and after
===========================

Table 1 compares run 05 with this run. Slack is the sign-off command's, at the slow corner with 5% OCV for setup
and the worst of both corners and modes for hold.

.. table:: Table 1. Run 05 against run 07

   ======================================  ======================  ======================
   Figure                                  Run 05, ``2dcf1c2``     Run 07, ``64a3598``
   ======================================  ======================  ======================
   Cells after synthesis (command)         38,082                  38,174
   Cell area of the routed block           829,319 um2             830,351 um2
   Utilization, placed                     55.1%                   55.2%
   Setup slack, func                       +0.518 ns               +0.634 ns
   Hold slack                              +0.105 ns               +0.108 ns
   Global-route overflow                   846 tracks              17 tracks
   Router and kit DRC markers              0                       0
   Peak-load power                         26.46 mW                26.30 mW
   Static drop at the peak load, VDD       1.51 mV (0.13%)         4.18 mV (0.35%)
   Static drop at the peak load, VSS       2.03 mV (0.17%)         4.69 mV (0.39%)
   Static drop, frame scan window          not run                 VDD 2.57 mV, VSS 2.64 mV at 30.54 mW
   Worst clock-tree cell                   1.53 mV                 2.40 mV (0.20%)
   Lines and branches covered              99.5%, 99.1%            99.5%, 99.1%
   Mutants, default draw                   27 of 30, 16 of 20      27 of 30, 15 of 20
   ======================================  ======================  ======================

The cell count moved by 92 with the two new gates of ingress, since synthesis maps the rest of the block a little
differently. Setup moves with placement. Run 06 gave +0.378 ns on the netlist before the ingress change, with its
worst path from the configuration copy into a filter lane, and in this run the worst path runs from the BIST
controller into A_BIST_REN of bank 2 (specification, section 12.3). The drop
rose with the sparser grid of run 06 and stays at a fifth of its limit. The overflow of 17 tracks, against 7 in run
06 on the netlist before the ingress change, lies at the same inner corners of the macros and in channel B.

3. Report lines
===============

The verdict of the whole run and of the frame scan window:

::

   PASS  bench        16 of 16 items passed, 40 s
   PASS  gatesim      24 of 24 items passed, 483 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 152 s        (frame scan window, power_mw=30.544)
   PASS  ir           2 of 2 items passed, 280 s

The lock check had nothing to compare in the fresh clone, which has no copy of the locked limits beside it. The
release run compared them:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 883 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars of the command judge its own checks. The row ``modes_power`` of ``signoff/pending`` belongs to a
check of the project's own, so it does not stop them, and the block is still not signed off for release while the
row stands.

4. What failed or was not checked
=================================

``make check-modes-power`` fails, as listed in ``signoff/pending`` (row ``modes_power``): priced as the command
prices the peak load, the workload run's frame scan draws 107% and the frame scan over noise 108% of the peak-load
window. The command's IR over the workload run's frame scan passes at 0.22%, below the drop at the peak load. So
``make signoff`` ended with a failure (make's status 2) while the command gave SIGNOFF PASS. Make stops at the first failing prerequisite of ``make checks``, so the two checks
after it, ``check-floorplan`` and ``prove-scan-addr``, did not run inside ``make signoff``. They were run on the same
build right after with ``make check-floorplan prove-scan-addr`` and passed, each rejecting its bad cases.

The other design checks passed inside ``make signoff``: the scan shift through all eight chains (2,049 bits), the
four-state check of the RTL and the final netlist, the drop at every clock-tree cell (2.40 mV on VDD at
``clkbuf_5_12_0__03102_``), the IR maps and the peak-load figures.

5. Time and memory
==================

``make signoff`` took 3,169 s (53 minutes) from the empty build folder, of which synthesis and the layout took about
three minutes and the command's DRC 36 minutes. Memory in use on the machine peaked at 13.6 GB, with 5.6 GB in the
largest process. Eight threads were used throughout. The release run on the finished build took 15 minutes, with
13 minutes of DRC. The DRC of the first run shared the machine with a CI run in another clone for part of its time.
