..
   ===========================================================================
   integration.rst
   Integration notes for the receiver die
   ===========================================================================

==============================
Serow-RUE integration notes
==============================

1. Block
========

Serow-RUE (level ``serow_rue``) is one histogram and range-unwrapping slice of the SPAD lidar receiver, and the
die holds sixteen of them, one per four macropixels of the 64-macropixel column. It is a flat hard block in IHP
SG13G2 with twelve SRAMs inside. Ports, fields and registers are given in the Serow-RUE interface, and the
floorplan in the Serow-RUE specification, section 13. These notes give what the die must provide around each slice.

The outline is 2,687.52 x 1,375.92 um, long axis west to east, and is fixed at RTL freeze. The core with its rows
and macros lies 30.24 um inside each edge, at (30.24, 30.24) to (2,657.28, 1,345.68) um, and the margin around it
is left for the die's core ring (section 7).

Figures in these notes come from run 09 (Serow-RUE runs, record 09), the sign-off run of release 1.1 at commit
``7dd843b``. Release 1.1 adds 30 clock gates on the frame-scan datapath and on idle port registers (Serow-RUE
specification, section 8.1), and its layout was built again from a fresh clone with an empty build folder. Its
``make signoff`` gave SIGNOFF PASS with 30 checks and ended with make's status 0. It also ran the sign-off command's
power and IR checks over the first frame scans of the runs ``workload`` and ``random`` (section 7), and every design
check that follows passed, the modes power check included (section 7.1). The hand-off views were then made from that
layout and read back (section 10). Where the change matters to the die, the figure of release 1.0 (run 08, commit
``21e71b3``) is given beside that of release 1.1.

Release 2.0 (run 15, commit ``16953de``) keeps the outline, the pins, the taps and the supply grid of release 1.1.
Its peak load is 23.47 mW, 19.56 mA a rail, with a drop of 3.54 mV on VDD and 4.05 mV on VSS at its worst cell
pins. Its clock tree was built again with smaller buffers, so the insertion delay differs from the tables below:
the mean arrival of ``core_clk`` at the port registers is 2.566 ns at the slow corner and 1.014 ns at the fast one,
and of ``ring_clk`` 1.742 and 0.690 ns, from the sign-off command's clocks check. The views of ``make handoff`` carry
the figures of the layout they are made from, and the die takes its own from them.

Release 2.1 (run 18, commit ``f1d9988``) keeps the netlist and layout of release 2.0, with the same GDS, netlist
and parasitics. Its testbench's peak-load run toggles every bit of every count, so the peak load that the die must
supply rises to 26.28 mW. Section 7.3 gives the load and drop of release 2.1 for the die's budget.

Release 3.0 (run 19, commit ``0ae188e``) runs ``core_clk`` at 150 MHz on the outline, pins, taps and supply grid of
release 2.1, with a new netlist and layout. Its clock trees (Table 3), the port budgets and the block's figures at
6.666 ns (section 4) and its load and drop for the die (section 7.4) are given for release 3.0. The other figures of
these notes are those of the release named beside them.

2. Ports and edges
==================

Every data port is registered inside the block. Table 1 gives where each group of ports lies. The place, layer and
size of every pin are listed in Appendix A, which ``make pin-table`` generates from the final DEF and the abstract.

.. table:: Table 1. Port placement

   ==============================================  ======  =========  ============================================
   Ports                                           Edge    Layer      Position and neighbour
   ==============================================  ======  =========  ============================================
   ev_valid, ev_data[31:0], ev_ready               West    Metal3     y 602.70 to 740.46, channel B, facing the
                                                                      TDC arbiter
   res_valid, res_data[63:0], res_ready            East    Metal3     y 602.70 to 770.70, channel B, facing the
                                                                      packer
   ring_in_*, ring_out_*, ring_clk, ring_rst_n     North   Metal2     x 1,372.32 to 1,498.08, towards the ring
                                                                      neighbours
   test_clk, test_mode, scan_en, scan_in[7:0],     North   Metal2     x 887.52 to 1,800.48, over the spine
   scan_out[7:0]
   core_rst_n, core_clk                            South   Metal2     x 1,362.72 and 1,363.68, centre
   VDD, VSS taps                                   North,  TopMetal2  Section 7
                                                   south
   ==============================================  ======  =========  ============================================

The bits of a bus are not in order along the edge, since the pin placer sets each bit next to its register.
Signal pins are 0.20 um wide and reach 0.72 um into the block from its edge.

3. Clocks
=========

The die must provide three clocks, each running freely, during reset too.

.. table:: Table 2. Clocks to provide

   ==========  ==========  ===============================================================================
   Clock       Frequency   Source and use
   ==========  ==========  ===============================================================================
   core_clk    150 MHz     The 450 MHz TDC reference divided by three, at the south pin
   ring_clk    25 MHz      One clock for the whole ring, asynchronous to core_clk
   test_clk    20 MHz      Scan shift only, with test_mode high
   ==========  ==========  ===============================================================================

The event and result ports are timed against ``core_clk``, which is a divided clock. The die must bring the
divider's output itself to the ``core_clk`` pin, not the 450 MHz reference, and clock the TDC arbiter and the
packer from the same divider output, so that each port sees the phase of the clock that times it.

The block is timed at 6.666 ns, 1 ps inside 150 MHz, because its testbench runs in picosecond steps (Serow-RUE
specification, section 8). Releases 1.0 to 2.1 ran ``core_clk`` at 133.3 MHz from a 400 MHz reference, and release
3.0 also serves that grade (README, Grades).

Table 3 gives the insertion delay of each clock tree from its pin to the register clock pins, with its skew, at each
corner of release 3.0 (Serow-RUE runs, record 19). The flow's figures come from its clock report of the final layout
(``build/serow_rue/reports/6_final_clocks.rpt``), on the flow's own extraction, over the registers without the clock
gates and SRAMs. Each arrival is taken midway between the early and the late one, and the skew is the latest less
the earliest. The sign-off figures come from the clocks check of the sign-off command, on its own extraction with
the 5% derates. Its mean arrival is the one from which the port budgets of section 4 count, and its port skew is the
largest distance of a port register's arrival from that mean, which the check holds within 0.5 ns for ``core_clk``,
1.2 ns for ``ring_clk`` and 1.5 ns for ``test_clk``. The flow reports no typical corner.

.. table:: Table 3. Clock insertion delay and skew in ns, release 3.0

   ==========  =====  =======  =========  =======================  ======  ============  ============
   Clock       Mode   Corner   Registers  Flow                     Flow    Sign-off      Sign-off
                                          min, mean, max           skew    mean arrival  port skew
   ==========  =====  =======  =========  =======================  ======  ============  ============
   core_clk    func   slow     6,733      2.140, 2.316, 2.545      0.405   2.459         0.145
   core_clk    func   typical                                              1.520         0.099
   core_clk    func   fast     6,733      0.893, 0.976, 1.124      0.232   0.981         0.067
   ring_clk    func   slow     544        1.389, 1.454, 1.543      0.154   1.493         0.088
   ring_clk    func   typical                                              0.928         0.053
   ring_clk    func   fast     544        0.582, 0.610, 0.645      0.063   0.611         0.035
   test_clk    shift  slow     7,335      2.349, 2.599, 2.841      0.492   2.737         0.320
   test_clk    shift  typical                                              1.704         0.242
   test_clk    shift  fast     7,335      0.989, 1.105, 1.259      0.270   1.122         0.190
   ==========  =====  =======  =========  =======================  ======  ============  ============

The sign-off command also gives one clock skew figure for the whole run, 0.588 ns, and a largest clock pin slew at
the typical corner of 149.9 ps against its limit of 150 ps, at a spare flip-flop in the shift mode. In the
functional mode the largest is 93.3 ps. Table 3 leaves out the SRAM clock pins, which run 0.47 to 0.55 ns ahead of
the registers' mean at slow by design (Serow-RUE specification, section 12.3). Against release 1.1 (run 09) the
tree is 0.56 ns longer at slow, since release 2.0 builds it from smaller buffers (Serow-RUE runs, record 15). In
release 3.0 the clock buffers whose sinks saw more than the tree's slew were sized up after it was built, which took
0.43 ns off the mean arrival at slow.

Table 4 gives the same trees as plain cell and wire delays without the derates, as ``make check-handoff`` times
them on sign-off's extraction of each corner. These are the delays that the Liberty views carry as
``min_clock_tree_path`` and ``max_clock_tree_path``, and to which the die's timing adds its own derates. The minimum
over all ``core_clk`` pins is that of the earliest SRAM clock pin, since the views count the SRAMs among the clock
pins. West port registers are those that capture the event inputs, and east port registers those that drive the
result outputs.

.. table:: Table 4. Insertion delay without derates in ns, release 3.0

   ==========  ======  =======================  =======================  =======================
   Clock       Corner  All clock pins           West port registers      East port registers
                       min, mean, max           min, mean, max           min, mean, max
   ==========  ======  =======================  =======================  =======================
   core_clk    slow    1.766, 2.353, 2.657      2.208, 2.348, 2.384      2.319, 2.389, 2.449
   core_clk    fast    0.755, 0.951, 1.135      0.884, 0.927, 0.939      0.939, 0.979, 0.996
   ring_clk    slow    1.393, 1.462, 1.550
   ring_clk    fast    0.572, 0.600, 0.636
   ==========  ======  =======================  =======================  =======================

The mean of Table 4 covers 6,742 ``core_clk`` pins, of which twelve are SRAM clock pins, from ``make check-handoff``
on the release build of run 19. To balance the arbiter and the packer against the block, the die's tree must clock the arbiter's
output registers and the packer's input registers at that mean insertion delay (2.35 ns at slow, 0.95 ns at fast),
counted from the edge at the block's ``core_clk`` pin. Any difference from that delay moves time between the block's
side and the die's side of the west and east budgets of section 4.

4. Port budgets
===============

The budgets count from the mean clock arrival at the block's registers (Table 3), with 0.25 ns of setup and
0.05 ns of hold uncertainty. An input budget is the time after that clock edge in which the die must bring a new
value to the pin, and an output budget is the time before the next edge that the die's capture needs after the
pin. Table 5 gives them with the edge that each assumes and the block's own worst figures, as ``make
check-handoff`` times them on the routed block with sign-off's extraction, and as its views reproduce them (section
10). The setup and hold of an input count from the clock edge at the clock pin, and an output's delay from that edge
to the pin with the SDC's load (20 fF on the result outputs, 10 fF on the others). All of them include the 5%
derates of sign-off.

.. table:: Table 5. Port budgets and the block's figures in ns at 6.666 ns, release 3.0

   ===================  =====  ======  ==============  =========================  =========================
   Ports                Edge   Budget  Neighbour       Block at slow              Block at fast
   ===================  =====  ======  ==============  =========================  =========================
   ev_valid, ev_data    West   2.7     TDC arbiter     setup 0.268, hold 1.702    setup 0.038, hold 0.686
   ev_ready             West   2.7     TDC arbiter     delay 3.756 to 4.344       delay 1.419 to 1.633
   res_ready            East   3.4     Packer          setup -0.230, hold 1.667   setup -0.113, hold 0.690
   res_valid, res_data  East   3.4     Packer          delay 3.020 to 4.427       delay 1.228 to 1.758
   ring_in_*            North  16      Previous slice  setup 4.066, hold 0.934    setup 1.485, hold 0.395
   ring_out_*           North  16      Next slice      delay 2.554 to 2.922       delay 1.048 to 1.185
   ===================  =====  ======  ==============  =========================  =========================

The budgets assume that the arbiter faces the west pins and the packer the east pins at the height of channel B. The
arbiter sits close to the block and the packer further away, which its larger budget allows for. The event inputs
must hold for up to 1.70 ns after the edge at the clock pin, because the clock reaches their port registers about
2.35 ns after that edge (Table 4). An arbiter whose output registers are clocked at the mean insertion delay of
Table 4 changes its outputs no earlier than 2.35 ns after the edge at slow and 0.95 ns at fast, which covers that
hold at both corners (1.70 ns at slow, 0.69 ns at fast). Only the reserved result bits are tied low and have no
arc, ``res_data[40:39]`` on ``serow_rue`` and ``res_data[40]`` on ``serow_rue_lr``. Bit 41 (saturated) and bit 39
of ``serow_rue_lr`` (range) come from registers and must be connected and timed like the other result bits. The
scan ports, the resets and ``test_mode`` are not timed in the functional mode, where the SDC bounds them instead.

5. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a synchronizer on its own clock, so
it may be asserted and released at any time, but it takes effect only while its clock runs. Assertion and release
each take effect on the third edge of the domain's clock (Serow-RUE interface, section 8.1). From the third edge
of an assertion, ``ev_ready`` and ``res_valid``, or ``ring_out_valid`` at a ring reset, are low at the pins within
the output budgets of section 4, because their fall is timed from the synchronizer like any other output path. A
reset pulse must last at least two cycles of its clock.

At power-up both resets must be low together, with both clocks running, for at least four ``ring_clk`` cycles
(160 ns). Only this clears the applied copy's valid flag, so that the slice starts on its reset configuration.
They may be released in either order.

After the core reset is released the slice clears its histograms, and ``ev_ready`` rises 1,541 cycles after the
release takes effect, or no more than 1,566 when the core first loads the applied copy (3,077 and 3,100 on
``serow_rue_lr``). The arbiter needs no other wait, because it only sends on ``ev_ready``. STATE bit 3, read over the ring, shows when
the core is ready. A reset of one domain alone leaves the other running (Serow-RUE interface, Table 8).

6. Ring chaining
================

The sixteen slices form one ring. ``ring_out_*`` of each slice drives ``ring_in_*`` of the next, the ring
controller drives the first slice and receives from the last, and all slices share ``ring_clk`` and
``ring_rst_n``. Each slice delays each byte by one ``ring_clk`` cycle.

A packet for the slice at position k on the ring, counting the first as 0, leaves the controller with hop count k.
The four-bit hop count covers the sixteen slices. A packet returns to the controller 16 cycles after it was sent,
with command code 9 or 10 once its slice has taken it, and a read returns with the register's value (Serow-RUE
interface, section 6).

The ring ports are registered at both ends, so the link between neighbours is a register-to-register path in
``ring_clk``. The die must time each link with both slices' Liberty views, including the hold check across the
``ring_clk`` skew between neighbours. The arcs of Table 5 (output delay up to 2.92 ns, input setup up to 4.07 ns)
leave about 33 ns of the 40 ns period for a link at slow, so the ring pins of neighbouring slices may be far apart.

7. Supply taps and core ring
============================

Each rail is fed at five taps on TopMetal2, which are the block's only supply pins. A tap is 20 um wide and
reaches 40.24 um from the die edge, through the margin and 10 um into the core, where it joins the block's own
grid. Table 6 gives the centre of each tap and the current that it carried in the sign-off command's IR checks of
run 09, at the peak load and over the frame scans of the runs ``workload`` and ``random``, with its current at the
peak load of release 1.0 (run 08). ``make ir-maps`` prints the currents at the peak load from the command's current
files. Those over the frame scans are summed in the same way, over the grid segments that leave each tap, from the
current files of the two scan runs.

.. table:: Table 6. Supply taps and their currents

   ======  =====  =============  =============  ============  ============  ============  ============
   Edge    Rail   Centre x (um)  Centre y (um)  Peak load,    Peak load,    Frame scan,   Over noise,
                                                run 08 (mA)   run 09 (mA)   run 09 (mA)   run 09 (mA)
   ======  =====  =============  =============  ============  ============  ============  ============
   North   VSS    435.24         1,355.80       4.13          3.98          3.55          3.58
   North   VDD    465.24         1,355.80       4.28          4.12          3.68          3.71
   North   VSS    1,335.24       1,355.80       4.40          4.15          4.07          4.11
   North   VDD    1,365.24       1,355.80       3.93          3.71          3.74          3.78
   North   VSS    2,235.24       1,355.80       4.12          3.85          3.46          3.49
   North   VDD    2,265.24       1,355.80       4.23          3.94          3.53          3.57
   South   VDD    645.24         20.12          4.79          4.56          3.79          3.82
   South   VSS    675.24         20.12          4.69          4.45          3.73          3.76
   South   VSS    1,995.24       20.12          4.58          4.25          3.68          3.71
   South   VDD    2,025.24       20.12          4.68          4.35          3.74          3.77
   ======  =====  =============  =============  ============  ============  ============  ============

In run 09 the five taps of each rail carry 20.68 mA between them at the peak load, and 18.48 and 18.65 mA over the
two frame scans. Only the north VDD tap at x = 1,365.24 um carries a little more over the scans than at the peak
load, 3.78 against 3.71 mA, which is still below the 4.64 mA that it carries at 1.25 times the peak load. In run 08
both frame scans drew more than the peak load at every tap, up to 5.67 mA.

The die's core ring around each slice runs in the 30.24 um margin, two rings of 10 um, 2 um apart. Its north and
south sides must be drawn on TopMetal1, under the taps, because a TopMetal2 ring along those edges would cross the
VDD and VSS taps of each pair and short them. Each tap joins the ring of its own rail by a TopVia2 array where the
two overlap, 20 x 10 um. The east and west sides may use TopMetal1 or TopMetal2. Section 8 gives how far the
block's own top-metal shapes reach into the margin.

7.1 Load
--------

The peak load is the sustained part of the workload testbench run, one event a cycle spread over all twelve banks,
from 177,753 to 213,747 ns. In run 09 the sign-off command prices it at 24.81 mW, 20.68 mA a rail at 1.2 V, of which
the SRAMs take 15.15 mW (26.30 mW and 21.92 mA in run 08). The SRAM part is an estimate. The timer prices the
macros at 5.55 mW from their pin toggles, and the sign-off configuration adds 0.80 mW a macro, 9.60 mW in all, so
that the total matches the reads and writes counted in the window at the energies of the macro's Liberty view. At
1.25 times the peak load a slice draws 25.85 mA a rail, and the busiest tap 5.70 mA, against the 320 mA that a
TopMetal2 tap carries at 16 mA/um. The sixteen slices draw 331 mA a rail at the peak load and 414 mA at 1.25 times
it, against 351 and 438 mA in run 08.

In release 1.1 the peak load is the slice's largest load. ``make check-modes-power`` prices every window and the
peak load alike, and in run 09 both frame scans draw 79% and 80% of the peak load priced this way (24.60 mW), with
no window above it, so the check passes. In run 08 the frame scans, which keep the filter lanes, the peak pickers
and the read mux busy, drew 107% of the peak load and the check failed. The clock gates of release 1.1 removed that
excess (Serow-RUE specification, section 8.1). Counts deep enough to toggle their upper seven bits, which the
peak-load run never reaches, draw 2.5% more than the peak load priced alike, and 4.9% more where the SRAMs are
priced as the sign-off command prices them (Serow-RUE specification, section 15.2). The 25% margin of the drop
limits covers that load.

The sign-off command prices the first frame scan of the ``workload`` run, from 213,993 to 260,074 ns, at 22.18 mW,
18.48 mA a rail, and the frame scan over noise of the run ``random``, from 87,333 to 133,414 ns, at 22.38 mW,
18.65 mA a rail (30.55 and 30.81 mW in run 08). These figures carry the same SRAM addition of 0.80 mW a macro, sized
for the accesses of the peak load, while the SRAMs are less busy in the scan, so they lie 2.73 mW above the SRAM
accesses counted in the scan. Should all sixteen slices scan at once, they draw 298 mA a rail, less than at the peak
load. During the clear after a core reset one SRAM draws up to 8.46 mW and during a memory BIST up to 7.54 mW,
against 1.26 mW at the peak load, while the slice as a whole draws 84% and 80% of its peak load. The clear and BIST
figures come from ``make check-modes-power``, and ``make check-window-ir`` solves both rails at their load
(Serow-RUE specification, section 15.4).

7.2 Drop and share of the budget
--------------------------------

The drops of the die and of the block add. Table 7 gives the block's own static drop in run 08 and run 09, measured
by the sign-off command from its taps held at 1.2 V, and by ``make check-window-ir`` for the clear and the BIST,
each rail at the worst of the six passes of two SRAMs. The drop at 1.25 times the peak load is the drop at the peak
load scaled by 1.25, since static drop is linear in current. The clock-tree figure is that of ``make
check-clock-ir``, over 1,997 clock-tree cells in run 08 and 2,057 in run 09.

.. table:: Table 7. Static drop of the block in mV, VDD / VSS

   ==========================================  ========================  ========================  ============
   Load                                        Run 08, release 1.0       Run 09, release 1.1       Limit
   ==========================================  ========================  ========================  ============
   Peak load, worst cell pin                   4.18 / 4.69 at 26.30 mW   3.16 / 3.25 at 24.81 mW   19.2 (1.6%)
   1.25 times the peak load, worst cell pin    5.23 / 5.86               3.95 / 4.06               24.0 (2%)
   Peak load, worst clock-tree cell            2.40 / 2.35               2.10 / 2.47               14.4 (1.2%)
   Frame scan, worst cell pin                  2.57 / 2.64 at 30.55 mW   2.12 / 2.24 at 22.18 mW   19.2 (1.6%)
   Frame scan over noise, worst cell pin       2.59 / 2.65 at 30.81 mW   2.13 / 2.25 at 22.38 mW   19.2 (1.6%)
   Clear, two SRAMs busy, worst pass           2.50 / 2.40 at 21.97 mW   1.84 / 2.14 at 20.57 mW   19.2 (1.6%)
   BIST, two SRAMs busy, worst pass            2.42 / 2.34 at 20.78 mW   1.77 / 2.07 at 19.46 mW   19.2 (1.6%)
   ==========================================  ========================  ========================  ============

In run 09 the block takes 0.27% of a rail at its peak load and 0.34% at 1.25 times it, 4.06 mV of the
specification's 24 mV (2%), which is 17% of that limit. In run 08 it took 0.49% at 1.25 times the peak load,
5.86 mV, 24% of the limit. The die's drop from its supply to the taps adds to the block's, and may use what the
chip's total budget leaves after 0.34%.

In release 1.1 the peak load is the largest load measured, and it gives the block's worst drop. Its worst point is
still the cells of the event inputs at the west edge (``input9787`` on VDD and ``input9790`` on VSS, at a height of
about 610 um), about 850 um from the nearest taps. In the frame scan of ``workload`` those cells see 0.92 mV on VDD
and 1.06 mV on VSS, so their drop at the peak load comes from the event traffic. The worst points of both scans are
clock buffers, ``clkbuf_2_1__f__03102_`` in the spine on VDD and ``clkbuf_3_0__f__03102_`` at the mouth of channel B
of the west column on VSS. At the peak load the worst clock-tree cell is ``clkbuf_2_0__f__03102_`` in the same
channel, beside bank 1. In the clear and the BIST of run 09 the worst pins lie mostly beside clock buffers in the
channels (``clkbuf_3_0__f__03102_`` and the SRAM clock buffer ``macro_clock_east12353`` among them), and the busy
macros' supply terminals see at most 1.49 mV in the clear and 1.38 mV in the BIST. The maps ``ir_VDD.png`` and
``ir_VSS.png`` among the hand-off views show the drop of each rail at the peak load.

7.3 Release 2.1
---------------

Release 2.1 keeps the layout, taps and grid of release 2.0, and its peak-load run now builds the counts up to
65,535 before its window, so that every count bit toggles on the SRAMs' data (Serow-RUE specification, section
15.2). The sign-off command prices the window at 26.28 mW, 21.90 mA a rail at 1.2 V, of which the SRAMs take
16.05 mW. The sixteen slices draw 350 mA a rail at the peak load and 438 mA at 1.25 times it. The worst drop at the
peak load is 4.37 mV on VDD and 4.78 mV on VSS, both at the input buffer ``input10025`` of the event port on the
west edge. At 1.25 times the peak load the block takes 5.98 mV on VSS, 0.50% of the rail and 25% of the
specification's 24 mV, and the die may use what the chip's total budget leaves after 0.50%. The worst clock-tree
cell sees 1.96 mV on VDD and 2.22 mV on VSS (``make check-clock-ir``, 2,374 cells), against 14.4 mV.

Glitches are part of the die's budget as well. With the routed delays at the typical corner the peak load gains
0.63 mW in its cells, 6.0% of them, and draws 25.58 mW priced as ``make check-modes-power`` prices it, which is
below the command's 26.28 mW because the command prices the SRAMs 0.99 mW higher (Serow-RUE specification, section
15.5). The die should therefore take 26.28 mW a slice as the peak load, glitches included. The frame scans, the
clear and the BIST keep the loads and drops of release 2.0 (2.27 and 2.28 mV over the scans, 1.88 mV on VDD in the
BIST and 2.04 mV on VSS in the clear) and lie at 81% to 85% of the new peak load priced alike.

7.4 Release 3.0
---------------

Release 3.0 runs the peak-load window at 150 MHz. The sign-off command prices it at 33.10 mW, 27.58 mA a rail at
1.2 V, of which the SRAMs take 21.27 mW with the 1.17 mW a macro of the sign-off configuration (Serow-RUE
specification, section 15.2). The sixteen slices draw 441 mA a rail at the peak load and 552 mA at 1.25 times it.
The worst drop at the peak load is 3.06 mV on VDD and 3.28 mV on VSS, both at clock-tree buffers at about (712, 322) and
(703, 325) um (``clkbuf_3_0__f__03149_`` and ``clkbuf_7_0__f__03149_``), with the event port's input buffer
``input10175`` next at 3.19 mV on VSS. At 1.25 times the peak load the block takes 4.10 mV on VSS, 0.34% of the rail
and 17% of the specification's 24 mV, and the die may use what the chip's total budget leaves after 0.34%. The five
taps of each rail carry 4.90 to 6.07 mA. The worst clock-tree cell sees the same 3.06 and 3.28 mV (``make
check-clock-ir``, 2,371 cells), against 14.4 mV.

Glitches are part of the die's budget as well, and at 150 MHz they lift the peak load above the command's figure.
With the routed delays at the typical corner the cells gain 7.2%, 0.89 mW, and the SRAMs' data and mask pins 1.68
mW at the Liberty's pin energies, so the timed window draws 35.33 mW priced as ``make check-timed-power`` prices it,
107% of the command's 33.10 mW (Serow-RUE specification, section 15.5). ``make check-timed-ir`` solves both rails at
that load: 3.16 mV on VDD and 3.41 mV on VSS, 4.26 mV at 1.25 times. The die should take 35.33 mW a slice, 29.4 mA a
rail, as the peak load, glitches included: 471 mA a rail for sixteen slices, 589 mA at 1.25 times. The frame scans,
the clear and the BIST lie at 70% to 74% of the peak load priced alike, with at most 2.96 mV over the scans and 3.06
mV in the clear.

8. Blockages
============

The abstract obstructs Metal1 to Metal5 over the whole outline, and TopMetal1 and TopMetal2 over the block's grid
only (Table A5). Table 8 gives what the block draws on each layer and what the die may draw over it.

.. table:: Table 8. Layers over the block, run 09

   =========  ==========================================  ============================  =============================
   Layer      Block's use                                 Obstruction                   Die's wires
   =========  ==========================================  ============================  =============================
   Metal1     Cell pins and supply rails, no signal wire  Whole outline                 None over the block
   Metal2     Signals, 608 mm, and the north and south    Whole outline                 None over the block
              pins
   Metal3     Signals, 1,101 mm, and the west and east    Whole outline                 None over the block
              pins
   Metal4     Signals, 770 mm, and the SRAMs' supply      Whole outline                 None over the block
              pins
   Metal5     Signals, 1,020 mm, and supply straps        Whole outline                 None over the block
   TopMetal1  Supply straps north to south                The block's grid (Table A5)   Core ring in the margin
   TopMetal2  Supply straps west to east and the taps     The block's grid (Table A5)   Core ring in the margin
   =========  ==========================================  ============================  =============================

Die wires must therefore go around the block on every layer. Only the core ring may enter the margin on the top
metals, and the die's signals reach the pins from outside the outline. In the margin the block draws nothing on
TopMetal1 and TopMetal2 but the taps. Its own straps reach 2.96 um past the core on the east side on both layers,
and 0.63 um past it on the north and south sides on TopMetal1, so the ring must keep the layer's spacing (1.64 um on
TopMetal1, 2.0 um on TopMetal2) from these obstructions. On the east side the ring therefore starts at
x = 2,661.88 um on TopMetal1 or 2,662.24 um on TopMetal2, which leaves at least 25.28 um for its 22 um.

9. Scan
=======

Each slice has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. A chain holds 916 or
917 flops in ``serow_rue`` and 946 or 947 in ``serow_rue_lr``. ``test_mode`` is static, low in functional mode and
high for scan, and ``scan_en`` is low in functional mode.
With ``test_mode`` high both clock trees of the slice run from ``test_clk`` and the SRAMs are disabled. The die may
join the slices' chains in series or bring them out in parallel. The SRAMs are tested by the memory BIST, which is
started over the ring (Serow-RUE interface, section 6.4).

10. Hand-off views
==================

``make handoff`` writes the views into ``build/serow_rue/handoff`` from the routed database and from the sign-off
run of the same layout, which it checks by the hashes of the DEF and the GDS in the run's report. It lists each
file with its size, hash and source, the commit and the run's verdict in ``MANIFEST.txt``. For run 09 the manifest
names commit ``7dd843b`` with no uncommitted change, the sign-off verdict PASS and the peak-load window from
177,753 to 213,747 ns. Table 9 lists the views with the command that makes each.

.. table:: Table 9. Hand-off views

   ======================  ===========================================  ========================================
   View                    Content                                      Made by
   ======================  ===========================================  ========================================
   serow_rue.gds           Layout of the block                          ``make gds``, copied by ``make handoff``
   serow_rue.v             Routed netlist, scan chains stitched         ``make eco``, copied by ``make handoff``
   serow_rue.lef           Abstract with the signal pins, the ten       ``make handoff``, from the final
                           taps and the obstructions of Table A5        database
   serow_rue_slow.lib      Timing at 1.08 V, 125 C, from a session of   ``make handoff``, from the final
                           this corner alone                            database and sign-off's extraction
   serow_rue_fast.lib      Timing at 1.32 V, -40 C, from a session of   ``make handoff``, from the final
                           this corner alone                            database and sign-off's extraction
   serow_rue_slow.spef,    Sign-off's extraction of each corner         ``make signoff``, copied by
   serow_rue_fast.spef                                                  ``make handoff``
   serow_rue.func.sdc,     Constraints of the modes ``func`` and        Committed in ``constraints/``, copied
   serow_rue.shift.sdc     ``shift``                                    by ``make handoff``
   serow_rue.activity.tcl  Activity of the ``workload`` testbench run   ``make signoff``, with the window as a
                           on the routed netlist, from 177,753 to       header by ``make handoff``
                           213,747 ns, in the format of sign-off's
                           power check
   ir_VDD.png, ir_VSS.png  Static drop of each rail at the peak load    ``make ir-maps`` from sign-off's
                                                                        voltage and current files
   ======================  ===========================================  ========================================

The Liberty views are written from the functional SDC without its ``set_driving_cell`` lines, so that the die's
own clock drivers are counted once. Their delay arcs and clock tree paths are plain delays, to which the die's
timing applies its own derates, while their setup and hold arcs already include the block's 5%. The views have no
typical corner. Both SDC files source the sign-off installation's ``sdc.tcl``.

``make check-handoff`` then reads the views back. It times the block's ports and clock trees at each corner from
the routed database with sign-off's extraction, times each Liberty view placed alone in a top under the same
constraints, and compares the two arc by arc within 5 ps. It also compares the LEF with the final DEF. Table 10
gives what it found for run 09, with the largest difference of each comparison. The GDS and the DEF are the ones
that sign-off's DRC, LVS and timing read, since ``make handoff`` stops on a hash that differs from the run's report.
The netlist is written by the flow with that DEF, which sign-off proved equal to the synthesized netlist.

.. table:: Table 10. Read-back of the views, run 09

   =================================  ===============================  ===============================
   Comparison                         Slow view                        Fast view
   =================================  ===============================  ===============================
   Input setup, 88 arcs               Within 0.8 ps (ring_in_valid)    Within 1.5 ps (ring_in_valid)
   Input hold, 88 arcs                Within 0.1 ps                    Within 0.1 ps
   Output delay, late, 146 arcs       Within 1.3 ps (res_data)         Within 0.9 ps (res_data)
   Output delay, early, 146 arcs      Within 3.4 ps (res_data)         Within 0.9 ps (res_data)
   Clock tree paths, 4                Within 0.1 ps                    Within 0.1 ps
   Library conditions                 1.08 V, 125 C                    1.32 V, -40 C
   =================================  ===============================  ===============================

For release 1.3, ``make eco-handoff`` writes the same views of the ECO'd block into ``build/eco/serow_rue/handoff/``
from the ECO's own sign-off run, and ``make eco-check-handoff`` reads them back in the same way. On the build of
``d1206c8`` every arc agreed within 2.8 ps, the LEF matched the DEF's 145 pins exactly, and the check rejected its
three spoiled copies (Serow-RUE runs, record 11).

The fast view is faster than the slow one at every output and clock tree path (``res_valid`` 1.188 ns against
2.972 ns). The LEF has the outline of the DEF, 2,687.52 x 1,375.92 um, and all 145 pins with their 153 shapes in the
places, layers and directions of the DEF. Each of the 1,359,896 shapes that the DEF draws on the seven obstructed
layers lies inside an obstruction or a pin of its layer. The check rejected each of its three spoiled copies of the
views: a slow view that is the fast one, a TopMetal1 obstruction cut short of the grid (219 shapes outside it), and
the pin ``ev_valid`` moved by 0.42 um.

11. Spare cells and ECOs
========================

The block carries 862 spare cells in 115 groups and 13 clock gates in its base layers, with their tie cells
(Serow-RUE specification, section 17). Each is named ``spare_NNN_TYPE_K`` after its group, and its tie cells
``spare_NNN_tielow_K`` and ``spare_NNN_tiehigh_K``. The 58 spare flip-flops are in the scan chains and behind the
clock gates ``spare_gate_NN_slgcp_1``, whose enables take the scan enable and whose test enables are tied low by
``spare_gate_NN_tielow``, so they are clocked only in scan shift. An ECO that takes a flip-flop ties its gate's
test enable high in the metal layers, on the nearest
tie-high net with room for one more load. Every flip-flop behind an opened gate is clocked from then on, and the
assignment report of the ECO lists them. The inputs of the other spares are tied low. Every spare of this release
is free.

A change inside the block is made in the metal layers by the method of ``eco/``: patches to the RTL, testbench and
model, named on the command line (``make eco-functional ECO_PATCHES="rtl.patch bench.patch"``), from which the
stage synthesizes the patched copy, maps the changed cones onto free spares and reroutes only the touched nets of
the routed layout, which the flow rebuilds from its commit. ``make eco-signoff`` then runs the sign-off command on
the result with ``eco/serow_rue.toml``, whose ``[frozen]`` table holds the base layers, the pins, the outline and
TopMetal1 and TopMetal2 of this release's layout. The die's own wiring and its abstract of the block do not change.

Release 1.3, the metal-only ECO of result bit 41 on the spares of release 1.2, is built from its own commit
``b46e6c3``, where ``eco/rtl.patch`` and ``eco/bench.patch`` hold the change and ``make eco-layout`` and ``make
signoff`` rebuild it (Serow-RUE runs, record 11). From release 2.0 the bit is part of the RTL (Serow-RUE interface,
sections 5.1 and 5.2).

12. Long-range level
====================

The long-range level ``serow_rue_lr`` (Serow-RUE specification, section 19) is a block of its own, with the ports,
edges, resets, ring chaining, scan and hand-off views of ``serow_rue`` and the differences given here. Its core
clock is 133.3 MHz, the 400 MHz TDC reference divided by three, with the budgets of section 4 in ns. Its figures
come from its sign-off run on the development build of commit ``53bf8d9`` (Serow-RUE runs, record 23).

12.1 Outline, pins and taps
---------------------------

The outline is 2,818.08 x 1,799.28 um (5,070,515 um2), long axis west to east, with the core 30.24 um inside each
edge, at (30.24, 30.24) to (2,787.84, 1,769.04) um. The pins stand on the same edges and layers as those of
``serow_rue``: ``ev_*`` on Metal3 on the west edge and ``res_*`` on the east edge at the height of channel B, the
ring and test ports on Metal2 on the north edge over the spine, ``core_clk`` and ``core_rst_n`` on Metal2 at the
centre of the south edge. Table 11 gives the supply taps, each a TopMetal2 pin 20 um wide and 40.24 um deep from the
die edge, in pairs at 1/6, 1/2 and 5/6 of the width on the north edge and 1/4 and 3/4 on the south edge.

.. table:: Table 11. Supply taps of serow_rue_lr

   ======  =====  ===========================  ===========================
   Edge    Rail   Centre x (um)                Centre y (um)
   ======  =====  ===========================  ===========================
   North   VDD    465.24, 1,425.24, 2,325.24   1,779.16
   North   VSS    495.24, 1,395.24, 2,355.24   1,779.16
   South   VDD    705.24, 2,085.24             20.12
   South   VSS    675.24, 2,115.24             20.12
   ======  =====  ===========================  ===========================

The abstract obstructs the layers as section 8 gives for ``serow_rue``, over its own outline.

12.2 Clock tree
---------------

The tree is built as in section 3, with the SRAM branch aimed 1.0 ns ahead of the registers (0.88 to 0.97 ns at the
slow corner once routed). The mean arrival of ``core_clk`` at the registers is 2.442 ns at the slow corner, 1.506
ns at typical and 0.975 ns at fast, and of ``ring_clk`` 1.656, 1.020 and 0.663 ns, from the sign-off command's
clocks check. The skew of the core clock's registers is 0.532 ns, and the port registers lie within 0.318 ns of the
mean. The input budgets of section 4 count from these arrivals, and the die brings the events within 2.7 ns of them.

12.3 Load and drop
------------------

The sign-off command prices the peak-load window at 7.5 ns at 34.29 mW, of which the SRAMs take 23.62 mW with the
1.37 mW a macro of the sign-off configuration (Serow-RUE specification, section 19.5). That is 28.57 mA a rail at
1.2 V, and 457 mA a rail for sixteen slices, 571 mA at 1.25 times the load. The worst drop at the peak load is 3.04
mV on VDD and 3.32 mV on VSS. At 1.25 times the peak load the block takes 4.16 mV on VSS, 0.35% of the rail and 17%
of the specification's 24 mV, and the die may use what the chip's total budget leaves after 0.35%.

Appendix A. Pins and obstructions
=================================

.. include:: pins.rst
