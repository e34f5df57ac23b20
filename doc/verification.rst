..
   ===========================================================================
   verification.rst
   Testbench runs, coverage, mutants and own checks
   ===========================================================================

===============================
Serow-RUE verification report
===============================

Serow-RUE is verified at its ports by one self-checking testbench, ``serow_tb`` (``tb/serow_tb.sv`` with
``tb/serow_tests.svh``), against a reference model, ``serow_model`` (``model/serow_model.sv``). Both were written
from the Serow-RUE interface specification, not from the RTL, and the model predicts every histogram, peak, range
and result word. The sign-off command runs the bench in Verilator on the RTL (check ``bench``), on the synthesized
and final netlists (``gatesim``), for coverage and for mutants. The project's own checks cover what the command
does not measure.

1. Testbench runs
=================

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Table 1 lists the runs and
what each one covers. Together they take about 0.9 million core cycles, or 15 to 25 s.

.. table:: Table 1. Runs

   ============  ==========================================================================  ===============
   Run           Cases                                                                       Review rows
   ============  ==========================================================================  ===============
   workload      One photon a cycle over all twelve banks with high-toggle bins and counts,  R4, R6, S3
                 two frames; throughput, latency and the power window
   saturate      One bank at its limit; frame ends behind a full bank and behind idle        R4, R5, S4
                 banks; N0 = 1,001 with late bursts into bins N-7 to N-1
   same_word     Back-to-back photons on one bin and on the bins of one word, both orders,   R2
                 at distances 1 to 4, and at 65,535
   wrap          Returns at bins 0, 1, N-2 and N-1 of every period, with wraps               R1
   pairing       Several candidate returns, scores, MINSCORE, TOL and HYP; the target at     R3, S1
                 5,403 bins whose period-2 peak lies in the first bins of a slot
   backpressure  Random and long result stalls, delayed scan start                           R5
   malformed     Every case of the drop table and counter saturation
   ring          Reads, writes, hop counts, pass-through, apply, a second apply and ring     R8, R9
                 writes while a transfer waits, a frame start and an apply right after a
                 scan
   resets        Each domain reset alone in mid-traffic with an access in the first cycle    R9, R10, S2,
                 after it, power-up without an apply, a ring reset one ring cycle after an   S5
                 apply, a core reset during a status read and after a BIST
   bist          BIST from the ring, during a frame, while one runs, and a reset after it    R7, S5
   random        Random legal configurations and traffic over several frames
   ============  ==========================================================================  ===============

Table 2 gives the figures that the runs print, from the sign-off command's run of the bench at commit ``93c0aea``.

.. table:: Table 2. Bench figures

   ===========================  =======================  ===========  ===========
   Figure                       Run                      Value        Limit
   ===========================  =======================  ===========  ===========
   events_per_kcycle            workload                 1,000        >= 1,000
   events_per_kcycle, least     saturate                 520          >= 500
   latency_cycles, largest      every run without        19           <= 21
                                back-pressure
   power window                 workload                 177,747 to   >= 1,024
                                                         213,740 ns   cycles
   ===========================  =======================  ===========  ===========

The power window holds 4,800 photons at exactly one per cycle, after the high-toggle counts are built up.

2. Coverage
===========

All runs together reach 99.5% of the RTL's lines (1,014 of 1,019) and 99.1% of its branches (427 of 431). Table 3
lists what is not reached and why.

.. table:: Table 3. Points not covered

   ===========================  ====================================================================================
   Place                        Reason
   ===========================  ====================================================================================
   pairing.sv:542-543           Feeds only the assertion that a list of another macropixel never arrives, which the
                                scan order rules out
   reset_sync.sv:23, then arm   The test-mode bypass; the bench runs in functional mode, and the scan shift check
                                runs the netlist in test mode
   scan_seq.sv:101, else arm    The sequencer's clock is gated off while it is idle and no frame end arrives, so the
                                idle branch never executes
   scan_seq.sv:120-121          A frame end during the tail of a scan; the event port now reopens only after the
                                scan has ended, so it cannot arrive there
   ===========================  ====================================================================================

3. Mutants
==========

The sign-off command's default draw catches 26 of 30 mutants over all modules (86.7%, bar 85%) and 15 of 20 in
control logic (75%, bar 70%). A second draw (``--seed 2``) caught 24 of 30 and 18 of 20, which misses the first bar.
It is listed here as a miss and was not replaced by a draw that passes. The survivors fall into four groups.

- The held period-1 entries and their retest in the peak picker (``pending``, ``retest_valid``, ``tail_peak``) and
  the held matches of the pairing unit (``held_half``, ``held_request``). Tests of bins 0 and N-1, equal
  neighbours across the wrap, TOL 0 and empty shared-slot lists did not kill them. Either the logic is redundant
  with the in-lane retest, which recovers the same masks one slot later, or a port-level case is still missing.
  This is open.
- The BIST read path (``op_read``, ``bist_ren``): the kit's SRAM models have no faults, so a March test that reads
  nothing still passes. A fault-injecting SRAM model would be needed.
- Entry 7 of the egress FIFO: it only ever holds a frame's last word, and the next frame waits for an empty FIFO.
- ``scan_addr_lane`` without reset: every use is behind a reset valid flag.

4. Own checks
=============

The checks of Table 4 stand beside the sign-off command, each run by ``make NAME`` and each seen to reject the bad
cases under ``tests/cases/``. Figures are from the layout of commit ``93c0aea``.

.. table:: Table 4. Own checks

   ===================  ======================================================  ========================================
   Check                Method                                                  Figure
   ===================  ======================================================  ========================================
   check-scan           Chains traced from each scan_out through the final      8 chains of 900 or 901 flops, all
                        netlist, then a shift of a pattern through all eight    2,049 bits compared match
                        in simulation with the kit's cell models
   check-xprop          Four-state simulation from an unknown start, of the     Control outputs known over 2,005 core
                        RTL and of the final netlist                            and 373 ring edges after reset
   check-floorplan      Placed design against utilization, halos, pin           55.1% (54% + 3 points), 8 chains of
                        sides, macro orientation and pairing, chains and        900 or 901
                        layers
   check-clock-ir       Static drop at every clock-tree cell, from the sign-    See the README
                        off command's per-pin voltages
   check-modes-power    Power of a frame scan, the clear after reset and a      Peak 22.4 mW; scan 86%, clear 90%,
                        BIST run against the peak load, from netlist            BIST 83% of it
                        simulations and counted SRAM accesses
   ===================  ======================================================  ========================================

The mode powers are estimates. They use parasitics estimated from placement at the typical corner, and the SRAM
power is priced from counted accesses at the Liberty energies, because the timer's own SRAM power reads 5.4 mW where
the counted accesses give 15.1 mW.

5. Not run
==========

No ATPG or fault simulation was run, so the scan chains are shown to shift but their fault coverage is not known.
No gate-level simulation with delays was run; timing rests on static analysis. The bench infers ``LANES`` from the
first result's arrival, since it cannot be seen at the ports.
