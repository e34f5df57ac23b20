..
   ===========================================================================
   16_timed_activity.rst
   Timed simulation of the release 2.0 netlist
   ===========================================================================

===================================================
Run 16: timed simulation of the release 2.0 netlist
===================================================

Every power figure of the project so far came from dumps of the routed netlist without delays, so no window had a
measured glitch share. Run 16 ran ``make check-timed-power`` once on a copy of the signed-off build of release 2.0
(run 15, commit ``16953de``), with the check as committed at ``3f2f532``. It wrote the SDF of the three corners,
dumped the peak-load window and both frame scans with and without the typical corner's delays, priced all six
dumps, and ran the workload and random runs timed at the slow and fast corners. It took about 24 minutes with four
threads and failed at the slow corner.

1. Findings
===========

The first timed dumps showed no delay at all. The timer writes each SDF value as a triple whose typical member is
empty, which the simulator takes as no delay, so the check selects the maximum. The SRAM's conditioned checks were
dropped and its read data changed 1.0 ns after its clock, by a path from A_BIST_CLK that the Liberty view does not
time. ``scripts/sdf_for_sim.py`` fits the SDF to the models, after which every arc and check is applied (tools
README, section 7). The check then printed::

   check_timed_power: peak all cells: transitions 5371363 zero-delay, 5905568 timed, glitch share 9.0%; cells 8.163 mW zero-delay, 8.518 mW timed, glitch share 4.2%; unknown changes 0 zero-delay, 0 timed
   check_timed_power: priced peak_zero 23.24 mW (cells 8.16, SRAMs 15.08); peak_timed 23.59 mW (cells 8.52, SRAMs 15.08), 102% of peak_zero; scan_zero 20.21 mW ...
   check_timed_power: peak_timed draws 23.59 mW, above the sign-off peak-load figure 23.473077833920076 mW
   timed_notices: FAIL workload at slow_1p08V_125C: 106 notices, 4 explained, 102 not
   check_timed_power: FAIL the workload run at slow_1p08V_125C did not pass the bench: 8 errors, the first: ERROR: tb/serow_tb.sv:135: cycle 63723 ring 11948: frame 2 word 0: got 0000080cc4002178 (frame 0 ...
   timed_notices: PASS workload at fast_1p32V_m40C: 0 notices, 0 explained, 0 not
   timed_notices: PASS random at fast_1p32V_m40C: 3 notices, 3 explained, 0 not
   check_timed_power: timed_power_arc_stretched rejected, 1 faults of its own: bench;

Table 1 sets the windows with delays beside the same windows without them. Power is in mW, with the SRAMs charged
for their counted accesses as ``make check-modes-power`` charges them.

.. table:: Table 1. Windows with and without the routed delays

   ==========================  ============  =======  ==========  =====  =====  =====  =======
   Window                      Delays        Clock    Registers   Logic  SRAMs  Total  Of 23.47
                                             tree                                      mW
   ==========================  ============  =======  ==========  =====  =====  =====  =======
   Peak load                   none          3.30     3.03        1.83   15.08  23.24  99%
   Peak load                   typical       3.31     3.21        2.00   15.08  23.59  101%
   Frame scan, workload        none          5.12     6.97        0.55   7.57   20.21  86%
   Frame scan, workload        typical       5.12     7.01        0.57   7.57   20.27  86%
   Frame scan, random          none          5.13     7.04        0.58   7.57   20.33  87%
   Frame scan, random          typical       5.13     7.11        0.63   7.57   20.45  87%
   ==========================  ============  =======  ==========  =====  =====  =====  =======

The glitches add 0.35 mW to the peak-load window, 0.34 mW of it in the bank datapath, and put it 0.12 mW above the
sign-off command's figure, which the command prices from a dump without delays. Both rails have not been solved at
that load. The filter lanes' multiply-accumulate logic glitches in the scans, but adds only 0.015 and 0.024 mW. The
shares of every block are in the specification, section 15.5, Table 28.

At the fast corner both runs pass the bench, and the only notices are three at the first flip-flop of the
synchroniser of ``u_cfg_sync.core_running``, which the sign-off configuration names as a crossing. At the slow
corner both runs fail the bench, the workload run with 8 wrong result words and the random run with 40, the frame
number of a result taken from the wrong event. The bench drives every input 2.0 ns after the clock edge at the
port, and the clock reaches the registers of the west edge 2.30 to 2.47 ns after that edge at the slow corner. One
notice shows the race, at ``u_ingress.port_data[1]``, whose data arrived 3 ps before its own clock edge, 1.485 ns
after the input changed and 2.488 ns after the port edge. With the event inputs and res_ready delayed by 1.5 ns in a
copy of the SDF, the slow workload run passed the bench. The constraints count the port budgets from the mean clock
arrival at the port registers, 2.34 ns at the slow corner, with a minimum outside delay of zero, so the bench is
outside them at that corner, and the design is not at fault there.

The slow runs also gave 100 recovery notices 6.2 to 6.5 ns into the run, in the banks, filter lanes, peak pickers,
pairing unit and read mux. One tie cell (``_10729_``, an sg13g2_tiehi) holds the RESET_B pins of 6,278 registers
high through a tree of 1,354 repair buffers and inverters, 19 to 27 deep to the registers noticed, and the tree
settles from unknown to high as the first clock edge reaches them. The tree is 3.6% of the block's cells and
carries a constant. One more setup notice falls at u_pairing's clock gate at 20.1 ns, whose enable settles from unknown to low
0.12 ns before the gate's clock edge. All of them fall
while the core reset is asserted, which the bench releases after about 220 ns. No crossing names them, so the check
lists them as misses.

2. Rerun on the testbench of release 2.1
=========================================

The testbench now takes ``+drive_ns``, and ``make check-timed-power`` drives the ports 3 ns after each edge, past the
slow corner's clock tree. It puts a notice before the clear that follows the power-up reset down to that reset, and
its ``workload`` runs take the peak load of release 2.1 with ``+preloaded``. On the same layout, at commit
``f1d9988``, the check passes:

::

   check_timed_power: peak all cells: ... cells 9.888 mW zero-delay, 10.522 mW timed, glitch share 6.0%
   timed_notices: PASS workload at slow_1p08V_125C: 105 notices, 105 explained, 0 not
   timed_notices: PASS random at fast_1p32V_m40C: 3 notices, 3 explained, 0 not
   check_timed_power: timed_power_arc_stretched rejected, 1 faults of its own: bench;
   check_timed_power: PASS

The table gives the windows of release 2.1 priced alike, without delays and timed at the typical corner.

.. table:: Table 2. Windows of release 2.1 with and without delays

   ==========================  ==============  ========  ======
   Window                      Without delays  Timed     Change
   ==========================  ==============  ========  ======
   Peak load                   24.95 mW        25.58 mW  +0.63
   Frame scan, workload        20.21 mW        20.28 mW  +0.07
   Frame scan, random          20.33 mW        20.45 mW  +0.12
   ==========================  ==============  ========  ======

The bank datapath takes 0.61 mW of the peak load's gain. The timed peak load stays below the sign-off command's
26.28 mW for the same window, and a solve of both rails at its load gave 4.34 mV on VDD against 4.35 mV for the
window without delays at the command's SRAM price (Serow-RUE specification, section 15.5).

3. Not run
==========

Only the workload and random runs were timed. The timed dumps select the late member of each delay, which differs
from the early one by a few picoseconds at one corner. The IR solve at the timed peak-load window of release 2.1 was
made once by hand, not by a make target. The glitches counted are those that pass the cells at
full swing.
