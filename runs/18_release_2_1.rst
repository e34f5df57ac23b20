..
   ===========================================================================
   18_release_2_1.rst
   Release 2.1: the peak load with every count bit toggling
   ===========================================================================

================================================================
Run 18: release 2.1, the peak load with every count bit toggling
================================================================

Release 2.1 keeps the netlist and layout of release 2.0 and changes the testbench's peak-load run, whose window the
sign-off command prices for power and static IR drop. Run 18 is the sign-off of commit ``f1d9988`` from a fresh
clone. Run 16 measured the glitches of the release 2.0 windows and run 17 ran the spare trial on the same layout.

1. Cause
========

The requirements define the peak load as one event per cycle over all twelve banks and bins with counts chosen to
toggle the most bits. The ``workload`` run of release 2.0 kept every count between 205 and 306, so the upper seven
bits of every count and of the SRAM data buses never moved. ``make check-deep-counts`` measured counts that toggle
them at 103% of the peak load priced alike (run 13, specification section 15.2), and the sign-off command's IR
check was solved at a load below the worst case. No run of the routed netlist had counted glitches.

2. Fix
======

The ``workload`` run now builds word A of every bank up to 65,535 in all four slots, 3,145,680 events at one a
cycle, and then runs its window of 4,800 events over all twelve banks in the bank order, words, slots and counts of
the Serow-RUE specification, section 15.2. Every bit of every count toggles on the macros' read and write data at
every event of word A. The window ends with a read-back of all twelve arrays against the model. Release 2.0's
stimulus stays in the testbench as the run ``low_counts``. The project's own checks start the ``workload`` run
with ``+preloaded``, which writes the built-up arrays into the macro models at the clear (``scripts/count_preload.sv``),
so that a netlist dump skips the build-up. The sign-off command runs the testbench as it stands, with the whole
build-up.

``make check-deep-counts`` became the check of this run. ``make check-modes-power`` prices ``low_counts`` as a
window of its own, and ``make check-timed-power`` runs the new window with the routed delays (run 16, rerun on this
testbench). The netlist, the constraints and the layout scripts did not change.

3. Figures
==========

The fresh clone of ``f1d9988`` was built with an empty build folder and an empty HOME by ``make python-env`` and
``make signoff``. It rebuilt the layout of release 2.0, which a clone of ``16953de`` built beside it by ``make layout``,
followed by the sign-off command's parasitics check alone (``--only parasitics`` with its own ``--out``). The GDS,
the final netlist, the DEF and the parasitics of all three corners have the same hashes in both builds, with the
GDS structure dates and the SPEF date left out by ``scripts/release_hashes.py``:

::

   50cf6d91c7550083339a8e66b22f376d4ecc8e39507d2e5b1342c99b88bcbcc8  build/serow_rue/final.gds
   3efaddd87b50e2efa076041a12b7b6510aff69cc5ebd9ed6ce90d1f52f06ca3c  build/serow_rue/final.v
   34b021d8f7e899c75a35f242ec8ccce29e3a42d934a8f457942c40c6a99c1214  build/serow_rue/final.def
   03a917c2b5874605fc35be026ef734e5b9cf0572f1e8044bf4454abe54c9064e  typ_1p20V_25C.spef
   34ca2f5967a79bce2fc586b319725800d31b34f9622c7f55675b2cfccaed9871  slow_1p08V_125C.spef
   a84f1ecb8683c23dc02e7f34dc59c6d6982e39f9dc53fa3134e835fecbd8cfd2  fast_1p32V_m40C.spef

The command's report and the design checks gave:

::

   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... bench_events_per_kcycle=1000 bench_latency_cycles=19 synth_cells=37757 ... power_mw=26.275
     period_ns=7.5 setup_slack_ns=0.59197 hold_slack_ns=0.11116 ...
   PASS  power  4 of 4 items passed   (frame scan of workload)   figures: power_mw=22.939
   PASS  power  4 of 4 items passed   (frame scan of random)     figures: power_mw=23.13
   ir_maps: VDD worst 4.37 mV (0.36%), 12 macros, 5 taps carrying 21.90 mA ...
   ir_maps: VSS worst 4.78 mV (0.40%), 12 macros, 5 taps carrying 21.89 mA ...
   check_clock_ir: PASS VDD 1.96 mV (0.16%) at sg13g2_buf_8 clkbuf_leaf_1__03149_ ...; VSS 2.22 mV (0.18%) ...
   check_modes_power: PASS peak 24.95 mW (cells 9.89, SRAMs 15.06); low_counts 23.24 mW ..., 93% of peak; scan
     20.21 mW ..., 81% of peak; scan_random 20.33 mW ..., 81% of peak; clear 21.24 mW ..., 85% of peak; ...
   check_window_ir: PASS VDD 4.35 mV (0.36%) in peak pass 1, ...; VSS 4.76 mV (0.40%) in peak pass 1, ...
   check_deep_counts: netlist: A_DOUT, upper bits 9 to 15: 336 pins, 336 toggling, ..., 1.00 a pin an event
   check_deep_counts: PASS every pin of every count toggles in the workload window, on the RTL and on build/serow_rue/final.v
   check_timed_power: peak all cells: ... cells 9.888 mW zero-delay, 10.522 mW timed, glitch share 6.0%; ...
   timed_notices: PASS workload at slow_1p08V_125C: 105 notices, 105 explained, 0 not
   timed_notices: PASS random at fast_1p32V_m40C: 3 notices, 3 explained, 0 not
   check_timed_power: PASS
   signoff rc 0 minutes 108
   release: SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` ended with make's status 0 after 108 minutes, and the release run (``--release`` with its own
``--out``) after 21 minutes, while the clone of ``16953de`` and a try of the sign-off configuration shared the
machine. In this run ``make check-timed-power`` printed its pricing summary as
``check_timed_power: priced check_modes_power: FAIL peak_timed above the peak load, ...``, because the summary's
filter still looked for the window check's wording from before the 95% rule of the frame scans. The verdict was not
affected, since the check holds each timed window against the command's figure. The filter was fixed at
``9d215f4`` and the check was run again on the same build, where it printed the same figures and notices, the
summary without that prefix, and ``check_timed_power: PASS``:

::

   check_timed_power: priced peak_zero 24.95 mW (cells 9.89, SRAMs 15.06); peak_timed 25.58 mW (cells 10.52, SRAMs
     15.06), 103% of peak_zero; scan_zero 20.21 mW ...; scan_timed 20.28 mW ..., 81% of ...

Table 1 compares release 2.0 (run 15) with this run on the same layout. Power is the sign-off command's on the
peak-load window.

.. table:: Table 1. Release 2.0 against release 2.1

   ==================================================  ==================================  ==================================
   Figure                                              Release 2.0, run 15, ``16953de``    Release 2.1, run 18, ``f1d9988``
   ==================================================  ==================================  ==================================
   Peak-load window                                    177,753 to 213,747 ns               23,604,393 to 23,640,387 ns
   Peak-load power (command)                           23.47 mW                            26.28 mW
   SRAMs in the command's figure                       15.15 mW                            16.05 mW
   Peak load priced alike (make check-modes-power)     23.24 mW                            24.95 mW
   Peak load with the routed delays, priced alike      23.59 mW (run 16)                   25.58 mW
   IR drop at the peak load, VDD / VSS                 3.54 / 4.05 mV                      4.37 / 4.78 mV
   IR drop at the clock-tree cells, VDD / VSS          1.95 mV, worst rail                 1.96 / 2.22 mV
   Frame scans (command), power and drop               22.94 / 23.13 mW, 2.27 / 2.28 mV    22.94 / 23.13 mW, 2.27 / 2.28 mV
   Frame scans, clear, BIST against the peak load      87%, 87%, 91%, 87%                  81%, 81%, 85%, 81%
   Setup slack, func, slow                             +0.592 ns                           +0.592 ns
   Hold slack, worst corner and mode                   +0.111 ns                           +0.111 ns
   Setup slack, shift                                  +23.409 ns                          +23.409 ns
   Coverage, lines and branches                        99.5%, 98.9%                        99.5%, 98.9%
   Mutants caught, all and control                     90%, 85%                            90%, 85%
   Latency, throughput                                 19 cycles, 1,000 and 520            19 cycles, 1,000 and 520
   DRC markers, LVS                                    0, clean                            0, clean
   ==================================================  ==================================  ==================================

The peak load rises by 2.81 mW in the command's figure. Priced alike, the new stimulus draws 1.71 mW (7.4%) more
than release 2.0's, 0.68 mW in the registers and 1.05 mW in the logic, and the SRAMs' counted power stays at
15.06 mW since a read or a write costs the same whatever its data. The command's SRAM figure rises by 0.90 mW,
because its timer charges the toggles of the macros' data pins and the configuration still adds 0.80 mW a macro
(specification, section 15.2). The drop rises with the load and stays at a quarter of the limit at 1.25 times the
peak load, 5.98 mV on VSS against 24 mV. Its worst point is still an input buffer of the event port on the west
edge. The frame scans lie at 87% and 88% of the new peak load in the command's figures and at 81% priced alike, so
the peak-load window is now the largest load by a wider margin.

The timed runs give the new window a glitch share of 6.0% of its cell power, 0.63 mW, 0.61 mW of it in the bank
datapath, where the increment's carry ripples through all sixteen bits at every hit of word A. The timed window,
25.58 mW priced alike, stays below the command's 26.28 mW (specification, section 15.5).

4. Not checked
==============

- The stuck-at fault coverage was not run again, since the final netlist is that of release 2.0 (identical hash)
  and the fault coverage run does not use the testbench. Release 2.0's figures stand.
- ``make gate-margins`` was not run again. The layout and the constraints are those of release 2.0.
- The command's SRAM figure lies about 1 mW above the counted accesses at this window, because the 0.80 mW a macro
  of the sign-off configuration was sized at release 2.0's window. The IR check carries that as margin.
- The case ``k1`` of the specification's Table 25 is priced 1.14 mW higher by the command's SRAM pricing than the
  chosen stimulus and 0.02 mW lower by the counted one. The stimulus follows the counted price.
- The timed netlist runs a cycle behind the RTL in the ``workload`` window and five cycles in the frame scan of
  ``random``. The cause was not traced.
- The IR solve at the timed peak load was run once by hand, not by a make target.
- ``sram_instance_power`` was tried again with version 1.6d on this build, with
  ``g_bank[0].u_hist_bank.u_sram.u_macro`` under ``[power] macro_mw``, and stopped with the same message:

  ::

     error run: power.macro_mw: g_bank[0].u_hist_bank.u_sram.u_macro must be a macro of the layout, with a power above zero
