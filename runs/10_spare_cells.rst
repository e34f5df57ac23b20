..
   ===========================================================================
   10_spare_cells.rst
   Spare cells in the base layers and release 1.2
   ===========================================================================

=====================================================
Run 10: spare cells in the base layers, release 1.2
=====================================================

Run 10 is the sign-off of release 1.2 at commit ``7af3d6e``. Release 1.1 (run 09, commit ``7dd843b``) had no spare
cells, so a change found after tapeout would have needed every mask again. This release adds spare cells to the
base layers with the function of release 1.1 unchanged. The testbench grew by the other direction of the
``ev_ready`` rule and its run ``full_queue``, and passes on the unchanged RTL.

The repository was cloned into an empty folder beside the locked limits, with an empty build folder and an empty
HOME, on a machine whose Python had none of the packages that the scripts import. ``make tools-present`` failed
first, by name, and ``make python-env`` then installed the pinned packages. ``make signoff`` rebuilt every result
from committed files. The first such run, at commit ``7af3d6e``, passed every check but ``record``, since the spares
move the peak-load power, the cell area and the wire length by more than 2% from the figures of release 1.1. They
were recorded from that build (commit ``67a4959``), and the run was made again from a fresh clone of that commit.
``make signoff`` then ended with make's status 0. The sign-off command gave SIGNOFF PASS with 30 checks, every
design check of ``make checks`` passed, and the
release run (``signoff run signoff/serow_rue.toml --release``) on the same build gave SIGNOFF PASS with 30 checks. ``make signoff`` took 103 minutes and the release run 23,
on a machine shared with the ECO's own runs.

1. Spare plan
=============

The Serow-RUE specification, section 17, gives the plan. Two kinds of group alternate, one with an inverter, two
NAND2, a NOR2, an XOR2, a MUX2 and a scan flip-flop, the other with an inverter, a NAND2, two NOR2, an AND2, an OR2,
a buffer and a delay cell. Inputs are tied low by tie cells of the group, the flip-flop's reset high, and gate
outputs are unloaded. The flip-flops are on the free-running core clock tree and in the scan chains. Group centres
come from a greedy cover of the rows with a radius of 125 um, outside the channel mouths and a clearance around
them.

2. Attempts
===========

Twelve layouts were judged at global route before the last one was routed and released. Table 1 gives them in
order. The first ten placed the groups as fixed cells after the floorplan, so that the placer put every other cell
around them. The clearance is given along the channel on its spine and channel sides, and across it.

.. table:: Table 1. Layouts judged at global route

   =====  =====================================================================  ======  ========  =========
   Try    Groups placed                                                          Groups  Overflow  Outcome
   =====  =====================================================================  ======  ========  =========
   s1     Before placement, radius 120 um, anywhere in the rows                  103     639       Dropped
   s2     As s1, mouths and 100 um along them kept free, the points there        308     48        Dropped
          covered from the nearest free centre (a fault: one group for each
          such point)
   s3     As s1, mouths kept free and uncovered, 60 um along                     87      8         Dropped
   s4     60 um along and across, the points in the clearance covered within     142     422       Dropped
          160 um by 51 more groups
   s5     As s4 without the 51 groups                                            91      94        Dropped
   s6     120 um along, 60 um across                                             85      7         Dropped
   s7     As s6, with the mouths' density limit lowered from 40% to 35%          85      448       Dropped
   s8     60 um along and across, only the mouths themselves left uncovered      90      17        Dropped
   s9     120 um on the spine side, 60 um on the channel side and across         106     381       Dropped
   s10    120 um along on both sides, 60 um across                               141     296       Dropped
   s11    After placement, radius 120 um, clearance of s10                       141     2         Routed
   s12    After placement, radius 125 um, clearance of s10                       103     3         Released
   =====  =====================================================================  ======  ========  =========

In s1 the overflow sat at the inner end of the east column's middle channel, just beyond its mouth, where every
route between the spine and the egress passes. Two groups stood there. Keeping the groups out of the mouths and a
stretch beyond them lowered the overflow, but it moved between the same two mouths from one try to the next (the
east column's middle channel and the corner of the west column's middle channel), with the same nets (peak picker,
pairing and egress) each time, and it did not follow the number of groups. The cause was not the groups' own wires.
Fixed cells anywhere in the spine, the densest region, changed the placement of every other cell, and logic of the
spine spilled into the channel mouths. A tighter mouth (s7) pushed more of it there.

From s11 on, the groups are added by the flow stage ``3_spares`` after placement and its repairs, and the detailed
placer legalizes them beside the cells already placed. The placement of release 1.1 stays as it was apart from the
legalized neighbours, and global routing ends with 2 or 3 tracks over the reduced capacity, against 3 in run 09.
s11 took 1,057 spares, 2.2% of the standard cells, and s12, with a radius of 125 um, 772 spares, 1.6%. The spare
flip-flops then enter the chains between two registers of the core clock tree, with quotas that keep the chains
within one register of each other.

A first whole run of s12 stopped in the command's gate-level simulation, whose netlist reader refused a tie net with
the name of its tie cell (``spare_000_tiehigh_2``). The tie nets were renamed (commit ``870e28c``), and the
simulation, equivalence and structure checks passed on that layout before this run.

3. Figures before and after
===========================

Table 2 compares run 09 with this run. Slack is the sign-off command's, at the slow corner with 5% OCV for setup
and the worst of both corners and modes for hold. The window powers priced alike are those of ``make
check-modes-power``.

.. table:: Table 2. Run 09 against run 10

   ==================================================  ==========================  ==========================
   Figure                                              Run 09, ``7dd843b``         Run 10, ``67a4959``
   ==================================================  ==========================  ==========================
   Cells after synthesis (command)                     37,756                      37,756
   Spare cells, tie cells                              none                        772 in 103 groups, 258
   Cell area of the routed block                       0.822 mm2                   0.841 mm2
   Utilization at placement (check-floorplan)          55.1%                       55.4%
   Global-route overflow, reduced capacity             3 tracks                    3 tracks
   Setup slack, func, slow                             +0.753 ns                   +0.720 ns
   Hold slack, worst corner and mode                   +0.113 ns                   +0.107 ns
   Setup slack, shift                                  +22.961 ns                  +22.985 ns
   Peak-load power (command)                           24.81 mW                    25.79 mW
   Peak load, priced alike                             24.60 mW                    25.58 mW
   Of it in the spare cells                            none                        0.30 mW
   Clock tree in the peak load, priced alike           3.10 mW                     3.77 mW
   Frame scans (command)                               22.18 and 22.38 mW          23.06 and 23.27 mW
   Frame scans, priced alike, of the peak load         79% and 80%                 79% and 80%
   Clear, BIST, random, saturate, of the peak load     84%, 80%, 56%, 74%          84%, 80%, 57%, 74%
   Static drop at the peak load, VDD / VSS             3.16 / 3.25 mV              3.28 / 3.42 mV
   Static drop over the frame scans, worst rail        2.24 and 2.25 mV            1.99 and 2.00 mV
   Clear and BIST, worst drop                          2.14 mV (VSS, clear)        2.14 mV (VSS, clear)
   Worst clock-tree cell, peak load                    2.47 mV (VSS) of 2,057      2.28 mV (VSS) of 2,174
   Latency                                             19 cycles                   19 cycles
   Throughput, all banks and one bank                  1,000 and 520               1,000 and 520
   Coverage, lines and branches                        99.5% and 99.1%             99.5% and 99.1%
   Mutants, default draw, all and control              26 of 30, 17 of 20          26 of 30, 17 of 20
   Scan chains                                         8 of 901 or 902             8 of 907 or 908
   Bits shifted through the chains                     2,055                       2,051
   Farthest standard cell from a spare group           none                        150.7 um
   Stuck-at fault coverage, capture                    83.90%                      82.73%, 83.55% without the
                                                                                   spares' faults
   Test coverage                                       94.77%                      94.70%
   make signoff, make's status                         0                           0
   Sign-off verdict, make signoff                      SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
   Release run                                         SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
   ==================================================  ==========================  ==========================

The spares cost 0.98 mW of the peak load, 4%. The 52 flip-flops draw 0.30 mW at their clock pins, and the clock tree
that reaches them, scattered over the die, has 117 more cells and 0.67 mW more. The drop at the peak load rises by
0.17 mV on VSS and stays under a quarter of the specification's limit at every clock-tree cell. The setup slack falls
by 33 ps, from the neighbours that legalization moved. The fault coverage figures come from ``make fault-coverage`` on
a build of commit ``870e28c``, whose layout is that of this run (the same final netlist), and fall in capture because
the spare gates' inputs are tied (verification report, section 6.3).

4. Report lines
===============

The verdict of the whole run, its record check, and the two frame scan windows:

::

   PASS  drc          3 of 3 items passed, 3180 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=23.061                      (frame scan of workload)
   figures: power_mw=23.267                      (frame scan of random)

The spare stage and the design checks:

::

   spares: 103 groups, 772 spare cells (inv_1 103, nand2_1 155, nor2_1 154, xor2_1 52, mux2_1 52, sdfrbpq_1 52,
     and2_1 51, or2_1 51, buf_2 51, dlygate4sd3_1 51), 258 tie cells
   spare_chains: 52 spare flip-flops entered the chains, at most 807.7 um from the register before them
   5_1_grt: overflow 3 tracks over the adjusted capacity, 0 beyond the real tracks
   check_scan: PASS 8 chains of 907 to 908 flops, 2051 bits compared
   check_clock_ir: PASS VDD 2.01 mV (0.17%) at sg13g2_buf_16 macro_clock_west12352 ...; VSS 2.28 mV (0.19%) at
     sg13g2_buf_8 clkbuf_leaf_9__03102_ ...; 2174 clock-tree cells, limit 14.4 mV (1.2%)
   check_modes_power: peak in mW: clock tree 3.77, registers 4.95, logic 1.79, SRAMs 15.08, one SRAM at most 1.26,
     spare cells 0.301
   check_modes_power: PASS peak 25.58 mW (cells 10.50, SRAMs 15.08); scan 20.33 mW ..., 79% of peak; scan_random
     20.46 mW ..., 80% of peak; clear 21.59 mW ..., 84% of peak; bist 20.50 mW ..., 80% of peak; random 14.70 mW
     ..., 57% of peak; saturate 19.05 mW ..., 74% of peak
   check_window_ir: PASS VDD 3.28 mV (0.27%) in peak pass 1, clock-tree cell 2.01 mV (0.17%) in peak pass 1;
     VSS 3.41 mV (0.28%) in peak pass 1, clock-tree cell 2.26 mV (0.19%) in peak pass 1; limits 19.2 mV (1.6%) ...
   check_floorplan: PASS, utilization 55.4 %, 12 macros, 2400 SRAM supply pin shapes strapped, 145 ports, 8 chains
     of 908, 908, 908, 908, 907, 907, 907, 908
   check_spares: 103 groups, 772 spare cells (and2_1 51, buf_2 51, dlygate4sd3_1 51, inv_1 103, mux2_1 52, nand2_1
     155, nor2_1 154, or2_1 51, sdfrbpq_1 52, xor2_1 52), 258 tie cells; 1.59% of 48666 standard cells
   check_spares: farthest standard cell 150.7 um from a group (g_lane\[1\].u_filter_lane._10324_), 99% within
     133.2 um, limit 155 um
   check_spares: spares_group_removed rejected: unused_000_inv_1_0 is 174.3 um from the nearest spare group, over 155 um
   prove_scan_addr: PASS, successful proof by k-induction.
   check_peak_ties: PASS 3 lists of 512 bins match the rule, bin 0 tied at rank 3 of a full list and rank 1 of an
     open one

The fault coverage run on the final netlist of ``870e28c``, the same netlist:

::

   fault_coverage: 82.73% capture, 87.55% with the chain test, test coverage 94.70%, 5613 patterns
   fault_coverage without spare_*: 83.55% capture, 88.39% with the chain test, test coverage 94.70%, 3714 faults of
     1030 cells left out
   capture_check: atpg_held_window_swapped rejected: 4 of 56072 bits differ from the model (56072 expected)

5. What failed or was not checked
=================================

- The first whole run of ``7af3d6e`` failed ``record``, as above, and the gate-level simulation of an earlier build
  failed on the tie net names (section 2).
- The farthest standard cell lies 150.7 um from a group centre, beyond the plan's 125 um, beside a channel mouth,
  where the plan keeps groups out. 99% of the cells lie within 133.2 um.
- The spare flip-flops enter the chains at places up to 808 um from them, so a few scan wires are long. Shift timing
  has 23 ns of slack.
- ``make gate-margins`` and ``make gating-table`` were not run on this layout. Its clock gates are those of release
  1.1.
- The kit's extra DRC rules ran in ``make signoff`` and passed; the release run skipped them, as the command does
  above 10,000 cells.
