..
   ===========================================================================
   15_release_2_0.rst
   Release 2.0: bank datapath gates, gated spares and the clock tree
   ===========================================================================

===================================================================
Run 15: release 2.0, bank datapath gates, gated spares, clock tree
===================================================================

Release 2.0 is the revision of the slice for new base layers. Result bit 41 is part of the RTL, the bank datapath
registers sit behind clock gates on their own load conditions (Serow-RUE specification, section 8.1), the spare
flip-flops sit behind clock gates whose enables are tied low (section 17.3), the spine has a denser cover of spare
groups (section 17.2), and the clock tree builder uses smaller buffers. The outline, the pin table, the limits and
the function of release 1.3 stay. Run 15 is the sign-off of commit ``16953de`` from a fresh clone. Runs 12 to 14
judged the bank gates at global route, measured the counts with toggling upper bits and built the gated spares.

1. Cause
========

In release 1.3 the twelve banks clocked their queue entries, read-modify-write stage and kept count in every cycle
in which the bank's event gate was open, 42% of the cycles of the peak load, while a queue entry changes in one of
48 and a stage register in one of 12. The 52 spare flip-flops hung on the free-running clock tree, which reached
them across the die. Each gated clock net got a root buffer of the size of the core clock's root, buf_16, so the
106 gates of release 1.1 and the 36 new ones drove a few leaf buffers each through 173 of the largest buffers of the
kit.

2. Fix
======

The bank gates of Table 7 of the specification (``u_queue_gate``, ``u_read_gate``, ``u_write_gate``, 36 in all)
load their registers only when the data changes, which ``make prove-bank-gating`` proves against the ungated bank.
The spare stage puts the 58 spare flip-flops behind 13 clock gates near the clock root, with the enable on the scan
enable and the test enable tied low, and adds a 100 um cover of the spine. The clock tree builder now takes buf_2, buf_4
and buf_8 with a buf_4 root buffer (``flow/settings.tcl``). The channel mouths keep their partial blockage at 1%
density (run 12).

Fifteen layouts were judged at global route on the way (Table 1). Power is the sign-off command's on the peak-load
window, setup the flow's own at the end of the layout. Two further gates were written and proved, one on the kept
count (``forward_count`` on ``same_word``) and one on the BIST controller's state (commits ``1a524bc`` to
``4c85540``). Every layout with them overflowed global routing by 8 to 60 tracks, always on the vertical edges beside
the north-west corner of bank 8, so they were left out after six tries. The same floorplan without any bank datapath
gate gave 2 and 11 tracks (N1 and N2), so the overflow follows the placement draw more than the gates, as run 12
found over placement seeds.

.. table:: Table 1. Layouts judged at global route

   =====  ===================================================  =========================================  ========  ======  ========
   Try    Netlist                                              Change                                     Overflow  Setup   Power
   =====  ===================================================  =========================================  ========  ======  ========
   L1     Bank gates and gated spares (``d60c802``)            As merged                                  1         +0.825  24.118
   C1     As L1                                                Tree buffers buf_4 and buf_8               2         +0.958  24.178
   C2     As L1                                                Tree buffers buf_2 to buf_8                4         +1.010  23.590
   C3     As L1                                                C2 with a buf_4 root buffer                2         +0.921  23.477
   C4     As L1                                                C2 with a buf_8 root buffer                2         +0.996  23.879
   G1     L1 with the kept-count and BIST gates                C3                                         59        +0.726  23.916
   G2     As G1                                                C2, gated root buffers made buf_4          60        +0.491  23.387
   G3     As G1                                                C3, mouths 36 um into the spine            15        n/a     n/a
   G4     As G1                                                G3 and the spine cleared past the corners  9         n/a     n/a
   G5     As G1                                                G2 and G4                                  20        +0.965  23.323
   G6     As G1                                                G5, lower reserve over the empty mouths    204       n/a     n/a
   G7     As G1                                                G2, bank logic kept in front of mouths     6,694     n/a     n/a
   G8     As G1                                                G2 and G3                                  8         +0.796  23.122
   N1     G8 without the bank datapath gates                   As G8                                      2         n/a     n/a
   N2     G2 without the bank datapath gates                   As G2                                      11        n/a     n/a
   =====  ===================================================  =========================================  ========  ======  ========

C3 is released. Its spare clock gates first had their enable tied low and the scan enable on the test enable. The
timer takes a gate whose enable pin is constant as closed, whatever its test enable does, so it left the spare
flip-flops unclocked in both modes, and the sign-off command's constrained check found the 58 scan inputs after
them timed in no mode:

::

   FAIL  constrained  17 of 19 items passed, 608 s
           fail endpoints/shift: 58 endpoints are unconstrained: g_bank[0].u_hist_bank.queue_bin[1][0]$_DFFE_PP_/SCD, ...

``test_mode`` on the test enable changed nothing, and the gates now take the scan enable on their enable and the tie
on their test enable. The overflow of the released layout stayed at 2 tracks.

3. Figures before and after
===========================

The figures of the sign-off command were recorded in ``runs/signoff.csv`` from the development build of the same
netlist and layout (commit ``16953de``), and the fresh clone then rebuilt that layout byte for byte. Its ``make
signoff`` ended with make's status 0 after 89 minutes and its release run after 19:

::

   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   check_modes_power: PASS peak 23.24 mW (cells 8.16, SRAMs 15.08); scan 20.21 mW ..., 87% of peak; scan_random
     20.33 mW ..., 87% of peak; clear 21.24 mW ..., 91% of peak; bist 20.12 mW ..., 87% of peak; random 13.47 mW
     ..., 58% of peak; saturate 17.86 mW ..., 77% of peak
   check_deep_counts: priced: peak 23.24 mW ...; deep 24.03 mW ..., 103% of peak; held 23.33 mW ..., 100% of peak
   release: SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults


Table 2 compares release 1.3 (run 11) with this run. Power is the sign-off command's on the peak-load window.

.. table:: Table 2. Release 1.3 against release 2.0

   ==================================================  ==================================  ==================================
   Figure                                              Release 1.3, run 11, ``b46e6c3``    Release 2.0, run 15, ``16953de``
   ==================================================  ==================================  ==================================
   Peak-load power (command)                           25.80 mW                            23.47 mW
   Peak load priced alike (make check-modes-power)     25.58 mW (release 1.2)              23.24 mW
   Setup slack, func, slow                             +0.514 ns                           +0.592 ns
   Hold slack, worst corner and mode                   +0.108 ns                           +0.111 ns
   Setup slack, shift                                  +22.806 ns                          +23.409 ns
   IR drop at the peak load, VDD / VSS                 3.28 / 3.42 mV                      3.54 / 4.05 mV
   IR drop at the clock-tree cells                     2.28 mV                             1.95 mV
   Frame scans, clear, BIST against the peak load      79%, 80%, 84%, 80% (release 1.2)    87%, 87%, 91%, 87%
   Global-route overflow, reduced capacity             3 tracks                            2 tracks
   Cells (command)                                     37,806                              37,757
   Cell area of the routed block                       0.841 mm2                           0.854 mm2
   Utilization at placement                            55.4%                               55.6%
   Spare cells, groups, clock gates                    772, 103, none                      875, 115, 13
   Scan chains                                         8 of 907 or 908                     8 of 909
   Stuck-at coverage in capture, without spares        82.88%, 83.55%                      82.08%, 83.02%
   Test coverage                                       94.71%                              94.50%
   Coverage, lines and branches                        99.5%, 99.1%                        99.5%, 98.9%
   Mutants caught, all and control                     90%, 85%                            90%, 85%
   DRC markers, LVS                                    0, clean                            0, clean
   ==================================================  ==================================  ==================================

The sign-off command prices the frame scans of the runs ``workload`` and ``random`` at 22.94 and 23.13 mW, 98% and
99% of its own peak-load figure, with 2.27 and 2.28 mV of drop, because it adds 0.80 mW to every SRAM in every
window. Priced alike, with each SRAM at its counted accesses, they draw 87% of the peak load (``make
check-modes-power``), within the 95% of the target.

The test coverage falls by 0.21 points, within the half point that the release allows. The 13 gates hold the spare
flip-flops unclocked in capture, so their ``D`` inputs and the gates' test enables are no longer tested there. How
much of the change comes from the 36 bank gates was not measured.


The peak load falls by 2.43 mW against the layout of ``d0024d2`` (the RTL of this release without the bank gates,
with the spares of release 1.2), which drew 25.899 mW in the same check (run 14). Table 3 gives the change by group
of cells, from the command's power of each instance. The SRAMs are 9.60 mW of fixed allowance besides.

.. table:: Table 3. Peak-load power by group, ``d0024d2`` against this run (mW)

   ==================================  ==========  ==========  ==========
   Group                               d0024d2     Run 15      Change
   ==================================  ==========  ==========  ==========
   Clock-tree buffers                  3.228       2.573       -0.655
   Bank queue entries (queue_bin)      1.138       0.250       -0.889
   Bank stage registers (read_bin,     1.006       0.546       -0.461
   wait_bin, write_bin)
   Kept count (forward_count)          0.472       0.228       -0.244
   Spare cells                         0.301       0.027       -0.274
   Bank clock gates                    0.109       0.215       +0.106
   Repair and port buffers             1.258       1.327       +0.068
   Bank read data register (rd_data)   0.725       0.717       -0.009
   Bank control and logic              0.989       0.952       -0.037
   Other units                         1.192       1.143       -0.049
   SRAMs, timer's figure               5.554       5.560       +0.006
   SRAM clock branch                   0.325       0.335       +0.010
   Total without the SRAM allowance    16.299      13.873      -2.426
   ==================================  ==========  ==========  ==========

4. Registers that still toggle
==============================

The peak load is met, so no register group is left over by the target. The groups that still draw most in the
window are these. The read data register of each bank (768 flops, 0.72 mW) loads the macro's word at every read,
which the bank's data gate already limits to the read cycles. The event port register (``u_ingress.port_data``,
32 flops, 0.27 mW) loads in every cycle of the peak load. The bank control registers on the event gate
(``queue_count``, ``queue_head``, the three valid bits and ``forward_mask``, 12 flops a bank, 0.53 mW with the bank's
logic) are under the rule's ten flops a group. The kept count still takes two of the five cycles of an event on
``u_write_gate``, and the BIST controller's 31 state registers run in every cycle (0.18 mW); their gates are the ones
left out above. The clock tree, 2.57 mW in its buffers and 0.34 mW on the SRAM branch, is the largest part of the
logic's share.

5. Not run, failed or open
==========================

- Global routing of the released layout ends with 2 tracks over the reduced capacity, none over the real tracks.
  The figure follows the placement draw: the gated netlist gave 1 to 124 tracks over eight placement seeds (run
  12), and the two gates left out took every layout of this run above 3 tracks. A floorplan that keeps the routes
  beside the macros' inner corners clear of every draw was not found.
- The gates on the kept count and on the BIST controller are left out, about 0.35 mW of the peak load.
- The sign-off command still cannot load the two busy SRAMs of the clear and the BIST (``tb/pending``,
  ``sram_instance_power``). It was tried again on the layout of ``d0024d2`` with an instance name under ``[power]
  macro_mw`` and stopped with the same message. ``make check-window-ir`` stands in.
- Counts that toggle their upper seven bits, at the peak load's event rate, draw 24.03 mW against the peak load's
  23.24 mW priced alike, 103% (``make check-deep-counts``). The project's own solve gives 3.87 mV on VDD and 4.08 mV
  on VSS at that load, within the limits. The sign-off command's own IR check runs the locked bench's window alone.
- The ECO method of ``eco/`` was run as the trial of the spare rule (``make spare-trial``) and as a dry run of its
  layout step on the build of commit ``41df32d``, with the spare cover of this release, not as an ECO with its own
  sign-off. On the layout of this release ``make spare-trial`` fails: the assignment step finds every net of
  ``u_scan_seq.state[1]`` at the fanout limit of 8 and cannot yet branch it through a spare buffer.
- ``make check-modes-power`` charges the SRAMs for their counted accesses and leaves out the energy of their data
  pins, which the command's timer counts (0.61 mW in the window of run 13).
- No timing simulation and no transition-delay fault coverage were run. No run saturates a count in the last bin
  of a period-0 histogram. The 21 redundant stuck-at faults of release 1.1 remain.
- ``make fault-coverage`` is not part of ``make signoff``. It ran on the development build of ``16953de``, whose
  final netlist is the fresh clone's, with the scripts of ``251a2aa``. Two of its steps had to learn the new
  netlist: the capture model stopped at the antenna diode that the flow puts on ``core_clk`` (a cell without
  outputs is now no data load), and the bad case's gate ahead of ``u_pairing.held_window[0]`` became a
  ``nand2b_1``, whose counterpart names its pins otherwise (the case now renames them).
- The hand-off views of release 2.0 were made by ``make handoff`` on the fresh clone's build after its release run
  (12 files, commit ``16953de`` clean) and read back by ``make check-handoff``: every arc agrees with the routed
  block within 5 ps, the abstract matches the DEF's 145 pins exactly, and the three spoiled copies are rejected.
