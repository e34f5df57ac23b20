..
   ===========================================================================
   21_ir_trace.rst
   Static drop of release 2.1 against release 3.0
   ===========================================================================

===============================================
Run 21: static drop of release 2.1 against 3.0
===============================================

From release 2.1 to release 3.0 the peak load rose from 26.28 to 33.10 mW, and the worst cell pin fell from 4.37 /
4.78 mV (VDD / VSS) to 3.06 / 3.28 mV, moving from the event port's input buffers on the west edge to clock buffers
in channel A of the west column. Run 21 traces that change from the sign-off command's power of each instance and
its voltage and current files of both builds, and estimates the drop that the cluster of release 2.1 would give at
the load of release 3.0.

1. What was run
===============

Release 2.1 was built again in a scratch clone checked out at ``f1d9988``, with four threads: ``make python-env``,
``make layout`` in about two minutes, and ``signoff run signoff/serow_rue.toml --only power,ir --out build/so_ir -j
4`` in 8 minutes 21 seconds. The final netlist and DEF have the hashes of run 18 (``3efaddd8...`` and
``34b021d8...``), and the command's report and the solver's logs gave the figures of run 18:

::

   PASS  power        4 of 4 items passed, 410 s
   PASS  ir           2 of 2 items passed, 501 s
   figures: power_mw=26.275
   Worstcase IR drop: 4.37e-03 V      (VDD)
   Worstcase IR drop: 4.78e-03 V      (VSS)

Release 3.0 was read from the files of its release build (run 19): the command's ``power/instances.tsv``, the
voltage and current files of both rails, and ``final.def``. The placement draws of section 4 and the layout of draw
8 were built in this branch's build folder at ``8a7794d``, whose RTL, constraints and flow are those of ``0ae188e``.
The figures of sections 2 to 6 and the power files of section 7 come from short scripts that read the DEF and the
command's files, kept in the build folder and not in the project.

2. Where the drop sits
======================

The grid of both layouts is the same: the supply nets hold the same 10,351 wires and 56,793 vias, the via stacks
from the Metal1 rails to TopMetal1 two cuts wide (42 ohm at the solve's 20 ohm a cut of Via1 to Via4 and 4 ohm of
TopVia1). The drop at a cell pin splits into the TopMetal1 node above the stack that feeds its rail, the stack's
current times 42 ohm, and the rail from the pin to the stack at 0.135 ohm a square over 0.44 um. The stack and rail
currents are those of the command's current files. Table 1 gives the split at the worst pins. The two paths from the
VSS pin of clkbuf_7_0__f__03149_, to the stacks at x = 675 and 735 um, close to the same node drop within 0.01 mV.

.. table:: Table 1. Drop at the worst pins, split at the via stack (mV)

   ====================================  =======  ====  =====  =====  ================  =====  ============
   Place                                 Layout   Rail  Drop   Strap  Stack             Rail   Power within
                                                                                               20 um
   ====================================  =======  ====  =====  =====  ================  =====  ============
   Event port, input10025 (32, 605)      2.1      VSS   4.78   1.35   2.70 (64.3 uA)    0.73   158 uW
   Event port, input10034 (31, 609)      2.1      VDD   4.37   1.17   3.08 (73.5 uA)    0.11
   Event port, input10175 (31, 605)      3.0      VSS   3.19   1.67   1.15 (27.4 uA)    0.37   49 uW
   Event port, input10183 (31, 601)      3.0      VDD   2.35   1.46   0.82 (19.6 uA)    0.07
   Channel A, clkbuf_7_0__f__03149_      3.0      VSS   3.28   1.59   1.60 (38.2 uA)    0.09   168 uW
   (703, 325)
   Channel A, clkbuf_7_0__f__03149_      3.0      VDD   3.06   1.41   1.65 (39.3 uA)    0.00
   (703, 322)
   Event port, input10285 (32, 665)      draw 8   VSS   3.50   1.68   1.12 (26.6 uA)    0.70   225 uW
   Event port, input10270 (31, 631)      draw 8   VDD   2.79   1.47   1.15 (27.4 uA)    0.17   184 uW
   ====================================  =======  ====  =====  =====  ================  =====  ============

The strap part follows the load: 1.35 to 1.67 mV at the event port on VSS, 24% for 26% more load, and the mean cell
pin went from 1.14 / 1.30 to 1.42 / 1.63 mV. The stack and rail parts follow the cells of the few rows that feed one
stack, and they decide the worst pin. At the event port they fell from 3.43 to 1.52 mV on VSS.

3. The event port
=================

In the command's activity of the peak-load run, bits 15:0 of ``ev_data`` make one transition a cycle, bits 29:16
0.67 to 1, and bits 31:30 none, so the power of an input cell is mostly that of the wire it drives to its register.
Table 2 compares the west-edge input cells.

.. table:: Table 2. West-edge input cells of the event port

   ==============================================  ===============  ===============  ===============
   Figure                                          Release 2.1      Release 3.0      Draw 8 of 3.0
   ==============================================  ===============  ===============  ===============
   Input cells west of x = 200 um                  31               33               33
   Their power (command)                           504 uW           211 uW           499 uW
   sg13g2_buf_4 among them                         12               0                0
   Registers of port_data[15:0], x                 1,480 to 1,745   315 to 358       about 1,000
   Registers of port_data[29:16], median x         989              609              974
   Wire the input cells drive, placed              35.6 mm          18.3 mm          31.4 mm
   Pins of ev_data[29:16], span                    11 um            44 um            44 um
   Largest current up one stack, VDD / VSS         73.5 / 64.3 uA   19.6 / 27.4 uA   27.4 / 29.2 uA
   ==============================================  ===============  ===============  ===============

The frame field, ``port_data[15:0]``, stood beside ``frame_number`` in the spine in release 2.1, and its twelve
largest input cells were sg13g2_buf_4 of 23 to 31 uW driving 1.5 mm each. In release 3.0 it stands about 330 um from
the edge. The wire figures are the half perimeters of the input cells' nets in the placed DEF (``3_place.def``),
before the clock tree and hold repair. In release 2.1 the pin placer also set the fourteen pins of
``ev_data[29:16]`` 0.84 um apart between y = 602.7 and 613.6 um, so their cells shared five rows and two rails, and
64.3 uA of them went up the VSS stack at x = 75 um.

4. Placement draws
==================

The flow of release 3.0 was placed from one floorplan at its own draw and at ``PLACE_SEED`` 2 to 8, each draw in a
folder of its own with ``make -o build/serow_rue/synth.v BUILD_DIR=build/draws/SEED build/draws/SEED/3_place.odb``,
one at a time with four threads. ``make grt-seeds`` was not used, since it runs two draws at a time with four
threads each. Every draw placed in 12 to 14 seconds. Table 3 gives the event port of each, read from its
``3_place.def``.

.. table:: Table 3. Event port over eight placement draws of release 3.0

   ==================  ==================  ==================  ==============  ==============
   Draw                port_data[15:0],    port_data[29:16],   Wire of the     Wire within
                       median x (um)       median x (um)       input cells     20 um
   ==================  ==================  ==================  ==============  ==============
   Release 2.1         1,541               989                 35.6 mm         15.8 mm
   Own (release 3.0)   329                 609                 18.3 mm         7.5 mm
   2                   534                 777                 23.6 mm         10.7 mm
   3                   308                 984                 25.7 mm         12.2 mm
   4                   365                 574                 19.3 mm         7.4 mm
   5                   335                 818                 19.9 mm         9.2 mm
   6                   1,002               1,011               30.6 mm         12.9 mm
   7                   1,062               982                 32.8 mm         13.9 mm
   8                   998                 974                 31.4 mm         14.8 mm
   ==================  ==================  ==================  ==============  ==============

The flow's own draw gives the placement of release 3.0 exactly. Three draws of eight put the frame field near 1,000
um, close to release 2.1. Draw 8 was then built to GDS with ``PLACE_SEED=8 make layout`` in about two minutes and
solved by the command's power and IR checks (``--out build/so_ir_draw8``) in about 8.5 minutes:

::

   PASS  power        4 of 4 items passed, 394 s
   PASS  ir           2 of 2 items passed, 497 s
   figures: power_mw=33.092
   ir_maps: VDD hot spot 1: 2.79 mV at (31.2, 631.1) input10270
   ir_maps: VSS hot spot 1: 3.50 mV at (31.5, 665.0) input10285

Its input cells draw as much as in release 2.1, but the pins, which the floorplan of the release 3.0 netlist fixes
before any draw, stay spread, and no stack by the port carries more than 29.2 uA. The worst pin is 0.22 mV above
that of release 3.0 on VSS and 0.27 mV below it on VDD.

5. Clock buffers of channel A
=============================

The worst pins of release 3.0 lie in the two rows below the halo of bank 3, whose pins face channel A. The clock-tree
builder placed five successive stages of one branch of the core clock there within 33 um: clkbuf_3_0__f__03149_
drives clkbuf_leaf_6__03149_, which drives clkbuf_leaf_22__03149_, which drives clkbuf_6_0_0__03149_ and through it
clkbuf_7_0__f__03149_. Four are sg13g2_buf_8 of 31 to 54 uW, and the buf_8 clkbuf_leaf_4__03149_ stands about 80 um
west of them. The row draws 267 uW between x = 100 and 890 um, 222 uW in its clock cells, against 34 uW in release
2.1. In draw 8 the same row draws 54 uW, and its worst clock-tree cell is clkbuf_leaf_92__03149_ in the spine at 2.80
mV on VSS.

The flow's own draw was taken on through the spares stage, and a copy of the clock-tree stage, cut after the SRAM
branch and before the sizing of slow sinks (run 19, section 1), ran on it and wrote its DEF. The builder had already
placed the five stages and clkbuf_leaf_4__03149_ where they stand, with the same cells but one: the sizing made
clkbuf_7_0__f__03149_ a buf_8 from a buf_4, one of the 52 buffers that it resized. The cluster is the builder's.

6. Tie cells
============

In release 2.1 the buffers and inverters behind tie cells, 1,528 with those of the spares, drew 0.15 uW in all,
since their nets do not switch. None stood within 20 um of either hot spot. Both flows handle the constant nets only
after global placement, release 2.1 by repair and release 3.0 by ``flow/ties.tcl``, so the tie cells did not move
the event port's registers either.

7. The cluster of release 2.1 at the load of release 3.0
========================================================

Table 4 gives the drop that the west-edge cluster of release 2.1, with its packed pins, would reach at the load of
release 3.0. The clock ratio 7.5 / 6.666 = 1.125 scales the cells, whose power is switching for the most part. The
solves ran ``scripts/window_ir.tcl`` with four threads on power files written from the command's ``instances.tsv``,
the peak window priced as the command prices it. Solved at each release's own power first, the script gave the
command's figures of both.

.. table:: Table 4. Drop of the packed event port at the load of release 3.0 (mV)

   ==================================================  ========  =============  ============  ============
   Method                                              Load      VDD / VSS      VSS at 1.25   Worst place
                                                                                times
   ==================================================  ========  =============  ============  ============
   Release 2.1 layout and power, script                26.28 mW  4.37 / 4.78    5.97          Event port
   Release 3.0 layout and power, script                33.10 mW  3.06 / 3.28    4.10          Channel A
   Parts of Table 1 scaled, strap by the load, stack   33.10 mW  5.06 / 5.56    6.95          Event port
   and rail by the clock
   Release 2.1 layout, cells and the timer's SRAM      32.80 mW  5.05 / 5.54    6.93          Event port
   figure at 1.125 times, 1.17 mW added a macro
   Release 3.0 layout, its 33 west input cells at      33.45 mW  5.27 / 5.67    7.09          Event port
   zero, the 31 of release 2.1 at 1.125 times on the
   nearest instance in the same row
   Draw 8 of release 3.0, command                      33.09 mW  2.79 / 3.50    4.37          Event port
   Limit                                                         19.2           24.0
   ==================================================  ========  =============  ============  ============

The three estimates agree within 0.13 mV on VSS and 0.22 mV on VDD, at 5.5 to 5.7 mV on VSS, 30% of the rail limit
at 1.25 times. The TopMetal1 strap of each rail at the west core edge is therefore not needed. By the resistance of
the two paths, a stack under the port's cells would share their current with the stack at x = 75 um and take about
2 mV off the drop of release 2.1.

8. Not run, failed or open
==========================

- Draw 8 was checked for power and IR alone. Its timing was not checked, and its global route ends 14 tracks
  over the reduced capacity, as in run 19 (Table 2, draw 8), against the target of 3.
- The split of Table 1 takes the path from the pin to its stack as carrying current one way, and the command's
  resistances. It closes within 0.01 mV on the one pin checked both ways. Releases 1.0 and 1.1 were not split.
- The planted solve adds the cells of release 2.1 to the instances of release 3.0 without taking out the cells that
  they would displace, and sets each on a neighbour's pins. Every solve used the SRAM list of release 3.0's peak
  window, which the script parses but does not price for the peak.
- The frame scans of release 2.1 were not solved again. Table 23 of the specification takes them from run 18.
- The placement draws stop at ``3_place``. Only draw 8 went on to the clock tree, routing and the command, and the
  flow's own draw to the spares stage and the cut clock-tree stage of section 5.
- The analysis scripts and the cut copy of the clock-tree stage were not committed, so no make target runs them and
  no bad case checks them.
