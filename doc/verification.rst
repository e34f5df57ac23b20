..
   ===========================================================================
   verification.rst
   Testbench runs, coverage, mutants, own checks and fault coverage
   ===========================================================================

===============================
Serow-RUE verification report
===============================

Serow-RUE is verified at its ports by one self-checking testbench, ``serow_tb`` (``tb/serow_tb.sv`` with
``tb/serow_tests.svh``), against a reference model, ``serow_model`` (``model/serow_model.sv``). Both were written
from the Serow-RUE interface specification, not from the RTL. The model predicts every histogram, peak, range and
result word, and it bounds what each bank queue can hold, which decides when ``ev_ready`` may fall inside a frame.
The sign-off command runs the bench in Verilator on the RTL (check ``bench``), on the synthesized and final
netlists (``gatesim``), for coverage and for mutants. The project's own checks cover what the command does not
measure.

1. Testbench runs
=================

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Table 1 lists the runs and
what each one covers. Together they take about 4.8 million core cycles, or 97 to 126 s of processor time in
Verilator on the RTL of release 2.0, 3.1 million of the cycles in the build-up of ``workload``.

.. table:: Table 1. Runs

   ==============  ==========================================================================  ===============
   Run             Cases                                                                       Review rows
   ==============  ==========================================================================  ===============
   workload        One frame: word A of every bank built up to 65,535 in all four slots        R4, R6, S3
                   (3,145,680 photons), then 4,800 photons at one a cycle with every count
                   bit toggling (Serow-RUE specification, section 15.2); throughput, latency
                   and the power window. ``+preloaded`` skips the build-up for the project's
                   own gate-level runs, and ``+drive_ns`` sets the drive time of timed runs
   low_counts      The peak load of releases 1.0 to 2.0, counts between 205 and 306, two       R4, R6
                   frames; throughput and latency
   bin_counts      Four sets of bin counts (the three of row D1, odd counts, a step past 3 N,  D1, D5
                   N1 and N2 above N0) with targets at every hypothesis 0 to 7, each checked
                   against the model's returns before it is sent; bins 1,024 to 2,047 and
                   ranges up to 16,383 at 2,048 bins; random bits below the bin field; bin
                   N0 - 1 of bank 0 saturated. Run as ``+test=low_counts,bin_counts``
   saturate        One bank at its limit; frame ends behind a full bank and behind idle        R4, R5, S4
                   banks; N0 = 1,001 with late bursts into bins N-7 to N-1
   full_queue      Bank queues filled again and again: banks alone back to back, two photons
                   of one bank to each of another, photons for idle banks behind a waiting
                   head, gaps of one to three cycles and a frame end behind a full queue. Run
                   ahead of ``saturate`` as ``+test=full_queue,saturate`` (section 1.1)
   same_word       Back-to-back photons on one bin and on the bins of one word, both orders,   R2
                   at distances 1 to 4, and at 65,535; the saturated bit in both words of the
                   two macropixels that reach it (section 1.3)
   saturated_bit   A period-1 count of macropixel 2 to 65,535 and a period-2 count of
                   macropixel 1 to 65,534 in one frame, then a frame without them, then
                   period-0 counts of macropixels 0 and 3 to 65,535 and 65,534. The
                   saturated bit in the non-empty words of the saturated macropixel only.
                   Run ahead of ``same_word`` as ``+test=saturated_bit,same_word``
                   (section 1.3)
   wrap            Returns at bins 0, 1, N-2 and N-1 of every period, with wraps               R1
   pairing         Several candidate returns, scores, MINSCORE, TOL and HYP; the target at     R3, S1
                   5,403 bins whose period-2 peak lies in the first bins of a slot
   backpressure    Random and long result stalls, delayed scan start. Run ahead of             R5
                   ``malformed`` as ``+test=backpressure,malformed``
   malformed       Every case of the drop table and counter saturation
   ring            Reads, writes, hop counts, pass-through, apply, a second apply and ring     R8, R9
                   writes while a transfer waits, a frame start and an apply right after a
                   scan
   resets          Each domain reset alone in mid-traffic with an access in the first cycle    R9, R10, S2,
                   after it, power-up without an apply, a ring reset one ring cycle after an   S5
                   apply, a core reset during a status read and after a BIST
   reset_ports     A core reset with ev_ready high between frames and res_valid held high by   R10
                   the packer, and a ring reset under packets that pass through the node,
                   each output sampled at its budget point from the third edge on (section
                   1.5). Run ahead of ``resets`` as ``+test=reset_ports,resets``
   bist            BIST from the ring, during a frame, while one runs, and a reset after it    R7, S5
   random          Random legal configurations and traffic over several frames, each apply,
                   and in one frame a BIST request, loaded first, left pending or written
                   8 cycles before to 16 cycles after its frame start; the window of the
                   first frame scan, over noise in every bin
   ready_race      A frame start on every edge at which ev_ready can close: an apply and a     R8
                   BIST request at each offset from the frame start, the port reopening
                   after a scan with and without an apply pending, and the first rise after
                   a core reset's clear, alone and with a BIST request (Table 3)
   ==============  ==========================================================================  ===============

The sign-off command takes twelve runs at most, so one run may name several tests with commas between them
(``+test=backpressure,saturate``). They run one after the other, each from its own power-up, and the watchdog of
each counts from its start. A test that applies a configuration must come last in its run, because the testbench
keeps the applied copy across a power-up while the interface clears it when both resets act (Serow-RUE interface,
Table 8). The testbench fails a run that breaks this order.

Table 2 gives the figures that the runs print, from the sign-off command's bench check with the testbench of
release 2.1 (``signoff run signoff/serow_rue.toml --only design,bench -j 4``, commit ``92e1265``). The RTL is that
of release 2.0.

.. table:: Table 2. Bench figures

   ===========================  =======================  ===========  ===========
   Figure                       Run                      Value        Limit
   ===========================  =======================  ===========  ===========
   events_per_kcycle            workload                 1,000        >= 1,000
   events_per_kcycle, least     saturate                 520          >= 500
   latency_cycles, largest      every run without        19           <= 21
                                back-pressure
   power window                 workload                 23,604,393   >= 1,024
                                                         to           cycles
                                                         23,640,387
                                                         ns
   first frame scan             workload                 23,640,761   6,144
                                                         to           cycles
                                                         23,686,842
                                                         ns
   power window                 low_counts               177,753 to   >= 1,024
                                                         213,747 ns   cycles
   first frame scan             random                   87,333 to    6,144
                                                         133,414 ns   cycles
   ===========================  =======================  ===========  ===========

The power window holds 4,800 photons at exactly one per cycle, after the counts are built up. The window of
``low_counts`` is the power window of releases 1.0 to 2.0. Until
commit ``f52caa8`` the testbench recorded every transfer one cycle early (section 1.2), and the release run (Serow-RUE
runs, record 07) put the window at 177,747 to 213,740 ns and the workload's frame scan at 213,987 to 260,068 ns.

Each frame scan starts at S = T + 32, T being the edge that takes the frame end, and lasts 12,288 / LANES cycles.
The run ``random`` draws its traffic from the random generator of the simulator that runs it, so its window
differs between simulators. Verilator, which the sign-off command uses, gives the window of Table 2, and the
four-state simulator gives 95,268 to 141,349 ns. The marks simulation of ``make check-modes-power``, run by hand
on the same testbench, puts each scan one cycle earlier (``MARK scan_ns`` 95,261 ns in ``random`` and 213,986 ns in
``workload``, against 95,268 and 213,993 ns). The mark names the edge at which the sequencer registers its first
scan access, and the macro samples that read one edge later, at S. Both windows cover the whole scan.

The run ``ready_race`` measures its offsets in core cycles from the core sample at which the ring takes byte 5 of
the CONTROL write to the first cycle in which the frame start is offered. The ring clock and the core clock meet in
three phases (3 ring cycles to 16 core cycles), numbered by the ring cycle of that byte modulo 3. A first sweep over
all three phases put the apply window at offsets 4 and 5 in every phase and the BIST window at offsets 8 and 9 in
phases 0 and 1 and at 9 and 10 in phase 2. The run therefore steps the apply through the phases in turn and pairs
each BIST offset with a phase. Each frame holds one 20-photon pulse in every histogram, interleaved over the banks,
so the model's bound stays below a full queue and any fall of ``ev_ready`` inside the frame fails (section 1.1).
The two configurations differ in DELAY (4 and 6), so every return tells them apart. Every frame is checked against
the model on the old or the new configuration, never a mix, and every BIST must read done once it has run before
or after the frame. Table 3 lists the cases and those at which ``ev_ready`` falls inside the frame on the RTL as
frozen, from the run taken to its end with Verilator's error limit raised at commit ``deb83c2``. A four-state
run in the simulator gives the same cases. The last column is the same run on the RTL with the ingress fix of
specification section 3.3, in which the port stays open for a frame start taken at the edge at which a hold rises
or at the next one.

.. table:: Table 3. Cases of the run ready_race

   =============================================  ===============================  ==============================  ==========
   Case                                           Offsets (ring phase)             ev_ready falls, RTL as frozen   Fixed RTL
   =============================================  ===============================  ==============================  ==========
   Frame start against the first rise of          -1, 0, 1 from the first rise     none                            none
   ev_ready after a core reset's clear
   Apply between frames                           -2 to 11, phases in turn         4 (1), 5 (2)                    none
   BIST request between frames                    7 (0), 8 (1), 9 (0), 10 (2),     8 (1), 9 (0), 10 (2)            none
                                                  11 (2)
   Frame start against the port reopening after   -1, 0, 1 from the reopening      none                            none
   a scan, nothing pending
   Apply written during the scan, frame start     one case                         none                            none
   waiting
   Apply due as the port reopens, frame start     reopening 3 to 7 after the       4 (1), 5 (2)                    none
   waiting                                        write, phases in turn
   BIST request during the clear, frame start     one case                         falls                           none
   waiting
   =============================================  ===============================  ==============================  ==========

Beyond the bound of 21 cycles, every frame whose scan start is known to the edge is held to the fixed pipeline.
Each macropixel's two words must arrive exactly at A(m) + 18 and A(m) + 19 (Serow-RUE interface, section 4.3). The run
``bist`` also times its first BIST by the ev_ready low run that a waiting frame start sees, which must lie between
the March test's 15,360 cycles and the bound of 20,000 (section 6.4). Neither check adds simulated cycles.

1.1 ev_ready inside a frame
---------------------------

Inside a frame ``ev_ready`` falls only behind a full bank queue of four events (Serow-RUE specification, section
3.3). The model states this rule as a bound on each queue. A photon that the model counts into a bank enters the
queue two cycles after the edge that takes it, once it has passed the port register, and the queue drains at the
slowest rate that the banks are allowed, one read every two cycles. The count is kept in half events and rounded up,
which covers the two reads in a row and two cycles without one of specification section 3.2. A cycle in which the
port is held inside a frame drains nothing, because the events behind the held head wait in ingress for as long.
Since ``ev_ready`` is a register, it may be low in a cycle only if some queue can be full in the cycle before. The
monitor asks the model in every cycle and fails any other fall inside a frame.

The bound was compared with the banks' own queue counts in a copy of the testbench that reads them. It was never
below them in any of the twelve runs, in the run ``random`` at seeds 1 to 40, or in the other runs at seeds 2 to 5.
Table 4 gives the bad designs that the rule was run against, each a copy of the RTL outside the repository, with
the monitor's earlier rule (at least four photons for one bank in the last 16 cycles) and with the model's.

.. table:: Table 4. The rule against bad designs

   =================================================  ===========================  ===========================
   Bad design                                         Earlier rule                 Model's bound
   =================================================  ===========================  ===========================
   Ingress before the fix of specification section    Run ``ready_race`` fails at  Run ``ready_race`` fails at
   3.3 (commit ``87410b7`` reverted)                  the eight cases of Table 3   the eight cases of Table 3
   ``ev_ready`` held low for one cycle at the 100th   5 of 12 runs fail            11 of 12 runs fail
   photon after a core reset
   =================================================  ===========================  ===========================

The run that misses the second design is ``same_word``, whose 100th photon is taken while a queue is full. The
four-state simulator gives the same verdicts for ``ready_race`` on the first design and for ``workload``,
``same_word`` and ``random`` on the second.

The rule also holds the other way. Ingress holds ``ev_ready`` low while the event at the head of its skid buffer is
for a bank whose queue is full (specification section 3.3, interface section 3.4). ``ev_ready`` is a register
(interface section 2), loaded at the edge that ends the cycle in which the head waits. A head that waits in the
cycle sampled at edge c therefore closes the port at edge c + 1, and ``ev_ready`` must be sampled low there. This
is the relation of the fall read in the other direction, and the monitor fails a cycle in which ``ev_ready`` is
high after the head waited in the cycle before.

The ports do not show the queues, so the model follows ingress and the queues as the specification describes
them, at the fastest pace that it allows. A photon that the model counts is in the port register in the cycle
after the edge that takes it. The head is the oldest photon of the two-entry skid buffer, or the one in the port
register while the buffer is empty (specification, Table 1). It waits in a cycle in which its queue holds four
events. Otherwise it enters the queue at the edge that ends the cycle, and a photon behind it in the port register
moves into the skid buffer. A bank gives up the oldest event of its queue at every edge at which it holds one,
unless it did so two edges before, because the write of that event takes the port then (specification section
3.2). Frame markers and dropped photons never reach a queue. A slice whose banks read later than these edges would
fill its queues in other cycles than the model, and the rule would have to be restated for it.

In a frame whose configuration is not known yet, because an apply met the frame start, a photon at a bin that one
of the possible configurations drops may or may not reach its queue. The model keeps it, so its reads can fall on
other edges than the banks' own. The monitor leaves the rule out from such a photon on until the model is idle,
with no event waiting and no bank read in the last two edges. The slice holds no more events than the model and
reads them no later, so it is idle by then too.

The model's queue counts and head waits were compared with the banks' ``queue_count`` and the ingress ``stall``
in a copy of the testbench that reads them. They agree in every cycle outside those that the rule leaves out, over
3,732,189 cycles of every test at seeds 1 to 3 and 1,556,052 cycles of the run ``random`` at seeds 1 to 20. The
rule is checked in 1,678 cycles of ``full_queue``, 3,286 of ``saturate``, 1,107 of ``bist``, 686 of ``same_word``
and a few of ``wrap``, ``resets``, ``ring`` and ``backpressure``, and the run ``full_queue`` fails when it is
checked in none. Table 5 gives the bad designs that the rule was run against, with the testbench before the rule
(commit ``289f163``) and with it. Each was a copy outside the repository, and neither was committed.

.. table:: Table 5. The hold rule against bad designs

   ================================================  ==============================  ============================
   Bad design                                        Before the rule                 With the rule
   ================================================  ==============================  ============================
   ``ev_ready`` falls one cycle late behind a full   12 runs pass                    8 of 12 runs fail, the first
   queue (ingress loads ``ev_ready`` from the stall                                  at cycle 1,583 of
   of the cycle before, registered once more)                                        ``full_queue``
   ``ev_ready`` forced high inside ingress for the   ``saturate`` and ``same_word``  ``full_queue``, ``saturate``
   first cycle in which it must be low               fail only on the RTL's own      and ``same_word`` fail at the
                                                     ``skid_overflow`` assertion     forced cycle (1,583, 1,783
                                                                                     and 1,583)
   ================================================  ==============================  ============================

The first design loses no photon, since the skid buffer takes the extra event while the queue drains, so only the
rule shows it. The second overruns the skid buffer. A netlist has no assertion, so without the rule the bench
would see the lost photon only as a count in the frame's results. The force was a ``force`` and ``release`` of the
ingress ``ev_ready`` register from a copy of the testbench, from 0.1 ns after the edge that loads the register
until 0.1 ns after the testbench samples it.

On the correct RTL every run passes in both simulators. The sign-off command's gatesim check passes all twelve
runs on the synthesized and final netlists of the release, each from three random starts and from all ones
(``signoff run signoff/serow_rue.toml --only gatesim -j 4``, with the release's ``synth.v`` and ``final.def`` in
``build/serow_rue``).

1.2 Recorded transfer edges
---------------------------

The task ``send`` records the edge that takes each event (``last_transfer``) and its time, from which the runs
``workload`` and ``random`` print their windows and the run ``resets`` checks the first transfer after a reset. It
waits for the next core sample on the sample count. It used to wait on the sample event, and in Verilator a wait
that began one nanosecond after an edge resumed at once, so every transfer that followed another was recorded one
cycle early. After each transfer the task now compares the edge and the word that it recorded with those that the
monitor saw at the ports, and fails on any difference. With the old wait this check fails at the first event of the
run ``workload``. Both simulators now give the power window as 177,753 to 213,747 ns.

1.3 Saturated bit
-----------------

The run ``bin_counts`` saturates bin N0 - 1 of bank 0, the last bin of a period-0 histogram, at 1,024 and at 2,048
bins. With the saturation test of the filter lane left off that bin, in a copy of the RTL outside the repository,
``bin_counts`` fails at both sizes while ``saturated_bit,same_word`` passes.

Bit 41 of a result word is 1 in both words of a macropixel when a count in bins 0 to N - 1 of one of its three
histograms reached 65,535 in the frame, and 0 in an empty word (interface sections 5.1 and 5.2). The bit came with
release 1.3 as a functional ECO, so its testbench and model are a patch, ``eco/bench.patch``, which ``make
eco-sources`` applies to a copy of ``tb/`` and ``model/`` with the RTL patch. The testbench of ``tb/`` stays that of
release 1.2 and passes on its RTL, and the patched testbench is the one that the ECO's sign-off runs and CI check. The model
derives it for every word from the frame's counts on each possible configuration. The monitor compares every
result word whole, so every run checks the bit, and most check that it is 0.

Two tests bring a count to 65,535, and between them every period has one. In ``same_word`` bin 400 of bank 5 and bin
200 of bank 8 (period 2 of macropixels 1 and 2) reach it in frame 10, and all four words of those macropixels must
carry the bit. The test ``saturated_bit`` runs three frames on the same returns, two in every macropixel but
macropixel 2, which has one and so an empty second word. In frame 51 bin 999 of bank 7, the last bin of period 1 of
macropixel 2, reaches 65,535 and bin 0 of bank 5 (period 2 of macropixel 1) reaches 65,534, so only the first word
of macropixel 2 may carry the bit. Frame 52 holds the returns without the two counts, and no word may carry the bit.
In frame 53 bin 0 of bank 0 (period 0 of macropixel 0) reaches 65,535 and bin 1,023 of bank 9, the last bin of
period 0 of macropixel 3, reaches 65,534, so both words of macropixel 0 must carry the bit and no other word may.
Bin 0 of bank 0 is the first count that the scan reads, so a clear of the flags that comes late loses it (Table 6).
Both tests count the words that carry the bit and fail unless they are the ones named here, so a change of traffic
that loses a saturated word does not pass unseen.

Frames 51 and 53 take about 141,000 cycles each, nearly all of them the 131,069 photons of the two counts at one
every two cycles into each bank, and the test ``saturated_bit`` takes about 293,000. Frame 53 adds 140,565 core
cycles to the bench (1,480,524 before, 1,621,089 after) and 47% to the instructions of the run
``saturated_bit,same_word``, which took 5.0 to 7.3 s of processor time without it. The sign-off command's bench
check was run six times on RTL that sets the bit, each time right after a run of the testbench without frame 53, on
a machine shared with other work. The runs took 30.8 to 39.3 s in all, against 30.9 to 35.1 s without the frame, and
4.5 s more on average. Under such load the bench comes close to the 40 s that design.json allows.

On the RTL of release 1.1, which gives 0 in bit 41, both tests fail at the first word of a saturated macropixel.
The run ``saturated_bit,same_word`` stops at:

.. code-block:: text

   frame 51 word 4: got 00338834c40005f0 (frame 51 mp 2 idx 0 empty 0 conf 2 sat 0 range 3377 amp 1520),
   expected 00338a34c40005f0 (frame 51 mp 2 idx 0 empty 0 conf 2 sat 1 range 3377 amp 1520)

Table 6 gives the faults of the bit that the two tests were run against, each in a copy, outside the repository,
of RTL that sets the bit as the interface defines it. On that RTL every run passes, and each fault fails the run
``saturated_bit,same_word`` alone.

.. table:: Table 6. The saturated bit against bad designs

   ==================================================  ================================================
   Fault                                               Outcome
   ==================================================  ================================================
   Bit set in the empty word of a saturated            ``saturated_bit`` fails at frame 51, word 5
   macropixel
   Flags not cleared when a scan starts                ``saturated_bit`` fails at frame 52, word 4
   Flags cleared 16 cycles after the scan starts       ``saturated_bit`` fails at frame 53, word 0
   A count of 65,534 taken as saturated                ``saturated_bit`` fails at frame 51, word 2
   Bit in the first word of a macropixel only          ``saturated_bit`` fails at frame 53, word 1
   Macropixel of a histogram taken as its number       ``saturated_bit`` fails at frame 51, word 4
   modulo 4
   Period-0 histograms left out                        ``saturated_bit`` fails at frame 53, word 0
   ==================================================  ================================================

Lane h mod LANES scans histogram h (Serow-RUE specification, section 4.2). With two lanes, lane 0 meets a count
of 65,535 in periods 0 and 2 only (banks 0 and 8), and lane 1 in periods 1 and 2 only (banks 7 and 5). A flag that
one lane alone leaves out for one period can therefore still pass.

1.4 Long-range level
--------------------

The testbench and the reference model take the bin count of the level. With the bench define ``SEROW_LONG_RANGE``
(``design_lr.json``) the testbench instantiates ``serow_rue_lr`` and uses 2,048 bins, with the fields, read edges,
clear and BIST lengths of the Serow-RUE interface, section 11. Watchdogs and ring polls scale with the bin count,
because an apply pending behind a frame scan of 12,288 cycles outlasts the 2,000 ring cycles that were enough at
1,024 bins. The testbench measures the core period between two rising edges and plans its ring writes with it, since
the simulator rounds each half period up to the picosecond (a period of 6.667 ns runs at 6.668 ns).

Each check that came with the long-range level was seen to fail on a bad design, in a copy outside the repository:

.. table:: Table 6a. Long-range checks against bad designs

   ==================================================  ================================================
   Fault                                               Outcome
   ==================================================  ================================================
   One subtraction in the pairing reduction            ``bin_counts`` gives range 7,888 for the target
                                                       at 6,096 bins (row D1)
   Clear of half the words after a core reset          ``resets`` and ``bist`` fail: ev_ready high
                                                       1,541 cycles after the release
   March test of half the words                        ``bist`` fails: ev_ready low 15,366 cycles, not
                                                       30,720 to 40,000
   Saturation test left off bin N - 1 of period 0      ``bin_counts`` fails at both sizes
   Old testbench at +period_ns=6.667                   ``ready_race`` fails its own plan (CONTROL write
                                                       taken at cycle 114268, planned for 114269)
   ==================================================  ================================================

All twelve runs pass on both levels, serow_rue at 6.666 ns and serow_rue_lr at 7.5 ns, and at 6.667 ns on
serow_rue in a copy of design.json. The bench check reports about 80 s for all runs together at each level, the
run ``workload`` 35 to 55 s at 1,024 bins and 38 s at 2,048.

1.5 Port outputs through a reset
--------------------------------

From a reset's third edge on, the domain's ``ev_ready`` and ``res_valid``, or ``ring_out_valid``, must be sampled
low by the neighbours (Serow-RUE interface, section 8.1). The run ``reset_ports`` samples each of them where a
neighbour's capture needs it settled, at t + A - B - 0.25 ns for the edge at time t at the clock port. B is the
output budget of the integration notes, section 4 (2.7 ns for ``ev_ready``, 3.4 ns for ``res_valid``, 16 ns for
``ring_out_valid``), 0.25 ns the setup uncertainty, and A the mean clock arrival at the block's registers, given
as ``+core_arrival_ns`` and ``+ring_arrival_ns`` (0 by default, for the RTL). Each output must be 0, neither 1 nor
X, at its point of the third edge and of every later edge until the release takes effect, and must be high when
the reset is asserted.

The run first holds a frame's results at the east port with ``res_ready`` low until ``ev_ready`` opens again,
then asserts the core reset for six edges. It then sends five packets for later slices back to back through the
ring node and asserts the ring reset for six ring edges among them. For each output it prints the time of the
fall at the pin and the point of the third edge, both counted from the ideal second edge, and the number of
points at which the output was not low (``FIGURE reset_fall_ev_ready_ns``, ``reset_point_ev_ready_ns`` and
``reset_misses_ev_ready``, and likewise for the others). On the RTL every fall comes at the second edge, 0.000 ns,
against points of 3.716, 3.016 and 23.750 ns at 6.666 ns (4.550, 3.850 and 23.750 ns at 7.5 ns). The run takes
11,921 core cycles on ``serow_rue`` and 21,054 on ``serow_rue_lr``, 0.2 s in Verilator. With the arrivals given as
-4 and -24 ns, which put every point of the third edge before the second, it fails on all three outputs.

``make check-reset-ports`` runs it on the routed netlist with the delays of the slow and fast corners (section 4).

2. Coverage
===========

On the RTL of the long-range change both levels reach 99.53% of the lines (1,063 of 1,068) and 98.85% of the
branches (430 of 435), with the points of Table 7 at their new lines.

In the release runs of release 1.0 (records 07 and 08) all runs together reach 99.5% of the RTL's lines (1,014 of
1,019) and 99.1% of its branches (427 of 431). The testbench of commit ``678aa87`` reaches the same points (section 3
gives the command). On the clock-gated RTL of release 1.1 (commit ``7dd843b``, record 09) they reach 99.5% of the
lines (1,030 of 1,035) and 99.1% of the branches (425 of 429). The testbench with the hold rule of section 1.1
(commit ``29e1fb7``) reaches the same points on the same RTL, in its own run of
``signoff run signoff/serow_rue.toml --only lock,design,bench,coverage,mutants -j 4`` with its own output folder.
Table 7 lists what is not reached and why, the same points in both releases.

.. table:: Table 7. Points not covered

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

On the RTL of the long-range change the default draw catches 27 of 30 mutants and 17 of 20 in control logic on
serow_rue, and 27 of 30 and 19 of 20 on serow_rue_lr. The survivors on serow_rue are rows of Table 9 at new lines.
The four on serow_rue_lr cannot be seen at the ports: a BIST address bit inverted on one macro only reorders the
BIST's accesses and the kit's model has no faults, extra loads of the read path's mouth registers are never used,
and ``write_valid`` and ``list_done`` without reset are cleared at the first edge in reset, because their clock
gate is open while they are high. The second draw (``--seed 2``) passes on serow_rue (27 of 30, 18 of 20) and misses
the bar on serow_rue_lr with 24 of 30 (section 5).

The mutant check was run for both draws on the tree before and after the new checks, each with its own output
folder:

.. code-block:: text

   signoff run signoff/serow_rue.toml --only mutants -j 4
   signoff run signoff/serow_rue.toml --only mutants --seed 2 -j 4

Table 8 gives the figures. The default draw is the one that ``signoff run`` uses. Before the new checks the second
draw missed the first bar by one mutant. It now passes both bars. No draw, seed or module was changed to get there.

.. table:: Table 8. Mutants caught

   ===============  ========  ==================  ===============  ===============
   Draw             Commit    Bench               All (bar 85%)    Control (70%)
   ===============  ========  ==================  ===============  ===============
   default          cb96ee3   before              27 of 30, 90%    16 of 20, 80%
   default          8e8d22a   after               27 of 30, 90%    16 of 20, 80%
   ``--seed 2``     cb96ee3   before              25 of 30, 83.3%  18 of 20, 90%
   ``--seed 2``     8e8d22a   after               26 of 30, 86.7%  18 of 20, 90%
   ``--seed 2``     fc9a01d   after, fixed RTL    26 of 30, 86.7%  18 of 20, 90%
   default          64a3598   release, run 07     27 of 30, 90%    15 of 20, 75%
   default          678aa87   queue rule, send    27 of 30, 90%    15 of 20, 75%
   ``--seed 2``     678aa87   queue rule, send    26 of 30, 86.7%  18 of 20, 90%
   default          21e71b3   release, run 08     27 of 30, 90%    15 of 20, 75%
   default          7dd843b   release, run 09     26 of 30, 86.7%  17 of 20, 85%
   ``--seed 2``     7dd843b   clock gates         26 of 30, 86.7%  18 of 20, 90%
   default          29e1fb7   hold rule           26 of 30, 86.7%  17 of 20, 85%
   ===============  ========  ==================  ===============  ===============

The rows of commit ``678aa87`` are the testbench with the model's queue rule and the fixed send task (sections 1.1 and 1.2), on
the RTL of the release, run with coverage and each with its own output folder:

.. code-block:: text

   signoff run signoff/serow_rue.toml --only coverage,mutants --out build/so_mut -j 4
   signoff run signoff/serow_rue.toml --only coverage,mutants --seed 2 --out build/so_mut2 -j 4

Both draws catch the same mutants as before, and the survivors are those of Table 9.

The row of commit ``29e1fb7`` is the testbench with the hold rule of section 1.1, on the RTL of release 1.1, from
the run of section 2. It gives the figures of the release run, and its seven survivors are all listed in Table 9.

The ingress change after freeze moved the default draw. Its new mutant of ingress (``opening`` inverted) is
caught by ``ready_race``, and a mutant of the hold in ``cfg_sync`` now survives (Table 9).

In the second draw the command set aside one mutant of each group by its own rule and drew another: a clock gate's
test enable held low (the data gate of bank 0) and the scan read's address branch taken in every cycle
(``scan_seq.sv:185``). Two mutants of the default draw were proved equivalent by the command.

Earlier cases had killed three survivors of the first tests: a falling edge across the wrap (``tail_peak``), early
period-2 peaks retested at an even position (``pending_position``), and a second BIST request with a frame start
waiting (``cfg_hold`` in the port block). The new checks killed one more. With ``peak_stale[2]`` stuck at 1 in lane 0's pending mask, slot 2 is retested again and
again and hides a stale slot 3, which then leaves through the held path of the pairing unit. The results stay
right, but the words of macropixel 0 arrive at A(m) + 20 and A(m) + 21, two edges late and still inside the bound.
The exact arrival check fails it in run ``pairing``, in the frame of early period-2 peaks (frame 130).

Table 9 gives every survivor that remains, with its outcome. One is proved: ``make prove-scan-addr`` (Table 10) shows
by induction that ``scan_seq`` with an unreset scan address matches the original in every other register and
output, and in the address in every cycle in which a bank samples it. The macro takes the scan address only in
such cycles, since an event access replaces it and the macro ignores its address while A_MEN is low. The other
reasons are arguments from the structure and the schedule, not proofs.

.. table:: Table 9. Surviving mutants

   ==============================  ========  ========================================================================
   Survivor                        Draw      Outcome
   ==============================  ========  ========================================================================
   pairing.sv:237, held_request    default   The extra retests only retest held entry 0, which is always stale and
   at 1                                      retested anyway. With an empty period-1 list the store never steps, so
                                             none fires
   pairing.sv:276, held_half       default   Held entries come only from the period-1 lists of macropixels 0 and 2,
   compare at 1                              and are retested early in the next slot. The period-2 list of that
                                             macropixel closes later and replaces the period-2 vector
   pairing.sv:272, closed_owner    seed 2    Lists held with stale entries are the period-1 lists of macropixels 0
   of period 1 at 1                          and 2, which lane 1 closes anyway. Lane 0 retests the stale first
                                             peaks of its lists before they close
   pairing.sv:322, lane 1's        seed 2    Lane 1's open period-1 lists share a slot with their period-0 list, so
   target half at 1                          its store cannot start for them until the edge at which they close.
                                             Its period-2 lists already take half 1
   peak_picker.sv:318,             default   The extra request only delays held retests owned by lane 1, which run
   retest_valid in lane 1                    while lane 1 has a period-0 list open and makes no requests
   egress.sv:66, entry 7           default   push_data changes only with a push. Entry 7 is read only after a
   written every cycle                       frame's last push, and the next frame pushes only into an empty FIFO
   mbist_ctrl.sv:75, op_read       default   The March test keeps its length and only reads nothing. The kit's SRAM
   without its reads                         models have no faults, so the test passes in both, and no port can
                                             make a macro faulty
   sram_256x64.sv:29, A_BIST_REN   default,  A_BIST_REN high during the BIST's writes makes the macro write through
   at 1 (bank 7, bank 9)           seed 2    to its output. The read data register beside it loads only after a
                                             read that the BIST controller issues, and each pass ends with reads
   hist_bank.sv:175 and 207,       seed 2    The macro reads, and the read data register loads, in every cycle. The
   extra reads (banks 5, 7)                  read-modify-write and the read path sample that register only in the
                                             cycle after their own read, when it holds that read's data
   hist_bank.sv:107, wait_valid    seed 2    The bank's gated clock runs while wait_valid is high, so the first
   without reset (bank 7)                    edge in reset clears it. The rest of the pipeline and the queue are
                                             reset, so nothing reaches the macro or the ports
   scan_seq.sv:231,                default   Proved: ``make prove-scan-addr``
   scan_addr_lane without reset
   peak_picker.sv:238,             default,  The mutant changes a list only when the peak at bin 0, decided last,
   ``last_seen && tail_first`` at  1.1       has the amplitude of the lowest of four listed peaks, a tie that no
   0 (lane 0)                                histogram of the bench holds. The unit bench of ``make
                                             check-peak-ties`` (section 4) streams three histograms with bin 0
                                             tied and rejects the mutant
   cfg_sync.sv:370, hold after a   default,  After a load alone the hold stays one cycle longer, and ev_ready rises
   fire inverted                   run 07    one cycle later. After a load with a BIST due it falls for one cycle,
                                             so a waiting frame start can be taken before the BIST, which then
                                             runs after the frame. The interface bounds neither, and both outcomes
                                             are allowed (section 6.4 and Table 9). Since the ingress change a
                                             frame start taken as the hold rises keeps ev_ready high, which hid the
                                             case that had caught this mutant before
   ==============================  ========  ========================================================================

The new checks add no simulated cycles, and the whole bench still takes 15 to 25 s in Verilator. Every run also
passes in the simulator.

4. Own checks
=============

The checks of Table 10 stand beside the sign-off command, each run by ``make NAME`` and each seen to reject the bad
cases under ``tests/cases/``. Figures are from ``make signoff`` of the release run at commit ``7dd843b`` (Serow-RUE
runs, record 09), which runs every check but fault-coverage and check-tools-present. Fault-coverage was run by hand
on the same netlist, and check-tools-present runs in ``make ci``. The figures of release 1.0 (record 08) are given
where they differ.

.. table:: Table 10. Own checks

   ===================  ======================================================  ========================================
   Check                Method                                                  Figure
   ===================  ======================================================  ========================================
   check-scan           Chains traced from each scan_out through the final      8 chains of 901 or 902 flops, all
                        netlist, then a shift of a pattern through all eight    2,055 bits compared match (2,049 bits
                        in simulation with the kit's cell models                in release 1.0)
   check-xprop          Four-state simulation from an unknown start, of the     Control outputs known over 2,005 core
                        RTL and of the final netlist                            and 373 ring edges after reset
   check-floorplan      Placed design against utilization, halos, pin           55.1% (54% + 3 points), 8 chains of
                                                                                901 or 902, 2,400 SRAM supply pin
                                                                                shapes strapped (55.2% in release 1.0)
                        sides, macro orientation and pairing, chains,
                        layers and the straps over the SRAM supply pins
   check-clock-ir       Static drop at every clock-tree cell, from the sign-    2.10 mV on VDD and 2.47 mV (0.21%) on
                        off command's per-pin voltages                          VSS, worst of 2,057 cells (2.40 mV of
                                                                                1,997 in release 1.0)
   check-modes-power    Power of two frame scans, the clear after reset, a      Passes: scans 79% and 80% of the peak
                        BIST run and the busiest windows of the random and      load (19.45 and 19.58 against
                        saturate runs against the peak load, from netlist       24.60 mW); clear 84%, BIST 80%, random
                        simulations, the sign-off command's timer and counted   56%, saturate 74%. Failed in release
                        SRAM accesses                                           1.0 with both scans at 107%
   check-window-ir      Static drop of each rail in every pass of two SRAMs of  1.84 mV (0.15%) on VDD and 2.14 mV
                                                                                (0.18%) on VSS, clock-tree cell
                                                                                2.14 mV, all in the clear; peak load
                                                                                3.16 and 3.24 mV against the command's
                                                                                3.16 and 3.25 mV (2.50 mV in the clear
                                                                                in release 1.0)
                        the clear and the BIST, each SRAM at its counted
                        power, and in the peak-load window priced as the sign-
                        off command prices it
   check-deep-counts    The bench's workload run on the RTL with its whole      Both pass with 12 arrays compared;
                        build-up and on the final netlist with +preloaded:      bits 9 to 15 make 1.00 transitions a
                        every array read back against the model after the       pin an event on A_DOUT, rd_data and
                        window, every bit of every count toggling on A_DOUT,    A_DIN, 0.99 to 1.00 on forward_count
                        A_DIN, rd_data and forward_count                        (release 2.1)
   prove-scan-addr      scan_seq against its copy with an unreset scan          Proved by k-induction in run 09, as at
                                                                                80a9da1; the bad case fails at step 43
                        address, in a formal proof (section 3)
   check-peak-ties      Unit bench of one peak picker: three period-0           3 lists match the rule in run 09; the
                                                                                copy with candidate_first stuck at 0
                                                                                gives 2 of 3 lists wrong
                        histograms of 512 bins with bin 0 tied to the lowest
                        of a full list, tied inside an open list and one
                        below, each list held to the interface's peak rule
   check-tools-present  The presence check of every program and Python module   Rejects an empty Python environment
                        that the targets use, run with a program or a package   (module matplotlib missing) and a
                        taken away                                              path without the SAT solver
                                                                                (program yices-sat missing)
   fault-coverage       Capture model of the final netlist against eight        55,400 bits match (55,192 in release
                        patterns loaded, captured and unloaded through the      1.0), the bad case differs in 2
                        chains in simulation (section 6)                        bits
   check-timed-power    The final netlist simulated with the routed delays:     Release 2.1: glitches add 6.0% to the
                        three windows at the typical corner, timed and without  cells of the peak load (25.58 against
                        delays, each placed by a whole run of its own and       24.95 mW), 0.6% and 1.0% to the
                        priced alike, and the workload and random runs at all   scans. Both corners pass, every notice
                        three corners, judged by the bench and by their         explained. The bad case fails the
                        timing-check notices against the crossings and the      bench
                        power-up reset
   check-timed-ir       Static drop of each rail at the peak-load window of     At 6.667 ns (layout of ec80130): timed
                        check-timed-power, timed with its counted SRAM          3.14 mV on VDD and 4.33 mV on VSS at
                        accesses and without delays at the command's pricing,   28.43 mW, against 3.10 and 4.29 mV
                        each held to the limits at its own power                without delays. The bad case is
                                                                                rejected
   check-reset-ports    The run reset_ports on the final netlist with the       Run 26, slow corner: the fall of
                        routed delays of the slow and fast corners, each        res_valid 5.327 ns after the second
                        output's budget point counted from the mean clock       edge against its point at 5.869 ns on
                        arrival that the SDF's session measures without         serow_rue, 4.871 against 6.514 ns on
                        derates (section 4.4)                                   serow_rue_lr. The bad case is rejected
   ===================  ======================================================  ========================================

Two reports of ``make`` stand beside these checks and judge nothing. ``make gating-table`` gives the register groups
of Table 8 of the Serow-RUE specification from the netlist dumps of ``check-modes-power``, and it refuses a scan dump
in which one flop's output net was renamed (``tests/cases/gating_table_q_net_renamed.sed``). ``make gate-margins``
lists the worst setup and hold slack into each clock gate's enable from the sign-off timing, with its rank among all
endpoints.

The mode powers are estimates. Every window, the peak load included, is priced by the timer that the sign-off
command uses, from the final DEF with sign-off's extracted parasitics at the typical corner, and the SRAMs are
charged for their counted accesses at the Liberty energies, because the timer's own SRAM power reads 5.5 mW where
the counted accesses give 15.1 mW. The peak load then reads 24.60 mW against the command's 24.81 mW in release 1.1
(26.09 against 26.30 mW in release 1.0). In release 1.0 both frame scans were above the peak load, at 27.82 and
27.96 mW, because the filter lanes, peak pickers and read mux clocked every register in every cycle of the scan.
With the clock gates of release 1.1 (Serow-RUE specification, section 8.1) they draw 19.45 and 19.58 mW, 79% and 80%
of the peak load, and the check passes. ``make signoff`` still runs the sign-off command's power and IR checks over
both frame scans. There the worst drop is 2.24 mV on VSS and 2.12 mV on VDD at 22.18 mW over the workload's
histograms, and 2.25 and 2.13 mV at 22.38 mW over noise (Serow-RUE specification, section 15.3).

The sign-off command adds one power figure to every SRAM, so it cannot solve the clear and the BIST, in which two
macros draw 8.46 or 7.54 mW while ten idle. ``make check-window-ir`` solves both rails for each of their six passes,
with the cells priced by the timer from the same netlist dumps and each SRAM at its counted power, and holds every
pass to 1.6% a rail and 1.2% at the clock-tree cells. It solves the peak-load window as well, priced as the command
prices it, and comes within 0.035 mV of the command's voltage at every cell pin. It was first run on the layout
and dumps of run 07, then inside ``make signoff`` of run 08 with the same figures, and inside that of run 09 on the
layout of release 1.1. Its figures and the worst pass of each window are in the
Serow-RUE specification, section 15.4. It rejects its three bad cases: a busy SRAM at thirty times its power, a VSS
tap removed from the sources and the VSS rail left out of the solves. The check takes about 19 minutes with four
threads, most of it in the 26 solves of the design and the 26 of the hot SRAM case.

4.1 Release 2.0
---------------

On the layout of release 2.0 (Serow-RUE runs, record 15, commit ``16953de``) every check of Table 10 passes again,
each with its bad cases rejected, and three more stand beside them. The figures below come from ``make checks`` on
the development build of the same commit, whose layout is the fresh clone's byte for byte.

- check-scan: 8 chains of 909 flops, 2,048 bits compared, the 58 spare flip-flops shifting through their gates.
- check-xprop: control outputs known over 2,005 core and 373 ring edges after reset, on the RTL and the final
  netlist.
- check-floorplan: 55.6% utilization at placement, 8 chains of 909, 2,400 SRAM supply pin shapes strapped.
- check-clock-ir: 1.75 mV on VDD and 1.95 mV (0.16%) on VSS, worst of 2,374 clock-tree cells.
- check-modes-power: peak load 23.24 mW priced alike; frame scans 87% and 87%, clear 91%, BIST 87%, random 58%,
  saturate 77% of it.
- check-window-ir: 3.54 mV on VDD and 4.04 mV (0.34%) on VSS in the peak window, worst clock-tree cell 2.04 mV in
  the clear, 1.88 mV on VDD and 2.04 mV on VSS over the passes of the clear and the BIST.
- check-deep-counts: every upper-bit pin of every count toggles, 0.87 to 1.00 transitions a pin an event; 24.03 mW,
  103% of the peak load priced alike, with 3.87 mV on VDD and 4.08 mV on VSS at that load.
- check-spares (new for the cover of section 17.2 of the specification): the farthest spine cell lies 107.9 um from
  a group (limit 130 um), every other cell within 150.2 um (limit 155 um). It rejects a copy without the
  south-west group and one without spine group 40.
- prove-bank-gating (new): the bank with its datapath gates equals the ungated bank at its outputs and macro pins
  in every cycle from reset, by k-induction. It rejects the read-side and write-side gates opened one cycle late.
- prove-scan-addr and check-peak-ties pass as in release 1.1.
- spare-trial (a report, new): the compares of release 1.3 mapped onto the spares of the layout, with the gates
  that a patch must open, and a copy with a spare gate renamed is refused.
- check-timed-power (new, run on the release 2.0 build alone): the glitch shares of the peak-load window and the
  frame scans (Serow-RUE specification, section 15.5, Table 29), the timed peak-load window at 23.59 mW against the
  sign-off command's 23.47 mW, and the whole workload and random runs at both corners. The fast corner passes with
  0 and 3 notices, the 3 at the synchroniser of ``u_cfg_sync.core_running``. The slow corner fails (section 5).
  The bad case ``timed_power_arc_stretched``, the clock-to-output of ``u_ingress.port_data[20]`` at 8 ns, gives
  wrong results in the fast workload run and is rejected.

4.2 Release 2.1
---------------

Release 2.1 keeps the netlist and layout of release 2.0 and changes the testbench's peak-load run. The figures below
come from ``make checks`` inside the ``make signoff`` of the fresh clone of ``f1d9988`` (Serow-RUE runs, record 18),
in which every check of Table 10 passed with its bad cases rejected.

- check-scan, check-xprop, check-floorplan, prove-scan-addr, check-spares, check-peak-ties and prove-bank-gating
  give the figures of release 2.0 (section 4.1), since they do not use the peak-load run.
- check-clock-ir: 1.96 mV on VDD and 2.22 mV (0.18%) on VSS, worst of 2,374 clock-tree cells, at the new peak load.
- check-modes-power: peak load 24.95 mW priced alike; release 2.0's stimulus (``low_counts``) 93%, frame scans 81%
  and 81%, clear 85%, BIST 81%, random 54%, saturate 72% of it. Its new bad case ``modes_power_hot_scan`` (a frame
  scan at 96%, above the 95% of the scans) is rejected.
- check-window-ir: 4.35 mV (0.36%) on VDD in the peak window priced as the command prices it, against the command's
  4.37 mV; 1.88 mV on VDD and 2.04 mV on VSS over the passes of the clear and the BIST, worst clock-tree cell
  2.04 mV in the clear.
- check-deep-counts, now the check of the testbench's own ``workload`` run: both the RTL run with its whole
  build-up and the netlist run with ``+preloaded`` pass with all twelve arrays compared. Bits 9 to 15 make 1.00
  transitions a pin an event on A_DOUT, rd_data and A_DIN of the netlist and 0.99 to 1.00 on forward_count. It
  rejects ``deep_counts_upper_held`` (counts to 255, no upper bit toggling) and ``deep_counts_arrays_undrained``
  (arrays read back before the last writes).
- check-timed-power: glitches add 6.0% to the cells of the peak-load window, 25.58 against 24.95 mW priced alike,
  and 0.6% and 1.0% to the frame scans (Serow-RUE specification, section 15.5, Table 29). The ``workload`` and
  ``random`` runs pass the bench at the slow and fast corners. At the slow corner each gives 105 notices, all before
  the clear that follows the power-up reset; at the fast corner ``workload`` gives none and ``random`` 3, at the
  synchronizer of ``u_cfg_sync.core_running``. The bad case ``timed_power_arc_stretched`` is rejected.
- spare-trial (a report, not part of ``make signoff``): ran to its end on this layout at ``d2922a5`` with the net
  of ``u_scan_seq.state[1]`` split through a spare buffer, and refused its six bad cases (Serow-RUE runs, record
  17).

4.3 Release 3.0
---------------

Release 3.0 runs the core clock at 6.666 ns on a new netlist and layout (Serow-RUE runs, record 19). The figures
below come from ``make checks`` run at ``0ae188e`` on the build of the fresh clone of ``b4fdae1``, in which every check
of Table 10 passed with its bad cases rejected, and from the same checks on the development build, whose layout
hashes equal to the clone's.

- check-scan: 8 chains of 916 or 917 flops, 2,052 bits compared.
- check-xprop: control outputs known over 2,005 core and 331 ring edges after reset, on the RTL and the final
  netlist, with both resets low together for five ring edges (section 5).
- check-floorplan: 55.6% utilization at placement, 8 chains of 916 or 917, 2,400 SRAM supply pin shapes strapped,
  every constant net on a local tie cell. Its three new bad cases (a buffered, an overloaded and a distant tie net)
  are each rejected.
- check-clock-ir: 3.06 mV on VDD and 3.28 mV (0.27%) on VSS, worst of 2,371 clock-tree cells, which are also the
  worst cell pins of the block.
- check-modes-power: peak load 32.75 mW priced alike, SRAMs counted with their input pins; ``low_counts`` 92%,
  frame scans 70% and 70%, clear 74%, BIST 70%, random 52%, saturate 67% of it. Its new bad case, a dump without the
  SRAMs' data pins, is rejected.
- check-window-ir: 3.01 mV on VDD and 3.26 mV (0.27%) on VSS in the peak window priced as the command prices it,
  against the command's 3.06 and 3.28 mV; 2.70 mV on VDD and 3.06 mV on VSS over the passes of the clear and the
  BIST, both in the clear's first pass.
- check-deep-counts: both runs pass with all twelve arrays compared. Bits 9 to 15 make 1.00 transitions a pin an
  event on A_DOUT, rd_data and A_DIN of the netlist and 0.99 on forward_count.
- check-spares: 875 spares in 115 groups with 13 clock gates and 301 tie cells, 1.74% of 50,314 standard cells;
  the farthest spine cell lies 107.5 um from a group.
- prove-bank-gating: the bank with its new mask and data enable registers equals the ungated bank, and both
  registers equal the write stage, by k-induction.
- prove-scan-addr and check-peak-ties pass as before.
- check-timed-power: glitches add 7.2% to the cells of the peak-load window (12.37 against 11.48 mW), 0.88 mW of it
  in the bank datapath, and the timed SRAM pins add 1.68 mW at the Liberty's pin energies, so the timed window
  comes to 35.33 mW priced alike, 108% of 32.75 mW without delays and 107% of the command's 33.10 mW. The frame scans
  gain 0.6% and 1.0% in their cells. The ``workload`` and ``random`` runs pass at the typical, slow and fast corners,
  with 31, 52 and 23 and with 130, 210 and 86 notices, each at the power-up reset or at the synchronizer of
  ``u_cfg_sync.status_ack``. The timed netlist runs one cycle behind the RTL in the ``workload`` window and none in
  the scan of ``random``. The bad case ``timed_power_arc_stretched`` is rejected.
- check-timed-ir (new): 3.16 mV on VDD and 3.41 mV (0.28%) on VSS at the timed peak load, worst clock-tree cell the
  same, against 3.01 and 3.26 mV without delays at the command's pricing. Its bad case, the SRAMs at thirty times
  their power, is rejected.
- Mutants: 27 of 30 and 17 of 20 caught, every survivor one of Table 9. Coverage 99.5% of lines and 98.8% of
  branches.
- spare-trial (a report): runs to its end on this layout with the net of ``u_scan_seq.state[1]`` split through a
  spare buffer and two clock gates opened. Two of its bad cases named the loads of the release 2.1 layout and
  changed nothing on this one, so the trial failed once; they now name the loads of this layout and are rejected.

4.4 Handshake outputs through a reset
-------------------------------------

``make check-reset-ports`` runs ``reset_ports`` (section 1.5) on the final netlist with the SDF of the slow corner
(maximum delays) and of the fast corner (minimum delays), which ``make check-timed-power`` also uses, and drives
the ports 3 ns after each edge as that check does. The mean clock arrivals come from the session that writes each
SDF, with the derates at 1.0 as in the SDF. Each run must pass the bench, take its SDF whole and print the three
figures of every output. Its bad case ``reset_ports_late_fall`` finds the cell that drives ``res_valid`` through
the wire that ends at the port and makes its fall 3 ns later in the slow SDF. The check requires that run to miss
the point of ``res_valid``, which the design's own run meets.

Two changes of the SDF came with the check. The timer now times the reset arcs of the registers, since it wrote
every RESET_B to Q arc as 0.0 ns before, and a reset reached the register outputs with wire delay alone (0.403 ns
on the ``res_valid`` register at the slow corner). The copy for the simulator also raises a wire to an output port
that is shorter than half a picosecond to 1 ps, because the simulator drops such a wire and its summary then shows
the SDF taken in part (tools notes, section 7). On ``serow_rue_lr`` these were the eight wires to ``scan_out``, of
0.3 to 0.4 ps.

The three outputs leave their registers through a gate with the domain's synchronized reset (Serow-RUE
specification, section 10), so the fall that the check samples is the gate's path, which the sign-off command also
times with the output delays. Table 10a gives the figures of the layouts of run 26, counted from the ideal second
edge of each reset.

.. table:: Table 10a. Fall at the pin against the budget point, in ns

   ================  ===========  ===============  =================  =================  =================
   Level             Corner       Mean arrival,    ev_ready           res_valid          ring_out_valid
                                  core and ring    fall, point        fall, point        fall, point
   ================  ===========  ===============  =================  =================  =================
   serow_rue         slow         2.853, 1.356     5.563, 6.569       5.327, 5.869       3.225, 25.106
   serow_rue         fast         1.137, 0.556     2.157, 4.853       2.133, 4.153       1.316, 24.306
   serow_rue_lr      slow         2.664, 1.491     4.360, 7.214       4.871, 6.514       3.207, 25.241
   serow_rue_lr      fast         1.050, 0.610     1.701, 5.600       1.944, 4.900       1.313, 24.360
   ================  ===========  ===============  =================  =================  =================

Every output is low at every point at both levels and corners, and the bad case is rejected with ``res_valid``
falling at 8.327 ns (``serow_rue``) and 7.871 ns (``serow_rue_lr``). A run takes 5 to 6 s on ``serow_rue`` and 7
to 9 s on ``serow_rue_lr``, and the whole check about 20 to 30 s once the SDF is written. With the case's first
delay of 1 ns the check failed on ``serow_rue_lr``, whose ``res_valid`` falls 1.643 ns before its point, because the
case was accepted (Serow-RUE runs, record 26).

5. Known misses
===============

The run ``ready_race`` failed on the RTL as frozen at ``ebbc6cb``. When the hold of a pending configuration load or
BIST request rose at the edge that took a frame start, ``ev_ready`` fell for one cycle inside the frame with no bank
queue full, against interface section 3.4, and for two cycles when the start was taken one edge after the hold
rose. No event was lost. The run was landed failing, as a listed miss, and the RTL was then changed after freeze
for this reason alone: ingress now sees a frame start at its pins and keeps ``ev_ready`` high while a frame is
open or opening, and the hold falls again as before (specification section 3.3). On the changed RTL the run passes
at every case of Table 3, and the run ``random`` passes at seeds 1 to 24, 8 of which meet the race. Ignoring the
hold only while a frame is open was not enough, because the ``ev_ready`` register for the cycle after a start taken
one edge late has already been loaded from the hold.

``make check-modes-power`` failed on the layout of release 1.0, where the row ``modes_power`` of the open items
listed it. Priced like the peak load, the frame scan over noise drew 27.96 mW and the frame scan of the ``workload``
run 27.82 mW, both 107% of the peak load's 26.09 mW, in run 08. The RTL was changed after freeze for this reason
alone, with the clock gates of release 1.1, and the check passes in run 09 (section 4). The row has left the list.

``make fault-coverage`` failed once on the netlist of release 1.1 with 'atpg_nand_swapped changes nothing', because
its bad case named a gate of the release 1.0 netlist that synthesis no longer made. The check was right to fail. The
case was first renamed to the NAND gate of the new netlist, and now finds its gate from the register that the gate
drives (section 6.4), so that a change of the netlist needs no new case.

``make check-timed-power`` failed at the slow corner (1.08 V, 125 C) on its first runs on the layout of release
2.0. The workload run gave 8 wrong result words (frame 2 reported as frame 0) and the random run 40, because the
bench drove every input 2.0 ns after the clock edge at the port, while the clock reaches the west edge's registers
2.30 to 2.47 ns after it, so an input was taken one cycle early. The constraints let an input change only from the
mean clock arrival at those registers on (Serow-RUE specification, section 12.1), 2.34 ns at the slow corner, so
the bench was outside them there. 100 recovery notices and one setup notice under the power-up reset were not
explained either. The testbench now takes ``+drive_ns``, the check drives the ports 3 ns after each edge and puts a
notice before the clear that follows the power-up reset down to that reset, and the check passes in release 2.1
(Serow-RUE runs, record 16).

``make check-xprop`` failed on the final netlist in the first release run of release 3.0 (commit ``4fe172b``,
Serow-RUE runs, record 19): ``ev_ready`` was unknown from core edge 1,551 on, 457 samples, while the RTL passed. The
check released the core reset after eight core edges and the ring reset after two ring edges, so at 6.666 ns the two
resets overlapped for about 53 ns, one ring edge, against the four ring cycles that the integration notes (section
5) require at power-up. The applied copy's valid flag was cleared only at 103 ns, after the core reset had ended,
so the core took the configuration while that flag was unknown, and the configuration copy, ``core_ready`` and the
hold of ``u_cfg_sync`` stayed unknown in the netlist. The check was wrong, not the design: it now holds both resets
low together for five ring edges, and passes on the RTL and the netlist with its bad case rejected.

The fall of ``ev_ready`` is checked against a bound from above (section 1.1). The monitor fails a fall inside a
frame while no queue can be full, but not one while a queue could be full and is not, which is why the run
``same_word`` misses the second design of Table 4. That the port closes behind a full queue is checked against
the model's ingress at the pace of the specification, in the cycle after the head waits, and not in the frames
whose configuration is not known yet (section 1.1).

The second mutant draw (``--seed 2``) misses the bar on serow_rue_lr with 24 of 30. Its seven survivors were read
and none was found visible at the ports: three act only in test mode (``~test_mode`` in ``bist_men``, the clock
mux's test input, ``bist_men`` stuck at 1), ``wait_count`` is set on entry to every state that reads it, the egress
entry written at the wrong pointer is the case of Table 9, the half chosen for a held retest does not matter since
only period-1 lists hold stale entries, and ``queue_head`` without reset is harmless because the tail follows the
head. At 1,024 bins the sign-off command set the test-mode mutants aside, and at 2,048 bins, one hierarchy level
deeper, it did not. No better test was written for them. The sign-off command runs the default draw, which passes.

6. Stuck-at fault coverage
==========================

The stuck-at fault coverage of the final netlist is measured by ``make fault-coverage``, outside CI. It builds the
capture-mode model of full scan from ``build/serow_rue/final.v``, or from the netlist that ``ATPG_NETLIST`` names,
and from the functions, flop and latch groups and clock-gate pins of the kit's Liberty (typical corner). It
simulates random patterns 64 at a time and gives every fault that they leave to a SAT solver on the fault's cone. A
capture check then runs some of the patterns through the scan chains of the netlist in the simulator, with the
kit's cell models, and compares every captured flop and output with the model. The run writes its report, fault
lists and patterns into ``build/serow_rue/atpg/``.

6.1 Capture model
-----------------

Table 11 gives how the model treats each part of the netlist in the capture cycle.

.. table:: Table 11. Capture model

   ==============================  ==================================================================================
   Part                            In the model
   ==============================  ==================================================================================
   Scan flops (7,209)              Q is a pattern input. The value taken at the capture edge is observed, through
                                   the unload of the chains.
   test_mode, scan_en              1 and 0. The hold of scan_en is read from the sign-off configuration's inserted
                                   scan ports.
   core_rst_n, ring_rst_n          1, inactive. In test mode the reset synchronizers pass them to the flops.
   test_clk, core_clk, ring_clk    One pulse on test_clk, the others still. The clock muxes, clock-tree buffers and
                                   inverters carry the pulse.
   Clock gates (106)               Pass the pulse while GATE or SCE is high. SCE is on scan_en, so in capture each
                                   gate follows its functional enable and a flop behind a closed gate keeps its value.
   Lockup latches (4)              Transparent
   SRAM outputs (768)              Unknown in every pattern
   SRAM inputs                     Not observed
   Tie cells                       Constants
   Primary outputs                 Observed before the capture edge
   ==============================  ==================================================================================

Patterns are simulated in three values, so that an unknown SRAM output never counts towards a detection. The solver
works on the same three-valued logic (two variables a node), so that every pattern it returns is confirmed by the
simulator, and the run stops if one is not. A stuck clock net, in either polarity, removes the pulse from the flops
behind it.

6.2 Faults and results
----------------------

Every pin of every standard cell of the final netlist (46,582 cells in release 1.1, counting the clock tree, buffers
and tie cells) carries a stuck-at-0 and a stuck-at-1 fault. The list is not collapsed. SRAM pins, filler cells and
output pins that the netlist leaves unconnected carry no faults. A fault that the patterns do not detect is given to
the solver once in the model above. If the solver proves it undetectable, it is tried again with the SRAM outputs
known and the SRAM inputs observed, then also with the holds of Table 11 free, which gives the cause. Faults held to
their stuck value, or cut off from every output, by a constant of the holds or of a tie cell are sorted without the
solver. A fault whose cone reaches more than 20,000 nodes is solved after all the others.

Table 12 gives the results of ``make fault-coverage`` on the final netlists of release 1.0 (commit ``64a3598``, run
at ``568a6b5`` and again on the build of run 08 with the same figures) and of release 1.1 (the build of run 09,
commit ``7dd843b``), and on the final netlist of the layout with spare cells (commit ``870e28c``, run at
``3a60c21``). For that netlist the table gives every class twice: over all faults, and with the faults of the spare
cells left out. The netlist of commit ``4de0e32``, which differs only in the names of the spare tie nets, gave the
same figures, with one redundant and one aborted fault in each other's class.

.. table:: Table 12. Stuck-at faults

   ======================================  ===========  ===========  ===========  ===========  ============================================
   Class                                   Release 1.0  Release 1.1  Spare        Spare        Meaning
                                                                     cells, all   cells left
                                                                     faults       out
   ======================================  ===========  ===========  ===========  ===========  ============================================
   Detected by random patterns             272,523      266,936      270,327      270,067      In 25,600 random patterns
   Detected by solver patterns             15,424       15,926       15,132       15,132
   Scan path, detected by the chain test   16,606       15,726       16,638       16,534       SCD pins and the buffers, inverters and
                                                                                               lockup latches of the chains. The capture
                                                                                               cycle never selects them, and every shift
                                                                                               does (check-scan, section 4).
   SRAM shadow                             16,794       16,312       16,740       16,740       Detectable only with SRAM data known or SRAM
                                                                                               inputs observed
   Tied                                    21,240       21,220       23,769       21,860       Held to the stuck value, or cut off, by
                                                                                               test_mode, scan_en, a reset or a tie cell
   Redundant                               802          856          2,298        857          Undetectable with every hold free
   Aborted                                 141          158          160          160          Stopped at the solver's limit of 20 s
   Total                                   343,530      337,134      345,064      341,350
   ======================================  ===========  ===========  ===========  ===========  ============================================

The SRAM shadow is mostly in the banks. It holds the read data registers (D, CLK and SCE of 768 flops, which only
capture SRAM outputs) and the address, write data and enable logic that ends at the SRAM pins, with the clock branch
of the read data gates. The largest tied groups are SCE stuck-at-0 (7,315 in release 1.1, every flop and clock gate)
and RESET_B stuck-at-1 (7,213). The chain test also detects SCE stuck-at-0, but the table does not count it there.
Every aborted fault reached the limit with its whole cone, after the faults with small cones had been solved.

Table 13 gives the figures that the run prints. Fault coverage is detected over all faults. Test coverage leaves out
the tied and redundant faults and counts the scan path as detected. Aborted faults count as neither.

.. table:: Table 13. Fault coverage figures

   =========================================  ==============  ==============  ==============  ==============
   Figure                                     Release 1.0     Release 1.1     Spare cells,    Spare cells
                                                                              all faults      left out
   =========================================  ==============  ==============  ==============  ==============
   Fault coverage, capture patterns           83.82%          83.90%          82.73%          83.55%
   Fault coverage with the chain test         88.65%          88.57%          87.55%          88.39%
   Test coverage                              94.73%          94.77%          94.70%          94.70%
   Patterns                                   5,689           5,674           5,613           5,613
   Run time, four threads                     20 min 21 s     24 min 9 s      27 min 42 s     27 min 42 s
   =========================================  ==============  ==============  ==============  ==============

The run prints the first three figures and the pattern count on its ``fault_coverage:`` line. In release 1.1, of the
5,674 patterns, 2,949 are random and 2,725 come from the solver (2,979 and 2,710 in release 1.0). They are the
patterns that were the first to detect a fault, in the order found, with no further compaction. The fault simulation
takes 1,408 s of the run time (26 s of it random patterns) and 18,350 solver calls. The capture check and its bad
case take about a minute each. The run of release 1.1 shared the machine with the sign-off run. In release 1.0 a
second run at commit ``b5db645`` gave the same figures, except that one fault was aborted there and proved redundant
in the other (801 and 142). Faults near the solver's limit can move between these two classes from run to run.
In the layout with spare cells 2,963 patterns are random and 2,650 come from the solver, and the fault simulation
takes 1,582 s and 18,430 solver calls, on a machine shared with a sign-off run.

Capture coverage and test coverage rise slightly in release 1.1. The coverage with the chain test falls by 0.08
points, because the scan path class holds 880 fewer faults on the re-stitched chains. Of the faults on the 30 new
clock gates and their enable logic, 51 are not detected. 30 are SCE stuck-at-0, tied like that of every gate. The
other 21 are redundant, on the gates of the ingress drop counters and skid buffer and of the BIST fail register
(``u_drop_gate``, ``u_skid_gate``, ``u_fail_gate``), among them GATE and SCE stuck-at-1. The next state of those
registers equals their value whenever the enable is low, so a gate held open changes no captured value. They account
for 21 of the 54 redundant faults added.

6.3 Spare cells
---------------

The faults of the spare cells are those on the pins of every instance whose name begins with ``spare_``, which
takes in the tie cells of each group. ``ATPG_SPARES`` sets the prefix, and an empty value leaves the second set of
figures out. The report then gives each class in two columns, and a second line follows the ``fault_coverage:``
line:

.. code-block:: text

   fault_coverage: 82.73% capture, 87.55% with the chain test, test coverage 94.70%, 5613 patterns
   fault_coverage without spare_*: 83.55% capture, 88.39% with the chain test, test coverage 94.70%, 3714 faults of 1030 cells left out

In the layout with spare cells the 772 spares and 258 tie cells carry 3,714 faults. The outputs of the spare gates
are unconnected and carry none. Table 14 sorts the spare faults by class.

.. table:: Table 14. Faults of the spare cells

   ============================  ======  ==============================================================================
   Class                         Faults  Pins
   ============================  ======  ==============================================================================
   Detected by random patterns   260     CLK, SCE stuck-at-1 and D stuck-at-1 of the 52 flip-flops, and the tie cells
                                         that hold their D
   Scan path                     104     SCD of the 52 flip-flops
   Tied                          1,909   Inputs and tie cells stuck at their tied value, RESET_B stuck-at-0 and its
                                         tie cell, SCE stuck-at-0, and Q of the flip-flops
   Redundant                     1,441   Gate inputs stuck at the other value, and the tie cells of the gates
                                         stuck-at-1
   ============================  ======  ==============================================================================

Leaving the spare cells out raises capture coverage by 0.82 points, to 83.55%. Test coverage does not change,
because most spare faults are tied or redundant and test coverage leaves both out. The Q pin of a spare flip-flop
drives only the SCD of the next flop in its chain. Its two faults are counted as tied, although every shift would
detect them, because the model marks only SCD and the cells between flops as the scan path. Without its spare
cells, the netlist holds 4,216 faults more than release 1.1. Only 2,337 of those are detected, and nearly all the
rest fall in the scan path, SRAM shadow and tied classes, so capture coverage is 0.35 points below release 1.1.

A spare that a metal-only ECO connects into the logic keeps its name, so the second set of figures leaves its
faults out as well. The coverage of the changed logic must then be read from the figures over all faults.

6.4 Capture check
-----------------

The check loads the first four random patterns and the first four solver patterns through the eight chains, with
the inversions of the chains taken into account, applies one capture edge with scan_en low, and unloads each
capture while the next pattern is loaded. A load takes 901 shift cycles in release 1.0, 902 in release 1.1 and 908
in the layout with spare cells. The outputs are compared before the capture edge and scan_out before every shift
edge. A bit that the model gives as unknown is not compared. In release 1.1 55,400 bits are compared and none
differs (55,192 in release 1.0 and 56,072 in the layout with spare cells).

The bad case ``tests/cases/atpg_held_window_swapped.toml`` names a register of the pairing unit
(``u_pairing.held_window[0]``), its pin ``D``, and a swap for each family of two-input gates, such as NAND2 to NOR2
and AND2 to OR2, at the same drive. ``scripts/atpg/swap_gate.py`` finds the cell that drives that pin, through
buffers, and builds it as the swapped cell in the simulated copy of the netlist only. The register keeps its name
through synthesis and layout, so a new netlist needs no new case. The target fails when the register, the driving
cell or a swap for its family is missing, and when the copy does not differ from the netlist. In release 1.1 and
in the layout with spare cells the gate is the NAND2 ``u_pairing._08437_``, built as a NOR2. The check rejects it
with 4 bits that differ from the model in the layout with spare cells. In release 1.1 the same gate, then named in
the case by its instance, gave 2 bits (4 bits in release 1.0, with the NAND gate of that netlist).

6.5 Release 2.0
---------------

On the final netlist of release 2.0 (build of commit ``16953de``, scripts of ``251a2aa``) the run gives 82.08% of
the faults in capture, 87.29% with the chain test and a test coverage of 94.50%, with 5,694 patterns, against a
test coverage of 94.71% in release 1.3. Without the 4,276 faults of the 1,176 spare and tie cells it gives 83.02%,
88.26% and 94.49%. Of 348,944 faults, 270,489 are detected by random patterns and 15,912 by the solver, 18,200 by
the chain test, 17,619 lie in the SRAM shadow, 24,082 are tied, 2,533 are redundant and 109 are aborted, 31 of
them not tried in the 30-minute limit. The capture check compares 55,584 bits and rejects its bad case in 5.

The test coverage falls by 0.21 points. The spare gates hold their flip-flops unclocked in capture, so the tied
``D`` inputs that release 1.2 tested are tied faults now. How much of the rest comes from the 36 bank gates was
not measured. Two steps of the run had to learn the
new netlist. The capture model took the antenna diode that the flow puts on ``core_clk`` for a data load of the
clock, and now leaves cells without outputs out of that rule. The gate ahead of ``u_pairing.held_window[0]`` is a
``nand2b_1``, whose counterpart ``nor2b_1`` names its pins otherwise, so the bad case now renames them.

6.6 Release 2.1
---------------

The fault coverage run was not repeated for release 2.1. Its final netlist has the hash of release 2.0's, and the
run does not use the testbench, so the figures of section 6.5 stand.

6.7 Release 3.0
---------------

On the final netlist of release 3.0 (the development build of commit ``4fe172b``, whose GDS, netlist and DEF hash
equal to the fresh clone's of Serow-RUE runs, record 19) the run gives 82.50% of the faults in capture, 88.22% with
the chain test and a test coverage of 94.78%, with 5,669 patterns, 0.28 points above release 2.0's 94.50%. Without
the 4,276 faults of the 1,176 spare cells and their ties it gives 83.44%, 89.19% and 94.77%. Of 351,442 faults,
274,401 are detected by random patterns and 15,528 by the solver, 20,108 by the chain test, 17,023 lie in the SRAM
shadow, 21,798 are tied, 2,535 are redundant and 49 are aborted, none left untried in the 30-minute limit. The
chains hold 916 or 917 flops, 7,332 in all, with the 60 mask and enable registers of the banks. The capture check
compares 56,000 bits and rejects its bad case in 4. The run took 29 minutes with four threads, beside the release
run.

The tied faults fall by 2,284 against release 2.0. The tree of buffers and inverters behind the single tie-high
cell, whose pins that cell held, is gone (specification, section 18), but the classes were not compared cell by
cell, so that is the likely cause, not a measured one.

7. Not run
==========

Only stuck-at faults were targeted. Transition-delay and path-delay faults were not, and there is no at-speed capture
with the core clock. The patterns are not compressed and are not written in a tester format, and only eight of them
were simulated on the netlist. The faults in the SRAM shadow need RAM-sequential patterns, which were not generated,
and the memory BIST reaches the macros only through their BIST ports. The three-valued simulation is pessimistic
where unknowns reconverge, so a few faults counted in the SRAM shadow may be detectable. The model assumes that the
one capture edge reaches both clock trees without a hold violation between them, which the shift mode's static
timing covers at the test clock.

Gate-level simulation with the routed delays ran for the peak-load window and both frame scans at the typical
corner and for the whole ``workload`` and ``random`` runs at the slow and fast corners (section 4.2). The clear, the
BIST and the other runs were not simulated with delays, and timing rests on static analysis. The IR solves of the clear and
the BIST price the cells over the whole window, not over each pass of two SRAMs, and were run at the typical corner
alone. The bench infers ``LANES`` from the first result's arrival, since it cannot be seen at the ports.
