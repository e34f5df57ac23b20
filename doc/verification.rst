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

Table 2 gives the figures that the runs print, from the whole sign-off run at commit ``2dcf1c2`` (Serow-RUE runs,
record 05).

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

In the whole sign-off run at commit ``2dcf1c2``, the default draw catches 27 of 30 mutants over all modules (90%, bar 85%) and 16 of 20 in
control logic (80%, bar 70%). A second draw (``--seed 2``) catches 25 of 30 (83.3%) and 18 of 20. It misses the
first bar and is listed here as a miss; it was not replaced by a draw that passes. Three survivors of the first
tests were killed by new cases: a falling edge across the wrap (``tail_peak``), early period-2 peaks retested at
an even position (``pending_position``), and a second BIST request with a frame start waiting (``cfg_hold`` in the
port block). Table 3 gives the survivors that remain, with the reason each is thought unreachable from the ports.
None of these reasons is a proof.

.. table:: Table 3. Surviving mutants

   ==============================  =================================================================================
   Survivor                        Reason it changes no port
   ==============================  =================================================================================
   pairing ``held_request`` at 1   The extra retests only retest held entry 0, which is always stale and retested
                                   anyway; with an empty period-1 list the store never steps, so none fires
   pairing held owner and half     They act only on a list that closes with stale entries in lane 0, and lane 0
                                   always retests its stale entries before the list closes
   picker ``retest_valid``,        The extra request can only delay held retests owned by lane 1, which run while
   lane 1                          lane 1 has a period-0 list open and makes no requests
   picker ``peak_stale[2]`` at 1   Slot 3 then goes through the held path with the same mask; latency rises from 19
                                   to 21 cycles, which the bound allows
   BIST read enable and op_read    The kit's SRAM models have no faults, so a March test that reads nothing passes
   egress entry 7 always written   Entry 7 is read only after a frame's last push, and the next frame pushes only
                                   into an empty FIFO
   ``scan_addr_lane``,             Unreset values reach the SRAM pins only in cycles without an access; a gated
   ``wait_valid`` without reset    clock running in reset clears the queue flag, and the clear holds the macro
   extra SRAM reads                The read register changes only in cycles in which nothing samples it
   ==============================  =================================================================================

4. Own checks
=============

The checks of Table 4 stand beside the sign-off command, each run by ``make NAME`` and each seen to reject the bad
cases under ``tests/cases/``. Figures are from the layout of the whole sign-off run at commit ``2dcf1c2``.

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
   check-clock-ir       Static drop at every clock-tree cell, from the sign-    1.53 mV (0.13%), worst of 1,948 cells
                        off command's per-pin voltages
   check-modes-power    Power of two frame scans, the clear after reset, a      Peak 24.1 mW; scans 90% and 92%,
                        BIST run and the busiest windows of the random and      clear 88%, BIST 82%, random 58%,
                        saturate runs against the peak load, from netlist       saturate 76% of it
                        simulations and counted SRAM accesses
   ===================  ======================================================  ========================================

The mode powers are estimates. They use sign-off's extracted parasitics at the typical corner, and the SRAM power is
priced from counted accesses at the Liberty energies, because the timer's own SRAM power reads 5.5 mW where the
counted accesses give 15.1 mW. The check prices the registers lower than the sign-off command (3.60 against 5.93 mW
at the peak load), and a trial with the command's timer put the frame scan at 107% of the peak load (Serow-RUE
specification, section 15.3).

5. Known misses
===============

A probe found one case in which the RTL breaks the interface specification, section 3.4. When the hold of a
pending configuration load or BIST request rises at the edge that takes a frame start, ``ev_ready`` falls for one
cycle inside the frame with no bank queue full. No event is lost, and the load or BIST waits for the frame's end as
specified. It showed at a frame-start offset of 35 core cycles after an apply and 39 to 40 after a BIST request.
No bench run lines the two up yet. The RTL is frozen, so the case stands in the open items as
``ev_ready_hold_race``. The fix is for the ingress to ignore the hold while a frame is open.

6. Not run
==========

No ATPG or fault simulation was run, so the scan chains are shown to shift but their fault coverage is not known.
No gate-level simulation with delays was run; timing rests on static analysis. The bench infers ``LANES`` from the
first result's arrival, since it cannot be seen at the ports.
