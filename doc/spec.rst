..
   ===========================================================================
   spec.rst
   Serow-RUE specification, floorplan and clocking
   ===========================================================================

============================
Serow-RUE specification
============================

1. Design
=========

Serow-RUE (level ``serow_rue``) is one of the sixteen identical slices of the SPAD lidar receiver. A slice serves
four macropixels. It builds a photon-arrival histogram for each macropixel at each of the three interleaved laser
periods, and at frame end it filters each histogram with a programmable pulse shape, picks the peaks and resolves
range from the residues of the peak positions across the three periods.

The slice is built in IHP SG13G2 as one flat block of about 32,000 standard cells and twelve
single-port SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um). Release 3.0 runs its core clock at
150 MHz, the 450 MHz TDC reference divided by three, and releases 1.0 to 2.1 ran it at 133.3 MHz, the 400 MHz
reference divided by three. Nothing inside it is hardened separately,
and timing, power and IR drop are signed off on the whole block at one level. Ports, fields, registers and outcomes
are given in the Serow-RUE interface and are not repeated here.

The long-range level ``serow_rue_lr`` is built from the same RTL with histograms of up to 2,048 bins, on twelve
512x64 SRAMs, an outline of its own and a core clock of 133.3 MHz. Section 19 gives its differences.

2. Units and data flow
======================

Events enter on the west edge and are dispatched to the bank of their macropixel and period, where a
read-modify-write adds one to the addressed bin. A frame end starts the frame scan, which reads and clears the
histograms and streams the bins through the filter lanes and peak pickers. The pairing unit takes four peaks per
histogram and sends two results per macropixel to the east edge. A register ring on the north edge configures the
slice through a copy held in the ring clock domain.

Table 1 lists the units. Each module is in a file of its name, ``rtl/NAME.sv``.

.. table:: Table 1. Units

   ==========================  ==============  ======  ==========================================================
   Unit                        Module          Count   Function
   ==========================  ==============  ======  ==========================================================
   Ingress                     ingress         1       Port register, two-entry skid buffer, field checks and
                                                       drop counters, frame state, dispatch to the bank queues
   Histogram bank              hist_bank       12      Event queue, read-modify-write with same-word forwarding,
                                                       scan read and clear, BIST port
   SRAM wrapper                sram_bank       12      The kit macro of the level, A_DLY tied high
   Scan sequencer              scan_seq        1       Frame scan timing, histogram-to-lane assignment,
                                                       wrap-around read-ahead
   Read path                   read_mux        1       Channel mouth registers and the word select of each lane
   Filter lane                 filter_lane     LANES   Bin serializer and circular 8-tap FIR, one bin per cycle
   Peak picker                 peak_picker     LANES   Local maxima above the period's threshold, four largest
   Pairing unit                pairing         1       Residue stepping, matching, scoring, best two returns
   Egress                      egress          1       Result FIFO of eight words and registered output stage
   Ring node                   ring_node       1       Ring stage, packet decode, master and applied copies
   Configuration crossing      cfg_sync        1       Working copy, BIST request, status holding register and
                                                       mirror
   Memory BIST                 mbist_ctrl      1       Clear after reset and at-speed March test, two macros at a
                                                       time
   Wrappers                    clock_gate,             Clock gate, test clock mux, reset synchronizer and two-flop
                               clock_mux,              synchronizer, each a kit cell or a pair of flops
                               reset_sync,
                               sync_2ff
   ==========================  ==============  ======  ==========================================================

The filter lane count ``LANES`` is 2, set by the first synthesis (section 16). Only 1 and 2 keep the latency bound
(section 7).

3. Histogram banks
==================

3.1 Bank contents
-----------------

Bank ``b = 3 x macropixel + period`` holds histogram b. Word w holds bins 4w to 4w + 3, with bin k of the word in
bits 16k + 15 to 16k. Only bins 0 to N - 1 of the period's bin count N are ever written.

3.2 Read-modify-write
---------------------

An event reads its word, registers the read data beside the macro, takes the count of an in-flight write into the
word, selects its own count, increments it with saturation at 65,535, and writes the one count back through the bit
mask (A_BM). Table 2 gives the edges of one event, with the macro sampling the read at edge E.

.. table:: Table 2. Edges of one event

   ======  ==================================================================
   Edge    Step
   ======  ==================================================================
   E       Read sampled by the macro (A_ADDR, A_MEN, A_REN)
   E + 1   Read data registered beside the macro
   E + 2   Write of the incremented count sampled by the macro (A_DIN, A_BM)
   ======  ==================================================================

The port takes one access per edge and a write follows its read by two edges, so a bank takes one event every two
cycles, with two events interleaved (reads at E and E + 1, writes at E + 2 and E + 3). The second event reads before
the first one writes. When both are in one word, the count that the first event writes replaces its stale copy in
the second event's registered read word, and only then does the second event select its own count. This holds for
two events on one bin and for two bins of one word, in either order.

3.3 Queues and clearing
-----------------------

Each bank has a queue of four events. Ingress holds ``ev_ready`` low only while the event at the head of its skid
buffer is for a bank whose queue is full, which gives the rates of the Serow-RUE interface, section 3.4.

Between frames the port is also held closed by the clear after a core reset, by a pending configuration load and by
a BIST request, and it stays closed from the frame end until the frame's results are out. These holds act only
between frames. A load or BIST hold is raised one cycle before ``ev_ready``, which is a register, can fall, so a
frame start may be taken at the edge at which the hold rises or at the next one. Ingress sees such a start at its
pins and keeps ``ev_ready`` high, the hold falls again because a frame is open, and the load or BIST waits for the
end of the frame. Inside a frame ``ev_ready`` therefore falls only behind a full queue.

After a core reset and after a memory BIST the banks are cleared through their BIST ports, two at a time, one word
per cycle each, in 6 x 256 = 1,536 cycles. Two writes a cycle cost 2 x 63.4 = 126.9 pJ in the macros, against 113 pJ
in the peak load (section 14.4). Clearing all twelve at once would cost 761 pJ a cycle.

4. Frame scan
=============

4.1 Start
---------

The scan starts at S = T + K with K = 32, or later while the egress FIFO is not empty (Serow-RUE interface, section
4.2). K covers the drain of the events taken before the frame end and the read-ahead of the wrap-around bins of the
first slot, which must come after the last photon write, because a late photon into bins N - 7 to N - 1 would
otherwise be missing from the filter's delay line. Table 3 gives the budget.

.. table:: Table 3. Budget of K

   ===========================================================================  ================
   Step                                                                         Edges after T
   ===========================================================================  ================
   Last write of a photon taken at or before T, at most                         16
   Read-ahead of the first slot, three words per lane, one every four cycles    20 to 31
   First read of the scan, S                                                    32
   ===========================================================================  ================

The drain bound follows from the queues. After T at most five photons remain for one bank (four queued and one in
the skid buffer), and at one read every two cycles the last of them is written no later than T + 16. The sequencer
asserts that all banks are idle at each first-slot read-ahead, which leaves four cycles of margin.

4.2 Slots
---------

Histogram h is scanned by lane ``h mod LANES`` in slot ``floor(h / LANES)`` of 1,024 cycles. In a slot each lane
reads one word every four cycles, writes zero to it within the same four cycles and feeds its four bins to the
filter. A frame scan therefore takes 12,288 / LANES cycles. The read edges are those of the Serow-RUE interface,
section 4.2.

4.3 Wrap-around read-ahead
--------------------------

Because the histogram is circular, the filter's delay line must hold bins N - 7 to N - 1 before bin 0 enters. Each
lane reads the three words that hold them from its next histogram without clearing them. For the first slot this is
done within K (Table 3). For later slots it is done during the previous slot, in read cycles that the lane leaves
free, while the bank of the next histogram is idle.

5. Filter and peaks
===================

The filter is the circular 8-tap FIR of the Serow-RUE interface, section 5.3, with eight signed 8-bit coefficients
shared by all lanes and periods. A lane serializes each word into four bins, one per cycle, and registers the
products and the sum in two stages. Products of a 16-bit count and a signed 8-bit coefficient fit in 25 bits, and
the largest sum magnitude is 8 x 65,535 x 128 = 67,107,840, below 2^26. The 27-bit signed output cannot overflow.

The picker decides bin n once y[n + 1] is known. It stores y[0] and y[1], so that bin N - 1 is tested against y[0]
and bin 0 is decided last against y[N - 1] and y[1]. It keeps the four largest peaks of the histogram in rank order
(Serow-RUE interface, section 5.4).

5.1 Saturated bit
-----------------

Release 1.3 adds the ``saturated`` bit of the result word (Serow-RUE interface, section 5.2) as a metal-only ECO
(section 17.4). Each filter lane tests the head of its delay line (``taps[0]``) for 65,535 while ``tap_live`` marks a
bin of the lane's own histogram. That register carries bins 0 to N - 1 of the histogram in its slot, one a cycle,
and never a bin of the wrap-around read-ahead, which belongs to the lane's next histogram. A hit sets the flag of the
histogram's macropixel (``tap_hist / 3``) in ``u_egress.saturated_flag``, four sticky bits that the start of every
frame scan clears. When a word is taken from the FIFO, ``u_egress.out_saturated`` loads the flag of the word's
macropixel, masked by the word's empty bit, and drives ``res_data[41]``.

The last bin of a macropixel's last histogram enters the delay line at cycle 7 of the latency budget (section 7), so
the flag is final at cycle 8, and the macropixel's words reach the FIFO at cycle 16. A scan starts only once the FIFO
is empty, so every word of the previous frame has left it with its bit before the flags are cleared. The output
register can still hold the last word then, which is why the bit is registered with the word. The five new
registers are on the free-running core clock with the core reset. The latency and the pipeline do not change.

6. Pairing
==========

6.1 Residue stepping
--------------------

For each of the four period-0 peaks ``a_i`` the pairing unit steps the residues of ``a_i + j x N0`` modulo N1 and N2
for j = 0 to H - 1, with H at most 8. The start residue is ``a_i`` mod ``Np`` and the step is N0 mod ``Np``. With
every N between 512 and 1,024 each needs at most one subtraction. At 2,048 bins (section 19) a position or N0 can
reach three times ``Np`` less one, so both are reduced against ``Np``, ``2 Np`` and ``3 Np`` side by side, and the
smallest difference that stays positive is taken. The step is a register loaded from the working copy, which
changes only between frames. The start residue is reduced in the first stepping cycle of a bank, which comes long
before the macropixel's last histogram ends, so the reduction adds no cycle to the latency budget. A residue below ``Np`` plus a step below ``Np`` stays below ``2 Np``, so one conditional subtraction
closes a step. All four peaks are stepped at once, one hypothesis per cycle. The store holds 4 x 8 x 2 residues of
10 bits, 640 bits in all (11 bits and 704 bits at 2,048 bins).

6.2 Matching
------------

Matching is done as peaks are found. Each period-1 or period-2 peak that enters a top-four list is tested against
the 32 stored residues of its period in one cycle, and keeps a 32-bit match mask with its entry. One matcher of 32
circular-distance comparisons serves each lane. At the end of a macropixel the masks are combined into a score for
each (i, j), and the best hypothesis of each period-0 peak and the two returns are selected as the Serow-RUE
interface, section 5.5, defines them.

6.3 Stale entries
-----------------

A peak can enter its list before the residue store of its macropixel is complete. Its mask is then stale. Such an
entry is marked stale, and once the store is complete all stale entries are retested and their masks replaced. Two
peaks are not in adjacent bins, which leaves the matcher free in at least one cycle of two. A list that outlives its
lane's slot moves into the pairing unit with its masks and stale marks, and is retested there.

The store of macropixel m is complete about 20 cycles after the last read of its period-0 histogram (list final at
cycle 11 of Table 5, eight steps after it). Table 4 gives the histograms whose entries can be stale at each lane
count. The store is complete long before the macropixel's last histogram ends, and retests stay off the latency
path.

.. table:: Table 4. Entries found before the residue store is complete

   =======  =====================================================  ==============================================
   LANES    Histograms whose peaks are all stale                   Histograms whose first peaks can be stale
   =======  =====================================================  ==============================================
   2        Period 1 of macropixels 0 and 2 (same slot as          Period 2 of macropixels 0 and 2, periods 1 and
            period 0)                                              2 of macropixels 1 and 3
   1        None                                                   Period 1 of each macropixel
   =======  =====================================================  ==============================================

7. Latency budget
=================

The specification's bound is 21 cycles from the read of a macropixel's last histogram word to its last result word
at the east edge, without back-pressure (Serow-RUE interface, section 4.3). Table 5 gives the cycle of each step,
counting the read as cycle 0.

.. table:: Table 5. Latency budget

   ============================================  ==========
   Step                                          Cycle
   ============================================  ==========
   SRAM read sampled                             0
   Read data registered beside the macro         1
   Channel mouth register                        2
   Lane word register                            3
   Last bin into the filter delay line           7
   Products and sum                              8, 9
   Last peak decision and top-four update        10, 11
   Match masks combined                          12
   Scores                                        13
   Best-two selection                            14, 15
   Transport register in the east channel        16
   Result words at the east edge                 17, 18
   ============================================  ==========

Three cycles remain, and a pipeline stage can be added only by taking one of them. With LANES of 3 or 4 the period-0
histogram of some macropixel ends in the same slot as its last histogram, the eight stepping cycles fall on this
path, and the last word reaches the east edge at about cycle 26. LANES is therefore 1 or 2.

8. Clocks and modes
===================

Table 6 lists the clocks. The SDC names each clock after its port.

.. table:: Table 6. Clocks

   ==========  ========  ==========================================  =================================
   Clock       Period    Source                                      Registers
   ==========  ========  ==========================================  =================================
   core_clk    6.666 ns  450 MHz TDC reference divided by three      All but the ring domain
   ring_clk    40 ns     Ring controller, asynchronous to core_clk   Ring node, master and applied
                                                                     copies, status mirror
   test_clk    50 ns     Tester                                      All registers, in scan shift
   ==========  ========  ==========================================  =================================

The core clock of 150 MHz (6.667 ns) is constrained at 6.666 ns, 1 ps inside the grade. The simulator keeps time in
picoseconds and rounds the testbench's half periods up, so a period of 6.667 ns runs as 6.668 ns. The testbench of
release 3.0 planned its ring writes with the period it was given and failed its own plan in ``ready_race`` at 6.667
ns, so release 3.0 is signed off at 6.666 ns. The testbench now measures the period that the simulator runs and
passes at both. Releases 1.0 to 2.1 ran the core clock at 7.5 ns, as the long-range level does (section 19).

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low, both functional clocks run freely and the
memory BIST runs at speed. In ``shift``, ``test_mode`` is high and ``scan_en`` is a timed input. In test mode both
clock muxes select ``test_clk``, the reset synchronizers pass their port resets, and the macros are disabled.

Clock gates are sg13g2_slgcp_1 behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``
(section 8.1). The macro clock pins (A_CLK and A_BIST_CLK) are clocked about 0.7 ns ahead of the registers at the
slow corner, from an early branch of the tree, which moves slack from the macro inputs to the read capture
(section 12.2).

8.1 Clock gating
----------------

The bank logic is gated while its queue is empty and its pipeline idle, and the lanes, pickers and pairing unit
outside the frame scan. Inside these, and in the ports, a register group of ten or more flops has a clock gate of its
own when its load condition, the cycles in which the RTL gives it a new value, holds in at most one of four cycles in
which its clock runs, in the window in which the group works hardest. Each gate has one enable, the load condition
of its group or of the valid bit that its readers wait for. No gate serves fewer than ten flops, because below that
the gate, its enable net and its branch of the clock tree cost about as much as the clock pins they save. Every
gate takes ``scan_en`` as its test enable, so scan shift and capture keep every clock. Table 7 lists the gates of
the bank datapath, the frame-scan datapath and the ports, 66 gates over 2,333 flops.

.. table:: Table 7. Clock gates on load conditions

   ============  ===================================  =============================================  ======  =======
   Unit          Gate                                 Enable                                         Flops   Copies
   ============  ===================================  =============================================  ======  =======
   hist_bank     ``u_queue_gate``                     A push into the queue (``push``)               40      12
   hist_bank     ``u_read_gate``                      A read issued from the queue (``issue``)       10      12
   hist_bank     ``u_write_gate``                     A read, or its data on its way                 36      12
                                                      (``read_valid``, ``wait_valid``)
   read_mux      ``g_mouth[c].u_mouth_gate``          A read of channel c at stage 2                 64      6
   read_mux      ``g_word[l].u_word_gate``            A valid read of lane l at stage 3              72      2
   read_mux      ``g_tag[1].u_tag_gate``              A read by either lane                          16      1
   read_mux      ``g_tag[2].u_tag_gate``,             A valid read at the stage before               16      2
                 ``g_tag[3].u_tag_gate``
   filter_lane   ``u_wrap_gate``                      A read-ahead word (``word_valid``,             112     2
                                                      ``word_wrap``)
   filter_lane   ``u_held_top_gate``                  A scan word                                    16      2
   filter_lane   ``u_held_middle_gate``               A scan word, or the cycle after one            16      2
   peak_picker   ``u_first_gate``                     Bin 0 of a histogram                           37      2
   peak_picker   ``u_candidate_gate``                 A candidate in the next cycle                  58      2
   peak_picker   ``u_retest_gate``                    An entry waiting for its retest                25      2
   ingress       ``u_drop_gate``                      A dropped event or marker                      48      1
   ingress       ``u_frame_gate``                     An accepted frame start                        16      1
   ingress       ``u_skid_gate``                      A skid buffer push or pop                      28      1
   egress        ``u_frame_gate``                     A push into the result FIFO                    16      1
   egress        ``u_out_gate``                       A take from the result FIFO                    61      1
   egress        ``u_count_gate``                     The last word of a frame                       16      1
   mbist_ctrl    ``u_fail_gate``                      A checked read, or a test start                12      1
   ============  ===================================  =============================================  ======  =======

A gated register is either read only while the valid bit behind its enable is high (the mouth, word, tag, candidate
and retest registers and the bank's ``read_bin``, ``wait_bin`` and ``write_bin``), or loads in exactly the cycles in
which its enable flop loaded before (all others). The bank's kept count (``forward_count``) is read only in the cycle
after a same-word cycle, which always has ``wait_valid`` high, so it holds the right count whenever it is read. The
middle held bin is the one exception. It loads from the top held bin in the cycle after a word, and holds after
that, where it used to load the same value again in every cycle. Its value differs only before the first word after
a reset, when no output reads it. A mouth register loads from the one macro of its channel that the read names, so
the other macro's stale word never enters it.

The bank gates are placed on ``clk`` beside the bank's event gate, not behind it. Each of their enables implies the
event gate's enable (``push`` or a busy bank), so the registers load in the same cycles either way. A gate behind the
event gate would put two gate cells in series in these clock paths, and the clock tree would have to balance that
extra delay against every other sink of ``core_clk``. ``make prove-bank-gating`` proves the gated bank against the
same bank with all its datapath registers on the event gate. Both take the same inputs, and ``full``, ``idle``,
``rd_data`` and every macro pin agree in every cycle from reset, for all inputs that keep the bank's rules (no push
while full, no scan access and no BIST while busy) and for any word that the macro returns.

Table 8 gives the register groups that ran their clock in cycles without a change of data, on the layout of release
1.0 (run 08) and on that of release 1.1 (run 09), with the groups of the same units that keep their shared gate.
``make gating-table`` makes it from the sign-off command's power of each instance over the frame scan and the
peak-load window, and from the dumps of those windows that ``make check-modes-power`` writes. A group's power is that
of its flops and of its share of the clock tree, each tree cell shared among the groups by the clock pins that it
reaches. The shares of the trunk above a gate are included, so the tree figures are upper bounds.

.. table:: Table 8. Register groups, clocked share of the frame scan and power with their clock tree

   ==============================================  =====  ========  ========  =======  =======  =======  =======
   Register group                                  Flops  Clocked   Clocked   Scan     Scan     Peak     Peak
                                                          in scan,  in scan,  1.0      1.1      1.0      1.1
                                                          1.0 (%)   1.1 (%)   (mW)     (mW)     (mW)     (mW)
   ==============================================  =====  ========  ========  =======  =======  =======  =======
   ``u_read_mux.mouth``                            384    100.0     8.4       2.96     0.36     0.10     0.17
   ``u_read_mux.word``                             128    100.0     25.2      0.97     0.28     0.01     0.03
   ``u_read_mux.tag_stage``                        48     100.0     25.5      0.35     0.13     0.00     0.02
   ``u_filter_lane.wrap``                          224    100.0     0.3       1.64     0.05     0.02     0.04
   ``u_filter_lane.held``                          96     100.0     58.3      0.71     0.51     0.01     0.02
   ``u_peak_picker.first_y``                       54     99.9      0.1       0.40     0.01     0.01     0.01
   ``u_peak_picker.first_position``                20     99.9      0.1       0.15     0.03     0.00     0.01
   ``u_peak_picker.candidate_amplitude``           52     99.9      0.2       0.39     0.01     0.00     0.01
   ``u_peak_picker.candidate_window``              42     99.9      0.2       0.33     0.05     0.01     0.01
   ``u_peak_picker.candidate_position``            20     99.9      0.2       0.16     0.03     0.00     0.00
   ``u_peak_picker.retest_window``                 42     99.9      11.1      0.31     0.05     0.00     0.01
   ``u_ingress.drop_count``                        48     100.0     0.0       0.40     0.02     0.39     0.02
   ``u_ingress.skid``                              28     100.0     0.0       0.23     0.01     0.23     0.01
   ``u_ingress.frame_number``                      16     100.0     0.0       0.13     0.01     0.13     0.01
   ``u_egress.out_fields``                         42     100.0     0.1       0.30     0.01     0.31     0.01
   ``u_egress.out_frame``                          16     100.0     0.1       0.12     0.01     0.12     0.01
   ``u_egress.entry_frame``                        16     100.0     0.1       0.12     0.01     0.13     0.01
   ``u_egress.frames``                             16     100.0     0.0       0.14     0.01     0.14     0.01
   ``u_mbist_ctrl.fail``                           12     100.0     0.0       0.11     0.00     0.11     0.00
   ``u_filter_lane.taps``                          256    100.0     100.0     1.92     2.02     0.02     0.02
   ``u_filter_lane.pair_sum``                      200    100.0     100.0     1.56     1.58     0.02     0.01
   ``u_filter_lane.fir_y``                         54     100.0     100.0     0.43     0.42     0.00     0.00
   ``u_peak_picker.sample_y``                      54     99.9      99.9      0.40     0.44     0.01     0.01
   ``u_peak_picker.sample_bins``                   22     99.9      99.9      0.15     0.16     0.00     0.00
   ``u_ingress.port_data``                         32     100.0     100.0     0.28     0.29     0.40     0.41
   ``u_scan_seq.scan_addr_lane``                   16     100.0     100.0     0.13     0.12     0.01     0.01
   ``u_hist_bank.rd_data``                         768    4.2       4.2       0.55     0.45     1.18     1.10
   ``u_hist_bank.queue_bin``                       480    0.0       0.0       0.09     0.09     1.62     1.60
   ``u_hist_bank.forward_count``                   192    0.0       0.0       0.04     0.03     0.68     0.67
   ``u_hist_bank.read_bin``                        120    0.0       0.0       0.02     0.02     0.46     0.46
   ==============================================  =====  ========  ========  =======  =======  =======  =======

Across the frame scan the registers fall from 13.55 to 6.94 mW and the clock tree from 6.15 to 4.42 mW, and the
scan falls from 107% to 79% of the peak load (section 15.3). The idle port registers drew the same in every window,
so the peak load falls too, from 26.09 to 24.60 mW priced alike.

Some groups keep their shared gate:

- The filter's delay line (``taps``), products (``pair_sum``), sum (``fir_y``) and bin counters, the lowest held bin
  and the picker's sample stage load a new value in every cycle of a scan. Their small share of changed data in the
  workload's scan comes from histograms that are empty in all but eight bins.
- The picker's ``sample_bins`` takes the bin count of the histogram's period in every cycle. A gate on bin 0 alone
  would change the cycle in which a new bin count takes effect.
- The scan sequencer's address registers load with every read and clear of a lane, in half the cycles of a scan, and
  its access strobes are single bits per bank.
- The event port register (``u_ingress.port_data``) loads in every cycle of the peak load.

In release 1.1 the bank queue and read-modify-write registers (``queue_bin``, ``read_bin``, ``wait_bin``,
``write_bin``, ``forward_count``) were clocked by the bank's event gate in 42% of the cycles of the peak load, five
cycles for each event of a bank, one every twelve cycles. The queue entries changed in 0.5% of them. Two layouts of
that release tried gates on them, all five registers of each bank behind gates of their own (60 gates) and the queue
entries alone (12 gates). Both raised the global-route overflow beside the macro corners of the west column's middle
channel from 3 tracks to 53 and 75 tracks over the reduced capacity, against 17 for release 1.0 (Serow-RUE runs,
record 09).

The gates of Table 7 now clock the queue entries in one of the five cycles of an event (``push``), ``read_bin`` in
one (``issue``), and ``wait_bin``, ``write_bin`` and ``forward_count`` in two (``read_valid`` or ``wait_valid``).
Each register alone loads in one of the five, but the last three share one gate, whose enable holds in two of the
five cycles, above the one in four of the rule. Gates of their own would save up to 0.46 mW more for 24 more gates,
whose enables and clock branches would sit beside the macro corners where the earlier layouts overflowed. The queue
entries share one gate as well, because a gate on each entry (four of 10 flops a bank, 36 more gates) would save
only about 0.24 mW more. The saving scales with the clock cycles removed, so from the peak-load figures of Table 8
it is at most 1.28 mW for the queue entries (4/5 of 1.60 mW), 0.37 mW for ``read_bin`` (4/5 of 0.46 mW) and 0.95 mW
for the other three (3/5 of 1.59 mW, with ``wait_bin`` and ``write_bin`` taken at the 0.46 mW of ``read_bin``), 2.60
mW in all. That would bring the peak load of 25.79 mW with the spare cells (section 14.5) to about 23.2 mW. Because
the tree figures of Table 8 are upper bounds, so are these savings, and the 36 new gate cells, whose clock pins
toggle in every cycle, are not counted.

Table 9 gives the measured change, from the sign-off command's power of each instance in the peak-load window on
the layout of commit ``d0024d2`` (the RTL of release 2.0 without the bank gates) and on that of release 2.0. These
are the flops' own figures, without a share of the clock tree, whose buffers drew 0.65 mW less with the gates, the
gated spares and the smaller root buffers of the clock tree together. The bank gates save 1.59 mW in the flops for
0.11 mW in the gate cells, and global routing of release 2.0 ends with 2 tracks over the reduced capacity
(Serow-RUE runs, record 15).

.. table:: Table 9. Bank datapath registers in the peak-load window (mW, all twelve banks)

   ==============================  ==========  ============  ==========
   Register group                  Flops       Ungated       Gated
   ==============================  ==========  ============  ==========
   ``queue_bin``                   480         1.138         0.250
   ``read_bin``                    120         0.341         0.173
   ``wait_bin``                    120         0.332         0.185
   ``write_bin``                   120         0.333         0.188
   ``forward_count``               192         0.472         0.228
   Bank clock gates                36 gates    0.109         0.215
   ==============================  ==========  ============  ==========

A gate on ``forward_count`` alone (``same_word``) and one on the BIST controller's state registers were written and
proved, but every layout with them overflowed global routing by 8 to 60 tracks, and they are left out (Serow-RUE
runs, record 15). They would save about 0.2 and 0.15 mW.

``make gating-table`` lists 75 groups of ten or more flops in release 1.1, with the same columns for each. Table 8
leaves out these.

- The bin and position counters of the filter lanes, peak pickers and scan sequencer (``tap_bin``, ``pair_bin``,
  ``fir_bin``, ``elapsed``, ``sample_position``, ``position``) step in every cycle of a scan, which their toggle
  rate of two bits a cycle shows, so no cycle of theirs runs without a change.
- The configuration copies, the pairing unit's residue store, held entries and result registers, the pickers' peak
  slots, the egress entries and the ring node's registers sit behind gates of their own already. Their clocks run
  in at most 3.1% of the cycles of the scan and of the peak load.
- The groups that reach ten flops only over all their copies: the picker's ``peak_rank`` (8 a lane), the scan
  sequencer's read and write strobes (one a bank) and each bank's ``forward_mask``, ``queue_count``, ``queue_head``,
  valid bits and, from release 3.0, its byte mask and data enable registers (``write_mask``, ``write_data_valid``),
  1 to 4 a bank. The rule leaves them on their shared gate, the event gate.
- The bank's ``wait_bin`` and ``write_bin`` (10 flops a bank), which share ``u_write_gate`` with ``forward_count``.

The enables are timed as the gates' setup and hold checks. ``make gate-margins`` lists the worst of them from the
sign-off timing. In run 09 the worst setup slack into a new gate's enable is +1.311 ns at the slow corner
(``g_lane[1].u_peak_picker.u_candidate_gate``, from the filter's ``fir_y``), the 158th of 17,101 endpoints, against
+0.753 ns for the block. The worst hold slack into a new gate's enable is +0.317 ns at the fast corner
(``u_read_mux.g_tag[2].u_tag_gate``), against +0.113 ns for the block. In release 2.0 the worst setup slack into
any gate's enable is +1.082 ns at the slow corner (``g_lane[1].u_peak_picker.g_slot[0].u_mask_gate``), the 91st of
17,089 endpoints, against +0.592 ns for the block, and no bank gate is among the twelve worst. The worst hold slack
into an enable is +0.276 ns at the fast corner (``u_egress.u_frame_gate``), and the worst into a bank gate +0.350 ns
(``g_bank[7].u_hist_bank.u_read_gate``), against +0.111 ns for the block (Serow-RUE runs, record 15).

9. Crossings
============

Table 10 lists the paths between the two functional clock domains. Each multi-bit value is held still while its
request passes a two-flop synchronizer. Its paths are therefore bounded to one core period (6.666 ns) and left without
a hold check.

.. table:: Table 10. Crossings

   ================================  ===============================  =============================================
   From                              To                               Scheme
   ================================  ===============================  =============================================
   Applied copy (ring_clk)           Working copy (core_clk)          Four-phase request and acknowledge. The core
                                                                      loads the whole copy at once, only between
                                                                      frames and outside a BIST. The acknowledge
                                                                      has no reset.
   Valid flag (ring_clk)             Reload after a core reset        Level through sync_2ff. Set by apply, cleared
                                     (core_clk)                       only while both resets are active.
   BIST request (ring_clk)           mbist_ctrl start (core_clk)      Its own four-phase request and acknowledge,
                                                                      cleared when the core accepts it.
   Status holding (core_clk)         Status mirror (ring_clk)         Four-phase request and acknowledge. Status is
                                                                      captured into the holding register when the
                                                                      request is raised. The request has no reset.
   core_rst_n                        Ring domain                      sync_2ff, for the valid flag only
   core_rst_n, ring_rst_n            Their own domains                reset_sync, assertion and release on the
                                                                      domain's clock
   ================================  ===============================  =============================================

Apply copies the master copy into the applied copy, which has no reset and is never written while a transfer is
pending. Because only the applied copy crosses, a ring reset or a ring write during a transfer cannot tear it. The
BIST request is not part of the applied copy, and a reload after a core reset cannot start a BIST.

The valid flag tells a core reset whether the applied copy has ever been written since power-up. The ring domain
clears it only while the ring reset and the synchronized core reset are both active. A reset of one domain alone
keeps it.

One status round trip takes two synchronizer passes each way, about 2 x (2 ring + 2 core) cycles plus a cycle at
each end, or about 6 ring cycles. The mirror is therefore at most two round trips behind the core, well inside the
40 ring cycles of the Serow-RUE interface, section 7.

The core's status request and its apply acknowledge have no reset, so that a core reset never withdraws one that the
ring has already seen. Through a core reset the status holding register stays still from its capture until the mirror
has loaded it, and it captures the reset values at the next request. The core takes each apply request once, and a
load lost to the reset is made up by the reload after the clear. A ring reset clears the status acknowledge and holds
it low for at least one ring cycle. The core sees it low and raises its request within four core periods, which leaves
exactly one request in the loop. This needs four core periods and a flop delay inside one ring period (30 ns at 7.5
ns, against 40 ns). The ring then acknowledges without a load a request that was already raised when it left reset,
because at power-up such a request can stand over a holding register that was never captured. It loads the mirror from
the next request, so the mirror follows within about 9 ring cycles of a ring reset. In a four-state simulation the
status loop becomes known only after a ring reset of at least two ring cycles with the core clock running, which the
power-up reset of four ring cycles provides (Serow-RUE integration notes, section 5).

10. Resets
==========

Each reset port enters a ``reset_sync`` in its domain, whose output drives the asynchronous reset pins of the
domain. Assertion and release both take effect on a clock edge, and a port's valid or ready falls on the same edge
as the logic behind it. Both clocks run freely during reset. The outcome of each reset at the ports is given in the
Serow-RUE interface, section 8. Table 11 gives what each reset does inside.

``ev_ready``, ``res_valid`` and ``ring_out_valid`` leave their registers through an AND gate with the domain's
synchronized reset. The registers' asynchronous clear is bounded only by the recovery check, which allows the
clear up to the next edge at the register, so the pins fall at a reset through the gate instead. That path starts
at the synchronizer's second stage and is timed with the port's output delay like any other output path, so the
three outputs are low at the neighbour's capture of the third edge within the full output budgets (Serow-RUE
integration notes, section 4). In test mode the gate follows the reset port.

.. table:: Table 11. Reset actions

   ================  ==============================================================================================
   Reset             Actions
   ================  ==============================================================================================
   core_rst_n alone  The working copy takes its reset values. After the release mbist_ctrl clears all banks, and
                     cfg_sync reloads the working copy from the applied copy if the synchronized valid flag is set.
                     ev_ready rises when both are done. A BIST request that is pending when the reset takes effect,
                     or that is written while the core is held in reset, is either cancelled or runs once after the
                     clear, and which one is free. bist_ack resets high and falls only once the synchronized
                     request is low, so a request is never taken twice.
   ring_rst_n alone  The master copy takes its reset values. The applied copy and the valid flag are kept. An apply
                     that the core has not yet seen is withdrawn, and one it has seen completes, because cfg_ack
                     stays high until the load. A BIST request is withdrawn unless its BIST has started, since the
                     core keeps no copy of it.
   Both              The valid flag is cleared as well, so the core runs on its reset values until the first apply.
   ================  ==============================================================================================

11. Test
========

Every register is a scan register. Eight chains of about equal length are stitched by placement from ``scan_in[i]``
to ``scan_out[i]``. No chain ends on the first stage of a synchronizer, and a chain that passes from one clock tree
to the other does so through a lockup latch. In shift both trees run from ``test_clk``, and the clock gates are held
open by ``scan_en``.

The memory BIST runs at speed in ``func``. It is requested from the ring (Serow-RUE interface, section 6.4), starts
only between frames and drives the macros through their BIST ports, two at a time in six passes. A March C- test of
ten operations per word takes 2,560 cycles a pass and 15,360 cycles in all, and it ends with a read of zero from
each word, which leaves the banks cleared.

12. Timing budgets
==================

12.1 Ports
----------

Every data port is registered at the block edge, and port budgets count from the mean clock arrival at those
registers. Table 12 gives the setup budget at the slow corner, with the specification's outside delays, which stay
in ns at 150 MHz, and 0.25 ns of uncertainty. An inside path is a pin buffer, up to 100 um of wire and a flop setup
of 0.39 ns, or a clock-to-output of 0.43 ns and an output buffer.

.. table:: Table 12. Port budgets

   ====================================  ======  =======  ========  ============  ========
   Ports                                 Clock   Period   Outside   Inside path   Margin
   ====================================  ======  =======  ========  ============  ========
   ev_valid, ev_data (in)                core    6.666    2.7       0.7           3.0
   ev_ready (out)                        core    6.666    2.7       0.9           2.8
   res_ready (in)                        core    6.666    3.4       0.7           2.3
   res_valid, res_data (out)             core    6.666    3.4       0.9           2.1
   ring_in_* (in), ring_out_* (out)      ring    40       16        1.5           22
   scan_in, scan_en (in), scan_out       test    50       20        3.0           27
   ====================================  ======  =======  ========  ============  ========

All figures are in ns. The scan inside path allows for a chain end anywhere in the core. Hold at the ports is met by
the pin-to-register and register-to-pin delays, because the minimum outside delays are zero and the registers' hold
times are negative at both corners. In release 3.0 the worst port path at sign-off is ``res_ready`` into the enable
of ``u_egress.u_out_gate``, +0.739 ns, and the worst output ``res_data[54]``, +1.047 ns.

12.2 SRAM read capture
----------------------

The macro's read access is 5.15 to 5.46 ns at the slow corner, so only a register may follow A_DOUT in its cycle.
Table 13 gives the capture into the register beside the macro.

.. table:: Table 13. Read capture at the slow corner

   ==============================================  =========================  =========================
   Item                                            Without clock advance      With 0.7 ns advance
   ==============================================  =========================  =========================
   Period less uncertainty                         6.42                       6.42
   Macro clock advance                             0                          +0.70
   A_DOUT access, worst slew and load, +5% OCV     -5.73                      -5.73
   Wire to the capture register                    -0.05                      -0.05
   Setup                                           -0.39                      -0.39
   Slack                                           0.25                       0.95
   ==============================================  =========================  =========================

At 7.5 ns the capture kept 1.08 ns without an advance. At 6.666 ns it keeps 0.25 ns, less than the spread of the
register tree, so the advance is now needed for the capture as well as for the macro's input hold.

12.3 SRAM inputs and hold
-------------------------

The advance costs the paths into the macro 0.7 ns, which leaves them 6.666 - 0.25 - 0.70 = 5.72 ns, against setups
that the kit's view gives as negative on A_DIN and A_BM (-0.75 to -0.80 ns at the slow corner) and at most 0.97 ns
on A_MEN. The hold on A_DIN and A_BM is up to 1.22 ns and on A_ADDR up to 1.38 ns at the slow corner, and 0.48 and
0.64 ns at the fast one. At the slow corner A_ADDR needs its data held 1.38 - 0.70 + 0.05 = 0.73 ns after the
register's edge, against 0.43 ns of clock-to-output and 0.30 ns of mux, which the 5% early derate brings to 0.69 ns.
That shortfall, and the larger one at the fast corner, where the advance shrinks with the buffer delays, are made up
with delay cells.

The branch is built at the clock-tree stage, where the delay cells ahead of each channel buffer are added until the
SRAM clock pins lie 0.7 ns (within 0.08 ns) ahead of the registers' mean arrival, with parasitics estimated from
placement. It is then kept from repair. The advance, the delay cells that meet the input hold and the write path are
one budget. More advance takes setup from the write path and gives it to the read capture and to hold, and a
delay cell that meets hold on a write path's short branch adds to its long branch too. Table 14 gives the advance as
built at the slow and fast corners and the worst slack at the SRAM pins that the sign-off command finds, for release
1.1 at 7.5 ns (Serow-RUE runs, record 09) and release 3.0 at 6.666 ns (record 19). ``make sram-margins`` prints the
figures from the command's timing and the flow's clock report.

.. table:: Table 14. SRAM clock advance and slack at the SRAM pins, as built

   ==============================================  ====================  ====================  ====================  ====================
   Item                                            Slow, 1.08 V, 125 C,  Slow, release 3.0     Fast, 1.32 V, -40 C,  Fast, release 3.0
                                                   release 1.1                                 release 1.1
   ==============================================  ====================  ====================  ====================  ====================
   Registers' mean clock arrival                   1.758 ns              2.316 ns              0.766 ns              0.976 ns
   Advance of the SRAM clock pins                  0.607 to 0.697 ns     0.474 to 0.549 ns     0.221 to 0.314 ns     0.145 to 0.226 ns
   Advance at the clock-tree stage                 0.725 to 0.741 ns     0.672 to 0.691 ns     0.300 to 0.316 ns     0.251 to 0.265 ns
   Setup slack into the SRAMs, worst pin           +0.873 ns (A_DIN)     +0.175 ns (A_DIN)     +4.712 ns (A_DIN)     +4.047 ns (A_DIN)
   Hold slack into the SRAMs                       +0.427 ns             +0.486 ns             +0.113 ns             +0.122 ns
   Setup slack of the read capture (A_DOUT)        +1.827 ns             +0.729 ns             +5.245 ns             +4.217 ns
   Hold slack of the read capture                  +4.108 ns             +4.138 ns             +1.435 ns             +1.510 ns
   ==============================================  ====================  ====================  ====================  ====================

The advance falls short of the planned 0.7 ns after routing. Routed and extracted clock wires come out faster than
the estimate on which the branch was tuned, and the register tree, with its longer wires, gains most. In release 3.0
the clock buffers whose sinks saw more than the tree's slew were sized up after the tree was built (section 13.5),
which shortened the register tree further, to a mean arrival of 2.316 ns at the slow corner. At the fast corner the
SRAM clock then leads the bank's own write-stage registers, on their gated branches, by as little as 0.06 ns, so the
short paths into A_DIN (three gates from ``forward_count`` or ``rd_data``) need delay cells, and those lie on the
read-modify-write loop (section 12.4). Two other branches were built on the release 3.0 netlist: 0.9 ns ahead, and
0.7 ns ahead with buffers in place of delay cells, whose delay scales with the register tree's between the corners.
Both took the delay cells off the loop but left it +0.16 and +0.35 ns, against +0.57 ns for the branch of delay
cells on the same netlist (record 19), so the branch stays as built.

12.4 Read-modify-write loop
---------------------------

The loop runs from the registered read data through forwarding and increment to the macro's write pins in one cycle.
Release 2.1 budgeted it at 3.65 ns with OCV, but its routed path took about 5.96 ns. Table 15 gives the worst loop
path of release 3.0 as routed and extracted at the slow corner, from ``rd_data[32]`` to ``A_DIN[58]`` of bank 9,
which is also the block's worst setup path.

.. table:: Table 15. Read-modify-write loop at the slow corner, as routed

   ===========================================================  =======
   Step                                                         ns
   ===========================================================  =======
   Clock to output of the read data register, into a buffer     1.47
   on its wire from the macro's edge to the bank logic
   Forwarding and count select, one of four                     0.48
   16-bit increment and saturation                              1.74
   Data enable (``write_data_valid``)                           0.32
   Drive of A_DIN, the count on all four slots                  0.97
   Delay cells for the macro's input hold                       1.40
   Path                                                         6.38
   Period less uncertainty                                      6.42
   SRAM clock ahead of the launching register                   -0.67
   Clock reconvergence pessimism removed                        +0.06
   A_DIN setup, negative in the kit's view                      +0.75
   Slack                                                        +0.18
   ===========================================================  =======

Against the plan, the logic itself (select, increment and enable) takes 2.54 ns, about what was budgeted. The other
2.3 ns of release 2.1's path, and 3.8 ns here, go to the wire and buffer between the register beside the macro and
the logic in the spine, the drive of each count bit onto its four slots, and the delay cells of the macro's hold,
which the short paths into A_DIN need where the SRAM clock leads the register by little at the fast corner (section
12.3). The negative setup of A_DIN gives 0.75 ns back.

In release 2.1 the byte mask (A_BM) was decoded from ``write_bin``, which also selects the count, and the data
enable was ``write_valid``. Both reach the macro in one gate, so hold repair put delay cells on ``write_bin`` and on
the enable, in front of the loop's select (0.72 ns on the worst path of the release 2.1 RTL at 6.667 ns). Release
3.0 loads a one-hot mask (``write_mask``) and a copy of the enable (``write_data_valid``) in the cycle before the
write, from ``wait_valid`` and ``wait_bin``, so the mask's delay cells sit on the mask alone. On the first layout of
each RTL at 6.667 ns that took the loop from +0.231 to +0.567 ns (record 19). The pin values and the cycle of every
access are those of release 2.1, which ``make prove-bank-gating`` proves with the copies held equal to the write
stage, and no stage was added to the loop.

12.5 Residue loop
-----------------

Each residue step (12-bit add, compare and conditional subtraction) is a one-cycle loop. With the sum r + s and the
difference r + s - N formed in parallel from a carry-save stage, and the sign of the difference selecting between
them, the path is 0.43 + 0.55 + 1.60 + 0.35 + 0.39 = 3.32 ns, or 3.49 ns with OCV, against 6.42 ns. As routed in
release 3.0, the worst residue path keeps +0.838 ns.

12.6 Sign-off timing
--------------------

The block is flat, and its sign-off timing is flat timing. One netlist with its extracted parasitics is timed in
both modes, setup at the slow corner with 5% OCV and hold at the slow and fast corners, with the twelve SRAMs by the
kit's Liberty views and no partition read from an abstract. Should a partition ever be hardened, this level must be
timed flat again with the partition's netlist and parasitics in place of its view.

``make path-classes`` gives the worst setup path of each class of path, on the placed layout with estimated wires
and ideal clocks and on the routed layout with the sign-off command's slow parasitics. Table 16 gives them for the
RTL of release 2.1 synthesized and placed at 6.667 ns (commit ``ec80130``) and for release 3.0 (record 19).

.. table:: Table 16. Worst setup slack by path class at the slow corner (ns)

   ==============================  ===============  ===============  ===============  ===============
   Class                           Release 2.1 RTL  Release 2.1 RTL  Release 3.0,     Release 3.0,
                                   placed           routed           placed           routed
   ==============================  ===============  ===============  ===============  ===============
   Read-modify-write loop          +1.784           +0.231           +0.746           +0.175
   SRAM address, mask, enables     +2.820           +1.190           +3.409           +1.088
   SRAM read capture               +0.567           +0.794           +0.450           +0.729
   BIST enables and data           +1.863           +0.280           +1.935           +0.816
   Pairing residue loop            +0.745           +0.655           +0.716           +0.838
   Pairing, other                  +0.637           +0.557           +0.496           +0.618
   Filter                          +0.200           +0.463           +0.480           +0.570
   Peak picker                     +0.536           +0.619           +0.509           +0.683
   Clock-gate enables              +1.369           +0.447           +1.227           +0.700
   Input ports                     +1.031           +0.668           +1.000           +0.739
   Output ports                    +1.216           +0.908           +0.798           +1.047
   Crossings, ring to core         +5.180           +5.319           +4.672           +4.841
   ==============================  ===============  ===============  ===============  ===============

Placed timing holds no clock tree, no SRAM advance and no hold repair, which is why the loop and the BIST paths lose
most on the way to the routed layout. In release 3.0 the worst setup slack in the functional mode is +0.175 ns at
the slow corner, on the loop of bank 9 (Table 15), and the worst hold slack +0.122 ns at the fast corner, from
``g_bank[7].u_hist_bank.forward_count[2]`` into A_DIN of its macro. In the scan shift mode they are +23.267 ns and
+0.111 ns, the latter from ``scan_in[4]`` into ``g_lane[0].u_filter_lane.fir_y[20]`` at the fast corner. Of the 142
clock gates, the worst setup slack into an enable is +0.700 ns at the slow corner (``u_pairing.u_clock_gate``), and
the worst hold slack +0.841 ns at the slow corner and +0.296 ns (``u_read_mux.g_tag[2].u_tag_gate``) at the fast one. At the fast corner the enable of
``u_egress.u_out_gate``, from the port ``res_ready``, is the worst setup endpoint of the block, at +2.118 ns. ``make
gate-margins`` lists these from the sign-off command's timing.

13. Floorplan
=============

13.1 Outline
------------

The die is 2:1 with its long axis west to east. Utilization, standard cells and macros over the core area at global
placement after scan insertion, is 54% and fixes the outline at RTL freeze. Table 17 gives the outline.

.. table:: Table 17. Outline

   ======================  ========================================  ===============================
   Quantity                Formula                                   Value at RTL freeze
   ======================  ========================================  ===============================
   Cell area A_cells       Standard cells after scan insertion       0.745 mm2
   Macro area A_macros     12 x 784.48 x 118.78 um                   1.118 mm2
   Core area A_core        (A_cells + A_macros) / 0.54               3.456 mm2
   Core width W            sqrt(2 x A_core), on the site grid        2,627.04 um
   Core height H           W / 2, on the row grid                    1,315.44 um
   Die                     Core and 30.24 um on each side            2,687.52 x 1,375.92 um
   ======================  ========================================  ===============================

The 30.24 um margin leaves room for the die's core ring (two 10 um rings 2 um apart, 4 um clear on each side),
rounded up to the Metal1 and Metal2 pitches. The core lies at (30.24, 30.24) to (2,657.28, 1,345.68) um.

The die area is 3,697,813 um2. The specification bounds it between 3,660,000 and 3,735,000 um2 (about 1% either
side), so the outline cannot move after RTL freeze without a change of that bound.

The plan's estimate of 0.80 mm2 of cells gave a core of 3.55 mm2. Buffers added by the clock tree and repair
raise the final utilization above 54%.

13.2 Macros and channels
------------------------

The macros stand in two columns of six, long axis west to east, in pairs whose pin edges face a shared channel (the
lower macro MX with its pins up, the upper R0 with its pins down). Each column has three channels, A to C from the
south, each holding the logic of its two banks under their pins. A spine between the columns holds the read path,
lanes, pickers, pairing unit, scan sequencer, BIST controller, ring node and configuration. A west zone holds the
ingress and an east zone the egress.

.. code-block:: text

                    north: ring_*, test_clk, test_mode, scan_*
         +---------------------------------------------------------+
         |      | R0  pins down |         | R0  pins down |        |
         |      |   channel C   |         |   channel C   |        |
         |      | MX  pins up   |  spine  | MX  pins up   |        |
   ev_* >| west | R0            |  lanes  | R0            |  east  |> res_*
         | zone |   channel B   |  peaks  |   channel B   |  zone  |
         |      | MX            | pairing | MX            |        |
         |      | R0            |  ring   | R0            |        |
         |      |   channel A   |  BIST   |   channel A   |        |
         |      | MX            |         | MX            |        |
         +---------------------------------------------------------+
                    south: core_clk, core_rst_n (centre)

A column stacks six macros, three channels, two back-to-back gaps g and two edge margins e. Each channel is
therefore ``(H - 6 x 118.78 - 2g - 2e) / 3`` high. With g = e = 24 um and H = 1,315.44 um that is 168.9 um. A
channel then has 784 x 169 = 0.13 mm2 for the logic of two banks, about 2,000 cells or 0.05 mm2. The spine takes the
width that is left, ``W - 2 x 784.48`` less the west and east zones and the halos.

The ingress fan-out runs east along the channels, and the read data runs from each channel's inner end into the
spine. Results reach the east zone through channel B of the east column. No bus has to cross a macro, so Metal5 over
the macros is left to the supply straps and to a few signals.

Every wire between a channel and the spine passes the channel's inner end, its mouth. The inner 160 um of each
channel, between the halos of its two macros, holds no cells, so that the routes into the spine keep their tracks
there. Without it, placement filled the inner 400 um of channels B and C of the west column to about 60% and the
outer 300 um of its channels to less than 17% (Serow-RUE runs, record 06). The mouth is a partial placement
blockage of 1% density. Detailed placement moves every cell out of a partial blockage whatever its density, so
the mouths were empty at 40% too. At that density global placement put 12 to 25% of each mouth under logic that
legalization then split across it, and the nets of that logic crowded the mouth (Serow-RUE runs, record 12).

Channel B of each column carries more wires than channels A and C. In the global route of the flow's own placement
at the 6.667 ns clock, 470 nets cross channel B of the west column at x = 700 um, 27 um before its mouth, against 311
in channel A and 322 in channel C. Channel B of the east column is crossed by 414 nets at x = 1,988 um, against 227
and 256. Besides its own banks and mouth register, channel B of the west column held the event inputs, 132 cells of
banks 2 and 5 from channel C and 104 cells of the BIST controller in that placement. The rail via stacks under each
TopMetal1 strap leave 19 or 20 tracks of adjusted capacity on a horizontal gcell edge in the strap's column, against
24 between the straps, so channel B offers about 450 tracks at every strap column and has none to spare
(Serow-RUE runs, record 19).

13.3 Pins
---------

Table 18 gives the pins of each edge.

.. table:: Table 18. Pins per edge

   ======  ======  =========  ==========================================================
   Edge    Pins    Layer      Position
   ======  ======  =========  ==========================================================
   West    34      Metal3     ev_*, at the height of channel B
   East    66      Metal3     res_*, at the height of channel B
   North   41      Metal2     ring_*, test_clk, test_mode, scan_*
   South   2       Metal2     core_clk, core_rst_n, at the centre
   ======  ======  =========  ==========================================================

At the Metal3 pitch of 0.42 um the 66 east pins need 28 um at the least and fit well within channel B.

13.4 Layers
-----------

Signal routing uses Metal1 to Metal5. The supply grid uses Metal1 rails, Metal5, TopMetal1 and TopMetal2. The macro
strips block Metal1 to Metal4.

13.5 Placed block
-----------------

Figure 1 shows the block after placement in run 09 (release 1.1). Each bank's logic lies in its channel under the
macro pins and stops short of the inner 160 um, which section 13.2 keeps empty for the routes into the spine. In
every layout of record 12 the queues of the east column's banks were the exception. They take ``push_bin`` from the
ingress and were placed in the spine, 70 to 730 um west of their macros, with the event gate and the rest of each
bank's event logic between (Serow-RUE runs, record 12). The egress sits in the east zone at channel B and reaches
into the outer half of that channel. The spine holds the lanes in its north-west part, the ring node and
configuration beside them below the ring pins, the pickers east of both, and the pairing unit in its south half.

The ingress, which the plan puts in the west zone, is placed almost wholly in the spine, 341 of its 363 cells, from
about 1,000 to 1,740 um from the west edge and from mid-height northwards. The other 22 lie in channel B of the west
column. The event inputs therefore run from their pin cells at the west edge along channel B of the west column and
into the spine. In release 1.0 (run 07) part of the
ingress, with the port registers of ``ev_data[15:0]`` and the frame number, lay in channel B of the east column,
2,055 to 2,150 um from the west edge. Logic of the banks and of the read path of channels A and B of the west column
spreads into the south-west of the spine.

Where global routing runs short of tracks follows the placement draw. Eight draws of the netlist at the 6.667 ns
clock (the flow's own placement and seeds 2 to 8 of ``make grt-seeds``, commit ``b1afabe``) overflowed by 2 to 31
tracks over the reduced capacity at the first route and by 1 to 35 at the end of the stage, with no edge beyond the
real tracks. The flow's own placement gave 14 and 33, and only seed 2 kept within 3 tracks at both. Nearly every
overflowing edge lay in channel B of a column, in its mouth or within 120 um of it, or on the vertical edges of the
spine beside the inner corners of banks 1, 2 and 4. The rest were single tracks in the spine. Keeping cells out of 36 um of the spine in front of each
mouth, and routability-driven global placement, each moved single draws both ways and neither narrowed the spread
(Serow-RUE runs, record 19). Hold repair left to the routed layout did not narrow it either. The local tie cells of
section 18 removed 1,472 buffers and inverters from the channels and the spine. On the netlist of release 3.0 with
them, the eight draws overflow by 2 to 19 tracks at the first route and 0 to 26 at the end of the stage, two of them
within 3 tracks at both, and the flow's own placement by 5 and 8.

After the clock tree is built, each clock buffer whose sinks see more than the tree's slew at the slow corner (0.15
ns, estimated from placement) is sized up, one size a round. A spare flip-flop in the strip between an east macro
and the north edge is reached only over the macro, where no buffer can stand, and its leaf buffer stood 151 um away
on the far side; its clock pin saw 155 ps at the typical corner in the shift mode, over the command's limit of 150
ps. In release 3.0 the step sized up 52 buffers in two rounds.

.. figure:: figures/floorplan.png
   :width: 100%

   Figure 1. The placed block of run 09 (Serow-RUE runs, record 09, commit ``7dd843b``), drawn by
   ``make floorplan-picture``. Cells are coloured by unit from their instance names. Each SRAM carries its bank
   number and orientation, and a red line marks its pin edge. A to C name the channels of each column, and the
   ticks and boxes on the edges are the pin groups and the supply taps.

14. Power grid and IR drop
==========================

14.1 Grid
---------

Table 19 lists the layers of the grid.

.. table:: Table 19. Supply grid

   ===========  =========  ======================  =================================================
   Layer        Direction  Width and pitch a rail  Use
   ===========  =========  ======================  =================================================
   Metal1       W-E        Followpin rails         Standard-cell rows
   Metal5       W-E        1.2 um at 30.24 um      Across the macros' Metal4 supply pins (VDD!,
                           over macros, 60.48 um   VDDARRAY!, VSS!), and over the rows
                           over rows
   TopMetal1    N-S        10 um at 60 um          Spreading north to south
   TopMetal2    W-E        10 um at 60 um          Spreading west to east, and the taps
   ===========  =========  ======================  =================================================

The rails reach TopMetal1 through a via stack wherever they cross a TopMetal1 strap of their net, and each stack
is two cuts wide. Stacks across the full 10 um of the strap took a third of the Metal2 and Metal4 tracks in the rows.
Over the rows the Metal5 straps join only TopMetal1, so they are sparse there. Over each macro the straps are its
own, one pair every eight rows. A VDD! segment of the macro is 38.8 um tall, a VDDARRAY! segment 73.3 um and a VSS!
stripe the full 118.8 um, so each of these Metal4 shapes crosses at least one strap of its net and is joined to it
by a via. The floorplan check verifies this for all 2,400 shapes of the twelve macros.

Each rail is fed at five taps on TopMetal2 from the die's core ring, three on the north edge at 1/6, 1/2 and 5/6 of
the width, and two on the south edge at 1/4 and 3/4. A tap is a 20 um pin, with VDD and VSS side by side. The taps
are the block's only supply pins. At TopMetal2's 16 mA/um a tap can carry 320 mA, over six times the whole rail.

14.2 Limits
-----------

The specification limits the static drop to 2% of 1.2 V per rail at 1.25 times the peak-load power, and to 1.5% at
each clock-tree buffer. Power is taken at the peak load, and static drop is linear in current, so the limits are
divided by 1.25. Table 20 gives them.

.. table:: Table 20. Drop limits

   ======================  =====================  =====================  =====================
   Limit                   At 1.25 x peak load    At peak load           Share of 1.2 V
   ======================  =====================  =====================  =====================
   Each rail               24.0 mV                19.2 mV                1.6%
   Clock-tree buffers      18.0 mV                14.4 mV                1.2%
   ======================  =====================  =====================  =====================

These are the block's share, measured from the taps held at 1.2 V. The drop of the die from its supply to the core
ring at the taps adds to them and is budgeted by the chip.

14.3 Strap sizing
-----------------

Spreading from five point feeds dominates the drop. A strap mesh acts as a sheet of resistance R_sq x pitch / width
in its direction. Table 21 compares the chosen straps with the kit's stock ones. The drop is that of a sheet model
of the 2,665 x 1,333 um core with 50 mA spread evenly and fed at the five taps, and is an estimate.

.. table:: Table 21. Top-metal straps

   =================  ============  ==========  ==========  ===============  ===============
   Straps a rail      TopMetal1     TopMetal2   TopMetal1   TopMetal2        Drop at 50 mA
                      R_sq          R_sq        sheet       sheet
   =================  ============  ==========  ==========  ===============  ===============
   2.2 um at 75.6 um  0.021         0.0145      0.72        0.50             8.7 mV
   5 um at 60 um      0.021         0.0145      0.25        0.17             3.0 mV
   10 um at 60 um     0.021         0.0145      0.13        0.09             1.5 mV
   =================  ============  ==========  ==========  ===============  ===============

Resistances are in ohm per square. The 10 um straps leave about 17 mV of the rail limit, and about 13 mV of the
clock-buffer limit, for the uneven load, the via stacks and the Metal5 and Metal1 segments. They take a third of the
top-metal tracks, which carry no signals. Each macro is crossed by about thirteen TopMetal1 straps a rail, so no
Metal5 path to a macro pin is longer than 30 um. The expected hot spots are the clock buffers at the macro clock
pins beside the read-modify-write logic in the channels.

14.4 Peak load
--------------

The plan estimated the peak load at 60 mW, 50 mA a rail. The sign-off command measures 24.81 mW in the window of the
peak-load run (section 15) in release 1.1, so each rail carries 20.68 mA at 1.2 V, and 1.25 times the peak load is
31.01 mW. On the build of the release 3.0 candidate, commit ``c790de5``, with the core clock at 6.667 ns and the SRAM
figure of this section, it measures 32.50 mW, 27.08 mA a rail and 40.62 mW at 1.25 times. Table 22 gives the power by
group in release 1.0 (Serow-RUE runs, record 08, commit ``21e71b3``; record 07 gave the same), in release 1.1 (record
09, commit ``7dd843b``) and in that candidate. ``make peak-figures`` prints them from the command's report.

.. table:: Table 22. Peak-load power by group

   ==============================================  ===========  ===========  =============  ==================================
   Group                                           Release 1.0  Release 1.1  3.0 candidate  Source
   ==============================================  ===========  ===========  =============  ==================================
   Clock tree (buffers, inverters, clock gates)    3.42 mW      3.10 mW      3.71 mW        Timer, extracted parasitics at the
                                                                                            typical corner
   Registers                                       5.90 mW      4.79 mW      4.53 mW        Timer
   Logic                                           1.83 mW      1.77 mW      2.99 mW        Timer
   SRAMs, estimate                                 15.15 mW     15.15 mW     21.26 mW       Timer (5.55, 5.55 and 7.22 mW),
                                                                                            and twelve times the figure a
                                                                                            macro of the sign-off
                                                                                            configuration (9.60, 9.60 and
                                                                                            14.04 mW)
   Total, leakage of 0.013 mW included             26.30 mW     24.81 mW     32.50 mW
   ==============================================  ===========  ===========  =============  ==================================

From release 1.0 to 1.1 the registers and the clock tree fall by 1.11 and 0.32 mW, because the drop counters, frame
number and skid buffer of the ingress, the output, entry frame and frame counters of the egress and the BIST fail
register were enable flops clocked in every cycle of the peak load, and now sit behind gates that their load
conditions open (section 8.1, Table 8).

The SRAM figure is an estimate, since it rests on the macro's Liberty view and not on its array. The kit's typical
view of RM_IHPSG13_1P_256x64_c2_bm_bist (1.20 V, 25 C) gives the macro's energy in two places:

- each rising edge of A_CLK, by the states of A_MEN, A_WEN and A_REN that it samples: 49.63 pJ for a read,
  63.44 pJ for a write and 72.56 pJ for both, with at most 1.94 pJ while A_MEN is low, and no term for the address
  or data,
- each input on its own, at every rising and falling transition of the pin: 0.235 and 0.099 pJ on each bit of A_DIN
  and A_BM while A_MEN is high, 0.232 and 0.098 pJ while it is low, 0.171 pJ rising on A_MEN, and 0.017 pJ or less
  on A_ADDR, A_WEN and A_REN.

A_DOUT has no energy of its own, and the BIST port's pins have the same figures as the functional ones. The input
energies name no related pin and hold with A_MEN low, when no access takes place, so they are the energy of the
input stages at a transition of the pin, which the clock energy does not contain. Liberty charges them in addition
to the clock energy, and the count includes them.

``scripts/macro_energy.py`` counts both from the dump of a window. It charges each edge of A_CLK at the enables that
it samples, and each transition of an input at the state of A_MEN before it. The timer prices the macros from the
same pin toggles, but it weighs the clock energy by the product of the enables' duty cycles, as if they were
independent, so it undercounts the accesses. The sign-off configuration adds the difference to each macro, so that
the IR check sees the counted figure:

   P_macro = (P_counted - P_timer) / 12

P_counted is the counted SRAM power of the peak-load window (``make check-modes-power``, section 15.3), and P_timer
the timer's SRAM figure in the sign-off command's power check over the same window, before the addition. Both scale
with the clock and depend on the stimulus, so the figure is derived again whenever either changes. On the build of the
release 3.0 candidate, commit ``c790de5``, at 6.667 ns, P_counted is 21.27 mW (16.95 mW of accesses and 4.32 mW of
inputs, 4.24 mW of it on A_BM and A_DIN) and P_timer is 7.22 mW, so P_macro is 1.17 mW. Up to release 2.1 the count
left the inputs out, and the configuration added 0.80 mW a macro, derived at 7.5 ns from 15.1 mW of accesses against
5.5 mW from the timer. With 1.17 mW a macro the command's IR check on the candidate gives 3.31 mV (0.28%) on VDD and
4.53 mV (0.38%) on VSS, both at the event port's input buffers on the west edge, so 5.66 mV at 1.25 times the peak
load against the limit of 24.0 mV (Table 20).

14.5 Drop at sign-off
---------------------

The sign-off command solves each rail at the peak-load power, fed at the five taps, and ``make signoff`` has it solve
both rails again at the power of the two frame scans (section 15.3). Table 23 gives the results of releases 1.0 (run
07, the same in run 08), 1.1 (run 09), 2.1 (run 18) and 3.0 (run 19) against the limits of Table 20, in mV and each
as VDD / VSS. The drop at 1.25 times the peak load is the drop at the peak load scaled by 1.25. ``make
check-clock-ir`` finds the worst clock-tree cell in the command's voltage files. Run 21 built release 2.1 again from
commit ``f1d9988`` and ran the command's power and IR checks on it. Its layout and figures equal those of run 18, and
it gives the SRAM terminals and taps of that release.

.. table:: Table 23. Static drop at sign-off, VDD / VSS

   ==========================================  =============  =============  =============  =============  ======
   Figure                                      Release 1.0    Release 1.1    Release 2.1    Release 3.0    Limit
   ==========================================  =============  =============  =============  =============  ======
   Peak-load power (command), mW               26.30          24.81          26.28          33.10
   Worst cell pin                              4.18 / 4.69    3.16 / 3.25    4.37 / 4.78    3.06 / 3.28    19.2
   Worst cell pin at 1.25 times the peak       5.22 / 5.86    3.95 / 4.06    5.46 / 5.97    3.83 / 4.10    24.0
   Worst clock-tree cell                       2.40 / 2.35    2.10 / 2.47    1.96 / 2.22    3.06 / 3.28    14.4
   SRAM supply terminals, VDD! and VSS!        0.98 to 1.18   0.91 to 1.14   0.97 to 1.20   1.23 to 1.51   19.2
                                               / 1.15 to      / 1.07 to      / 1.14 to      / 1.44 to
                                               1.33           1.28           1.35           1.70
   SRAM supply terminals, VDDARRAY!            0.93 to 1.16   0.87 to 1.11   0.93 to 1.17   1.17 to 1.48   19.2
   Current of each tap, mA                     3.93 to 4.79   3.71 to 4.56   3.91 to 4.81   4.90 to 6.07   320
                                               / 4.12 to      / 3.85 to      / 4.10 to      / 5.17 to
                                               4.69           4.45           4.70           5.93
   Worst cell pin over a frame scan, worse     2.65           2.25           2.28           2.96           19.2
   rail
   ==========================================  =============  =============  =============  =============  ======

The frame scan of ``random`` in release 1.0 is that of run 08. The spare cells of release 1.2 (section 17) raise the
peak load to 25.79 mW. In run 10 the worst cell pin is 3.28 / 3.42 mV (0.27 / 0.28%), 4.10 / 4.28 mV at 1.25 times
the peak, still at the event port's input buffers on the west edge, and the worst clock-tree cell 2.01 / 2.28 mV of
2,174 (the buffer clkbuf_leaf_9__03102_ beside bank 1 on VSS). The SRAM terminals see 0.95 to 1.18 / 1.12 to 1.33 mV
and VDDARRAY! 0.91 to 1.16 mV, the taps carry 3.87 to 4.73 / 4.00 to 4.62 mA, 21.50 mA a rail, and the frame scans
give at most 1.99 and 2.00 mV. The ECO of release 1.3 changes no supply wire, and its own run gives the same worst
pins within 0.01 mV (Serow-RUE runs, record 11).

The taps of each rail carry the whole rail current between them, 20.68 mA in release 1.1 and 27.58 mA in release
3.0. Up to release 2.1 the worst pin of each rail was at the event port's input buffers on the west edge (section
14.6). The worst clock-tree cell of release 1.1 is the clock buffer clkbuf_2_0__f__03102_ (sg13g2_buf_16) in channel
B of the west column, beside bank 1, and that of release 2.1 the buffer clkbuf_leaf_1__03149_ (sg13g2_buf_8) in the
same channel at (486, 618) um. Over both frame scans of release 1.1 the worst pin of each rail is a clock buffer of
the spine, so the worst clock-tree cell over a scan is the worst pin.

Release 3.0 runs at 150 MHz with 1.17 mW added to each SRAM, and the command prices the peak load at 33.10 mW, 27.58
mA a rail (Serow-RUE runs, record 19). Its worst cell pins, 3.06 / 3.28 mV (0.26 / 0.27%), are clock buffers in the
top row of channel A of the west column, below bank 3, at (712, 322) and (703, 325) um, with the event port's input
buffer input10175 next at 3.19 mV on VSS. They are the worst clock-tree cells as well, of 2,371. The frame scans,
which the command prices at 29.18 and 29.21 mW with the same figure a macro, give 2.61 / 2.96 mV. The load is 26%
above that of release 2.1 and the worst pin 1.31 / 1.50 mV lower. Section 14.6 traces the change (Serow-RUE runs,
record 21). The spreading through the top metal rose with the load, while the part between the strap and the cells
fell at the event port, whose cells draw less and lie in more rows, and rose at a new cluster of clock buffers.

Figures 2 and 3 show the maps of the two rails at the peak load of release 3.0, made by ``make ir-maps-doc`` from the
sign-off command's voltage and current files of run 19. A tile of 20 um shows the worst cell pin inside it. Each
macro is filled with the drop at its worst supply terminal, and the drop at each terminal is written on it. The
solver reports one voltage for each supply terminal of a macro, whatever the number of its pin shapes. Each tap is
marked with its current, and the three worst hot spots at least 200 um apart are numbered.

.. figure:: figures/ir_VDD.png

   Figure 2. Static drop of VDD at the peak load, run 19 (commit ``b4fdae1``), drawn by ``make ir-maps-doc``

.. figure:: figures/ir_VSS.png

   Figure 3. Static drop of VSS at the peak load, run 19 (commit ``b4fdae1``), drawn by ``make ir-maps-doc``

The maps of release 1.0 (run 07) showed the drop least under the north taps, 0.72 mV on VDD and 0.86 mV on VSS, and
largest in a band at mid-height (y of about 300 to 700 um) that crosses all three columns. There the median cell pin
saw 1.1 to 1.4 mV on VDD and 1.3 to 1.5 mV on VSS. That band is the part of the core farthest from both the north
and the south taps, where the spreading from five point feeds through the top-metal straps adds most, as section
14.3 expected. The macros sit in it or near the taps. Bank 1, just below channel B of the west column, has the worst
terminals in releases 1.0, 1.1, 2.1 and 3.0. The grid is the same in release 1.1, and the load is lighter by 1.49 mW.

Against run 05 (commit 2dcf1c2) the worst cell pin rose from 1.51 to 4.18 mV on VDD and from 2.03 to 4.69 mV on VSS,
2.8 and 2.3 times. The median cell pin rose only from 1.05 to 1.12 mV on VDD and from 1.17 to 1.28 mV on VSS, and the
SRAM terminals by 0.03 to 0.10 mV, so the spreading through the top metal is almost unchanged. The rise lies in the
last step, from a TopMetal1 strap down to the cells. The grid of run 06 (Serow-RUE runs, record 06) made each rail
via stack two cuts wide to free Metal2 and Metal4 tracks at the channel mouths. A stack had 24 cuts on each of Via1
to Via4 and 11 on TopVia1, and now has 2 on each. The sign-off solve takes 20 ohm for a cut of Via1 to Via4 and 4 ohm
for one of TopVia1, so a stack went from about 3.7 to about 42 ohm. The event port's buffers send 63 uA into the VSS
stack at x = 75 um, which now drops 2.6 mV across it where the old stack dropped 0.2 mV, and that is most of the rise
of the worst pin. The Metal5 straps, now one pair every 30.24 um over the macros and every 60.48 um over the rows,
are not joined to the rails, and the SRAM terminals, which reach TopMetal1 through them, rose by no more than
0.10 mV.

14.6 Hot spots
--------------

A hot spot is a place whose drop stands out from the drop around it. The Metal1 rails are joined to the grid only
where a TopMetal1 strap of their net crosses them, once every 60 um, since the Metal5 straps run along the rows and
are not joined to the rails. The current of a cell runs along a 0.44 um Metal1 rail, at 0.31 ohm a micrometre, to
the nearest such crossing and up its via stack of about 42 ohm (section 14.5). The drop at a cell pin is therefore
the drop of the TopMetal1 node above the stack, which the spreading from the taps sets and which follows the whole
load, plus the stack's current times its resistance, plus the drop along the rail. The last two follow the cells of
a few rows within about 30 um of the stack, so a hot spot is a cluster of cells whose current meets in one or two
stacks. Table 24 lists the hot spots of releases 1.1, 2.1 and 3.0, numbered as on the maps of their rail (run 09,
run 21, and Figures 2 and 3 of run 19), with the cells drawing most within 20 um of each from the command's power of
each instance. For releases 2.1 and 3.0 the drop is split into these three parts from the command's current files,
given as strap / stack / rail in mV.

.. table:: Table 24. Hot spots at the peak load

   =======  ====  ====  ==================  ========  ==========================================================  ======
   Release  Map   Rail  Place (um)          Drop      Cause                                                       Action
   =======  ====  ====  ==================  ========  ==========================================================  ======
   1.1      1     VSS   West edge at        3.25 mV   The input buffers and hold delay cells of ev_data at the    None
                        channel B,                    event port, 86 uW within 20 um, west of the first VSS
                        (31, 612)                     strap at x = 75, so their current runs along the rail and
                                                      up one stack
   1.1      1     VDD   Same place,         3.16 mV   The same cells, west of the first VDD strap at x = 45       None
                        (31, 608)
   1.1      2     VSS   Channel B of the    2.47 mV   Clock buffer clkbuf_2_0__f__03102_ (sg13g2_buf_16, 51 uW)   None
                        west column,                  with event port registers of the ingress beside it, 106 uW
                        (704, 620)                    within 20 um. The worst pin is a tie cell next to the
                                                      buffer
   1.1      2     VDD   Same place,         2.10 mV   The same clock buffer, 71 uW within 20 um                   None
                        (721, 617)
   1.1      3     VSS   Channel B of the    2.42 mV   Clock buffer clkbuf_3_0__f__03102_ and leaf buffer          None
                        west column,                  clkbuf_leaf_15__03102_ (both sg13g2_buf_16) with the
                        (907, 612)                    clock branch of bank 1, 153 uW within 20 um, at the mouth
                                                      of the channel
   1.1      3     VDD   Channel B of the    1.96 mV   SRAM clock buffer macro_clock_west12352 (sg13g2_buf_16,     None
                        west column,                  64 uW) and macro_clock_west_b12349 (sg13g2_buf_8, 17 uW),
                        (500, 692)                    99 uW within 20 um
   2.1      1     VSS   West edge at        4.78 mV   The input buffers and hold delay cells of ev_data[29:16],   None
                        channel B,                    158 uW within 20 um. Their fourteen pins lie 0.84 um
                        (32, 605)                     apart, so the cells share five rows, and 64.3 uA goes up
                                                      the stack at x = 75: 1.35 / 2.70 / 0.73
   2.1      1     VDD   Same place,         4.37 mV   The same cells, 73.5 uA up the stack at x = 43: 1.17 /      None
                        (31, 609)                     3.08 / 0.11
   3.0      1     VSS   Channel A of the    3.28 mV   Five successive stages of one branch of the core clock      None
                        west column,                  tree within 33 um in the two rows below bank 3, four of
                        below bank 3,                 them sg13g2_buf_8 of 31 to 54 uW, 168 uW within 20 um.
                        (703, 325)                    38.2 uA goes up the stack at x = 675: 1.59 / 1.60 / 0.09
   3.0      1     VDD   Same place,         3.06 mV   The same buffers, 39.3 uA up the stack at x = 705: 1.41 /   None
                        (712, 322)                    1.65 / 0.00
   3.0      2     VSS   West edge at        3.19 mV   The event port's input buffers, 49 uW within 20 um, 27.4    None
                        channel B,                    uA up the stack at x = 75: 1.67 / 1.15 / 0.37
                        (31, 605)
   =======  ====  ====  ==================  ========  ==========================================================  ======

No hot spot needed clearing, so no strap or stack was added. The worst of all releases, 4.78 mV at the peak load of
release 2.1 and 5.97 mV at 1.25 times, is 25% of the rail limit, and the worst clock-tree cell, 3.28 mV in release
3.0, is 23% of its limit. The event port, with its pins on the west edge at the height of channel B (section 13.3)
and about 870 um from the nearest taps, was the worst place on both rails up to release 2.1. Its cells lie west of
the first strap of each rail, so each rail feeds them from one end through a single stack. In release 1.0 it drew
about 120 uW within 20 um and gave 4.69 mV on VSS. The other hot spots of release 1.0 were the clock buffer
clkbuf_5_12_0__03102_ among the egress registers at the east edge (2.40 mV on VDD), the SRAM clock buffers of both
columns in channel B (2.35 and 2.12 mV on VSS) and the skid registers of the ingress in the spine (1.99 mV on VDD).
The clock tree of release 1.1 was built anew for the gated registers, so its buffers stand in other places.

Releases 2.1 and 3.0 have the same grid, since their supply nets hold the same 10,351 wires and 56,793 vias. The load
rose by 26%, and the spreading with it: the mean cell pin went from 1.14 / 1.30 to 1.42 / 1.63 mV, and the strap
above the event port's VSS stack from 1.35 to 1.67 mV. The worst pin is set by the stack and the rail, which fell at
the event port from 2.70 and 0.73 mV to 1.15 and 0.37 mV on VSS, and which are 1.60 and 0.09 mV at the clock buffers
of release 3.0.

The event port's input cells drew 504 uW in release 2.1 and draw 211 uW in release 3.0. In the peak-load run bits 15:0
of ev_data make one transition a cycle and bits 29:16 0.67 to 1, so the power of an input cell is mostly that of the
wire it drives to its register. In release 2.1 the registers of the frame field, ``u_ingress.port_data[15:0]``, stood
beside ``frame_number`` at x = 1,480 to 1,745 um and those of bits 29:16 at a median of 989 um. The input cells drove
35.6 mm of wire (the half perimeters of their nets, placed), and twelve of them were sg13g2_buf_4 cells of 23 to 31
uW. In release 3.0 the frame field's registers stand at about 330 um and those of bits 29:16 at a median of 609 um.
The input cells drive 18.3 mm, and none is larger than sg13g2_buf_2. The pins of ev_data[29:16] also lay 0.84 um apart
within 11 um in release 2.1, where those of release 3.0 spread over 44 um, so the fourteen input cells of release 2.1
shared five rows. Within 20 um of the worst pin the power fell from 158 to 49 uW, and the current up the VSS stack at
x = 75 um from 64.3 to 27.4 uA.

Both changes come from placement, not from a rule of either flow. The pin placer puts the event pins within the
window of channel B from the netlist, before global placement, and the frame field's registers are held only by
their pins, their scan neighbours and ``frame_number``. Of eight draws of the release 3.0 flow from one floorplan
(the flow's own and seeds 2 to 8, run 21), five place the frame field within 535 um of the west edge and three near
1,000 um, where the input cells drive 31 to 33 mm of wire. Routed and solved by the sign-off command, draw 8 gives
2.79 / 3.50 mV at 33.09 mW, with the worst pins back at the event port. Its input cells draw 499 uW, near the 504 uW
of release 2.1, but with the pins spread no stack by the port carries more than 29.2 uA.

The clock hot spot of release 3.0 lies in the two rows below the halo of bank 3, on the side of its pins. The
clock-tree builder placed five successive stages of one branch there within 33 um (clkbuf_3_0__f__03149_,
clkbuf_leaf_6__03149_, clkbuf_leaf_22__03149_, clkbuf_6_0_0__03149_ and clkbuf_7_0__f__03149_), with the sg13g2_buf_8
clkbuf_leaf_4__03149_ about 80 um west of them. The sizing of slow sinks (section 13.5) then made only
clkbuf_7_0__f__03149_ a buf_8 from a buf_4. That row of channel A draws 267 uW, 222 uW of it in clock cells, against
34 uW in release 2.1. The cluster follows the draw as well: in draw 8 the same row draws 54 uW, and the worst
clock-tree cell is a buffer of the spine at 2.80 mV on VSS.

The tie cells take no part. The buffers and inverters behind the tie cells of release 2.1, 1,528 with those of the
spares, drew 0.15 uW in all, since their nets do not switch, and none stood within 20 um of either hot spot. Both
flows handle the constant nets only after global placement, release 2.1 by repair and release 3.0 by its local tie
cells (section 18), so the ties did not move the event port's registers either.

Should a draw pack the cluster of release 2.1 again, pins included, the drop at the load of release 3.0 is 5.5 to 5.7
mV on VSS. Run 21 found it in three ways:

- scaling the three parts of the drop of release 2.1, the strap by the load (33.10 / 26.28) and the stack and rail
  by the clock (7.5 / 6.666 ns), gives 5.06 / 5.56 mV,
- ``scripts/window_ir.tcl`` on the layout of release 2.1, with every cell and the timer's figure of each SRAM at
  1.125 times its power in run 21 and 1.17 mW added to each SRAM (32.80 mW), gives 5.05 / 5.54 mV,
- the same script on the layout of release 3.0, with its west input cells replaced by the 31 of release 2.1 at 1.125
  times their power, each set on the instance nearest its place in the same row (33.45 mW), gives 5.27 / 5.67 mV.

Solved at each release's own power, the script gives the command's figures of both releases. The worst estimate,
7.09 mV at 1.25 times the load, is 30% of the rail limit, so the TopMetal1 strap of each rail next to the west core
edge is not needed. Should the limit ever call for it, such a strap would place a stack under the port's cells and
share their current with the stack at x = 75 um, which saves about 2 mV at the load of release 2.1, an estimate from
the resistance of the two paths. Wider stacks on the first strap of each rail at the height of the port would lower
the stack part alone. The TopMetal1 strap takes no signal track.

15. Peak-load activity
======================

The power behind the IR check comes from the testbench run ``workload``, and an IR result is only as good as the
activity behind it (CMOS Circuit Power Analysis, section 6.4). The run takes one frame. It first builds up the
counts of every bank through the event port, then transfers one photon at each edge for 4,800 cycles with the
twelve banks taken in turn, so that no queue fills. The window is written to toggle the most bits that the function
allows on every bus of the bank datapath (section 15.2):

- in every bank, word A (address 0x55, bins 340 to 343) holds 65,535 in all four slots and word B (address 0xAA,
  bins 680 to 683) starts from zero, and consecutive accesses of a bank alternate between the two words,
- every hit of word A carries the increment through all sixteen bits before the count saturates, and the slot
  changes at every access of a bank,
- bits 15:0 of ``ev_data``, which a photon does not use (Serow-RUE interface, section 3.1), alternate between
  0x0000 and 0xffff, and the banks are taken in the order that changes the most macropixel and period bits.

The testbench drives the ports alone, as the sign-off command requires of it, so the build-up takes 4 x 65,535
photons a bank, 3,145,680 photons at one a cycle, before the window. That costs about 75 s of the run in the command's
simulator on the RTL and 86 to 94 s on a netlist. The project's own gate-level and timed runs of the window, which run
near 2,000 cycles a second on the netlist, give the testbench ``+preloaded`` instead. The testbench then skips the
build-up and sets its model's counts, and the check module ``scripts/count_preload.sv``, bound into the kit's SRAM
model outside the testbench, writes the built-up words into the twelve macro arrays. The same module reads every
array back against the model a few idle cycles after the window. The preloaded window starts with an empty
pipeline, so it counts 9,592 SRAM accesses against the 9,600 of the whole run.

The power window is the sustained part of the run. It starts at the first photon after the build-up and ends at
the 4,800th. It leaves out reset, configuration, the clear after reset, the build-up and the frame scan. A photon is
transferred in each cycle of the window, and the testbench checks this rate over that same window. The run prints
its edges as ``FIGURE power_from_ns N`` and ``FIGURE power_to_ns N``, and the power analysis averages over it alone.
The stimulus of release 2.0, whose counts stay between 205 and 306, stays in the testbench as the run
``low_counts`` and is priced beside the peak load (section 15.3).

In release 1.0 the peak-load window was not the slice's largest load: both frame scans drew 107% of it. With the
clock gates of section 8.1 the frame scans draw 79% and 80% of it in release 1.1, and on the layout of release 2.0
with the stimulus of release 2.1 they draw 81%, so the peak-load window is the largest load of the testbench's runs
in zero-delay activity (section 15.3). Section 15.5 gives the glitch share that zero-delay activity leaves out.
``make signoff`` still has the sign-off command solve the grid over the frame scans of the ``workload`` and
``random`` runs as well.

15.1 Window
-----------

In release 3.0 (Serow-RUE runs, record 19) the window runs from 20,979,605 to 21,011,596 ns in the sign-off
command's run, 4,799 cycles of 6.666 ns, and the frame scan follows from 21,011,928 to 21,052,885 ns. In release 2.1
(record 18) the window ran from 23,604,393 to 23,640,387 ns, 4,799 cycles of 7.5 ns. It holds 4,800 photon
transfers at one a cycle, which the testbench checks. The frame scan takes 6,144 cycles, and the run prints its
edges as ``FIGURE scan_from_ns N`` and ``FIGURE scan_to_ns N``. The run ``random`` prints the edges of its first
frame scan, over noise, in the same way. In release 2.1, at 7.5 ns, that scan ran from 87,333 to 133,414 ns in the
simulator of the sign-off command, the ``+preloaded`` window from 11,801 to 47,794 ns, and the ``low_counts``
window, the peak-load window of releases 1.0 to 2.0, from 177,753 to 213,747 ns.

15.2 Choice of the stimulus
---------------------------

Each bank takes one event every twelve cycles, a read and a write of its macro, and Table 25 takes its buses in
turn. A transition is counted a pin an event of the bank that the pin serves, and a pin a photon on the event
input. The figures are the routed netlist's over the preloaded window, beside the ``low_counts`` window, on the
layout of release 2.0 (build of commit ``16953de``).

.. table:: Table 25. Transitions of the bank datapath in the peak-load window

   ====================================  ====  ==========  ========  ============================================
   Bus                                   Pins  low_counts  workload  Limit that the function sets
   ====================================  ====  ==========  ========  ============================================
   Event input (ev_data)                 32    0.309       0.871     27.9 of the 30 bits that can move
   Queue entries                         40    0.026       0.049     an entry holds one word, its slot moves
   Bin registers (read, wait, write)     10    0.874       0.947     one word repeats once in twelve photons
   Macro address (A_ADDR)                8     2.00        2.00      complement words, back to 0 between
   Read data (A_DOUT, rd_data)           64    0.41        0.83      word B cannot stay at zero once hit
   Increment (at forward_count)          16    0.41        0.83      0xffff against word B's 1 to 50
   Write data (A_DIN)                    64    0.57        1.17      zero between writes, B's counts small
   Byte mask (A_BM)                      64    1.50        1.50      all ones between writes
   ====================================  ====  ==========  ========  ============================================

No other choice toggles more, bus by bus:

- Event input. The kind bits stay at zero on photons and bits 15:0 toggle on every photon. Over a round of twelve
  banks the macropixel field can change at most 22 bits, since only the complement pairs (0 and 3, 1 and 2) move
  both and the round must cross between the pairs at least twice, and the period field at most 16, since only
  periods 1 and 2 differ in both bits. A search over every order of the twelve banks gives 38 as the most, and the
  order 0, 10, 2, 9, 8, 4, 6, 5, 7, 3, 1, 11 reaches it, against 30 for the order of release 2.0. The bin field
  changes in all eight word bits between complement words. A bank's next visit must change its word, and with twelve
  banks in a fixed order one photon in twelve at least repeats the word of the photon before it. The two slot bits
  move 1.5 times a photon on average, since the slot changes of consecutive photons and of a bank's consecutive
  visits trade against each other. The banks at odd places of the order run the same sequence one visit ahead, so
  that consecutive photons carry different words.
- Queue. Each entry of a bank's four-entry queue takes every fourth event of its bank, and the words alternate
  with a period of two, so an entry always holds the same word and only its two slot bits can move. They move at
  every load. An entry whose word changed would need repeated words, which would cost about a quarter of the read,
  increment and write data transitions for eight queue bits.
- Address. The macro address returns to the scan's idle address 0 between accesses, so an access toggles four
  times the number of ones in its word's address. Every complement pair gives 2.0 a pin an event. Addresses with
  more ones (0xDF and 0xBF) lose more on the bin registers and the event input than they gain.
- Read data. It changes once an event, by the difference between word A (all ones) and word B. Bits 9 to 15 move
  at every event. All 64 bits would need word B at zero, which it leaves at its first hit.
- Increment. It changes once an event, 0xffff against word B's counts of 1 to 50, and each hit of word A ripples
  the carry through all sixteen bits before the count saturates.
- Write data. The macro's data input is zero between writes and takes the new count in all four slots, so a write
  toggles eight times the number of ones in its count. Word A's 0xffff gives the most. Word B's counts are small,
  and making them large (the case ``k1`` of Table 26) trades the read data and the increment for the write data.
- Byte mask. It is all ones outside a write, so 48 pins fall and rise at every write, whatever the slot.

The check of this run is ``make check-deep-counts``. It runs the testbench's ``workload`` on the RTL with the whole
build-up (about seven minutes in the project's simulator) and on the final netlist with ``+preloaded``, both with
the array read-back, and dumps the window of each. Both must end with the testbench's pass and all twelve arrays
compared, and every bit of every count must toggle on A_DOUT, A_DIN, rd_data and forward_count of every bank.
Measured on the netlist, bits 9 to 15 make 1.00 transitions a pin an event on A_DOUT, rd_data and A_DIN and 0.99
to 1.00 on forward_count, and bits 0 to 8 make 0.69 to 1.30. Its bad case ``deep_counts_upper_held`` builds the
counts up to 255 only, and is rejected with no upper bit toggling. Its bad case ``deep_counts_arrays_undrained``
reads the arrays back before the last writes, and is rejected with the first word that differs from the model.

Table 26 gives the alternatives that were tried. The rows of release 3.0 are priced on the build of the release 3.0
candidate, commit ``c790de5``, at 6.667 ns, as section 15.3 prices every window, with the SRAMs charged for their
accesses and their inputs (section 14.4). ``make check-modes-power`` prices ``workload`` and ``low_counts``. The case
with the upper bits held is the bench edit of the bad case ``deep_counts_upper_held`` on a copy of the testbench,
dumped from the netlist and priced by hand with the same scripts. The three other alternatives were bench edits made
by hand for release 2.1 and not kept, so they were not run again. Their rows keep the totals of release 2.1, on the
layout of release 2.0 at 7.5 ns with the SRAMs priced as the sign-off command then priced them (the timer's figure
and 0.80 mW a macro), against 25.86 mW for ``workload`` priced alike. Power is in mW. The last column is the
difference to ``workload`` priced alike.

.. table:: Table 26. Peak-load stimuli priced alike

   ======================================  =======  =====  =========  =====  =====  ======  =====  ==========
   Stimulus                                Release  Clock  Registers  Logic  SRAMs  SRAM    Total  Against
                                                    tree                            inputs         workload
   ======================================  =======  =====  =========  =====  =====  ======  =====  ==========
   workload (since release 2.1)            3.0      3.74   4.19       2.96   21.27  4.32    32.16  0
   low_counts (release 2.0's stimulus)     3.0      3.74   3.43       2.10   20.33  3.37    29.60  -2.56
   Upper bits held (counts to 255 only)    3.0      3.74   3.50       2.33   20.05  3.10    29.61  -2.55
   Word A 0x8000, word B 0x7fcd            2.1      n/a    n/a        n/a    n/a    n/a     25.53  -0.33
   Word B's hit slot saturated (k1)        2.1      n/a    n/a        n/a    n/a    n/a     27.00  +1.14
   Addresses 0xDF and 0xBF                 2.1      n/a    n/a        n/a    n/a    n/a     25.41  -0.45
   ======================================  =======  =====  =========  =====  =====  ======  =====  ==========

The SRAM accesses come to 16.95 mW in every row of release 3.0, because the access energy does not depend on the
data. The inputs do, and ``workload`` draws 2.56 mW (9%) more than the stimulus of release 2.0, 0.95 mW of it in
the SRAM inputs, where its write data make 1.17 transitions a pin an event against 0.57 (Table 25), and 0.76 and
0.86 mW in the registers and logic of the bank datapath.

Every alternative makes the same reads and writes with the same enables, so the timer's weighting of the access
energy is the same in every row, and a difference between two rows is the same on the pricing of release 2.1 and on
that of section 14.4. On that pricing ``k1`` ranks first, 1.14 mW above ``workload`` at 7.5 ns and about 1.3 mW (4%)
at 6.667 ns, an estimate from the figures of release 2.1, because the A_DIN energy of its larger word B counts
outweighs the increment and read data that it leaves still. The other alternatives rank below ``workload``.
``workload`` stays the peak-load run, because the requirements define the peak load as the stimulus that toggles the
most bits, and ``k1`` leaves bits of every count still. The IR check of the ``workload`` window therefore lies about
4% below the largest load tried, well within the margin of section 14.4 (5.66 mV at 1.25 times the peak load
against 24.0 mV). Random counts were not tried.

15.3 Other runs and modes
-------------------------

``make check-modes-power`` prices every other window against the peak load in the way that the sign-off command prices
the peak load. Each window is found in an RTL run of the testbench (seed 1), then dumped from the same run on the
routed netlist. The cells of every window, the peak load included, are priced by the command's timer at the typical
corner, from the final DEF with sign-off's extracted parasitics and the functional SDC with propagated clocks. The
SRAMs are charged for their counted accesses and input transitions (section 14.4), the figure that the sign-off
configuration adds up to at the peak load. The ``random`` and ``saturate`` runs take the 4,799 cycles in which they
take the most events. The frame scan of the ``workload`` run reads histograms with only eight bins that are not zero,
so the first frame scan of the ``random`` run, over noise in every bin, is priced as well.

Priced this way, the peak-load window of release 1.1 comes to 24.60 mW, 0.8% below the command's 24.81 mW (26.09
against 26.30 mW in release 1.0). The cells differ by about 0.14 mW, all of it in the read data registers behind the
macros (rd_data), because the command times the macro's A_DOUT as a combinational arc from A_CLK where the kit's
Liberty view has a clocked one. The counted accesses give the SRAMs 15.08 mW, against 15.15 mW from the timer and the
0.80 mW a macro that the sign-off configuration adds. In release 2.1 the peak-load window comes to 24.95 mW against
the command's 26.28 mW. The SRAMs make 0.99 mW of the difference, since the timer charges the toggles of the
macros' data pins at this window and the count of release 2.1 left them out, and the cells 0.34 mW.

Table 27 gives every window and group on the layout of release 1.0 (run 08, commit ``21e71b3``), on that of
release 1.1 (run 09, commit ``7dd843b``) and on that of release 2.0 with the testbench of release 2.1 (run 18), each
from the ``make check-modes-power`` of its ``make signoff``. The windows are the same in all three, since the
function did not change, except that the peak load of release 2.1 is the new stimulus of section 15.2 and the old
one is priced as ``low_counts``. The release 2.1 runs of ``workload`` take ``+preloaded``, so its peak-load window
starts at 11,801 ns and its frame scan at 48,161 ns. Power is in mW. The last column is the largest power of one
SRAM over the span of its own accesses.

.. table:: Table 27. Power of each window against the peak load

   ======================  ==========  =======  ======  ======  =======  =====  =========  =====  =====  =====  ======  ========
   Window                  Run         Start    Cycles  Events  Release  Clock  Registers  Logic  SRAMs  Total  Of the  One SRAM
                                       (ns)                              tree                                   peak
   ======================  ==========  =======  ======  ======  =======  =====  =========  =====  =====  =====  ======  ========
   Peak load               workload    177,753  4,799   4,800   1.0      3.42   5.76       1.83   15.08  26.09  100%    1.26
                                                                1.1      3.10   4.65       1.77   15.08  24.60  100%    1.26
                                                                2.1      3.30   3.71       2.88   15.06  24.95  100%    1.26
   Release 2.0 peak load   low_counts  177,753  4,799   4,800   2.1      3.30   3.03       1.83   15.08  23.24  93%     1.26
   Frame scan              workload    213,986  6,144   0       1.0      6.15   13.55      0.55   7.57   27.82  107%    3.78
                                                                1.1      4.42   6.94       0.51   7.57   19.45  79%     3.78
                                                                2.1      5.12   6.96       0.55   7.57   20.21  81%     3.78
   Frame scan over noise   random      95,261   6,144   0       1.0      6.17   13.63      0.59   7.57   27.96  107%    3.78
                                                                1.1      4.44   7.01       0.56   7.57   19.58  80%     3.78
                                                                2.1      5.13   7.04       0.58   7.57   20.33  81%     3.78
   Clear after reset       workload    229      1,536   0       1.0      2.27   1.87       0.33   17.61  22.08  85%     8.46
                                                                1.1      1.98   0.75       0.34   17.61  20.67  84%     8.46
                                                                2.1      2.52   0.79       0.33   17.61  21.24  85%     8.46
   Memory BIST             bist        91,961   15,360  0       1.0      2.44   2.30       0.50   15.63  20.87  80%     7.54
                                                                1.1      2.19   1.21       0.52   15.63  19.56  80%     7.54
                                                                2.1      2.71   1.25       0.53   15.63  20.12  81%     7.54
   Busiest random traffic  random      143,583  4,799   2,627   1.0      2.79   3.45       0.70   8.21   15.15  58%     1.80
                                                                1.1      2.50   2.33       0.71   8.21   13.75  56%     1.80
                                                                2.1      2.89   1.66       0.71   8.21   13.47  54%     1.80
   Busiest saturated bank  saturate    90,716   4,799   3,002   1.0      3.56   5.62       0.81   10.73  20.72  79%     2.55
                                                                1.1      3.02   3.55       0.80   10.73  18.11  74%     2.55
                                                                2.1      3.43   2.86       0.84   10.73  17.86  72%     2.55
   ======================  ==========  =======  ======  ======  =======  =====  =========  =====  =====  =====  ======  ========

In release 1.0 the peak-load window that the requirements define, one event a cycle spread over all twelve banks,
was not the slice's largest load: both frame scans drew 107% of it, and the check failed. The lanes and pickers are
clock-gated outside the scan (section 8), and inside it the read mux, filter lanes and peak pickers clocked every
register in every cycle. With the gates of section 8.1 the registers of the scan fall from 13.55 to 6.94 mW and its
clock tree from 6.15 to 4.42 mW, and the frame scans draw 79% and 80% of the peak load, below the 95% that the check
asks of them. No other window comes above the peak load, so the check passes in release 1.1 and the peak-load window
is the slice's largest load. The gates of the idle port registers lower every other window, the peak load included, by
1.3 to 1.5 mW. The clear, whose SRAMs draw 17.61 mW, is now the largest window after the peak load, at 84%. The SRAMs
of the scan stay at 7.57 mW, because each lane reads and clears one word every four cycles where the peak load reads
and writes a macro in every cycle. The peak load of release 2.1 draws 1.71 mW more than that of release 2.0, so
every other window's share falls: the frame scans draw 81%, the clear 85%, and the release 2.0 stimulus 93%.

On the build of the release 3.0 candidate, commit ``c790de5``, at 6.667 ns and with the SRAM inputs counted, the check
gives the peak load 32.16 mW (cells 10.89 mW, SRAMs 21.27 mW). The other windows draw 92% (``low_counts``), 71% and
71% (frame scans, below their 95%), 74% (clear), 71% (BIST), 52% (random) and 67% (saturate). The inputs add 4.32 mW
to the peak load but at most 0.06 mW to the frame scans, the clear and the BIST, whose SRAM inputs change little, so
every share falls. These figures are not yet in Table 27.

``make signoff`` runs the sign-off command's power and IR checks a second and a third time, over the frame scan of
the ``workload`` run and over that of the ``random`` run (``-D power_run=test=random``). The command prices them at
22.18 and 22.38 mW in run 09 (30.55 and 30.81 mW in run 08). Over the ``workload`` scan its figures are clock tree
4.42 mW, registers 6.94 mW, logic 0.51 mW and SRAMs 10.30 mW. The SRAM figure is the timer's 0.70 mW and the 0.80 mW
a macro that the sign-off configuration adds. That addition was set from the accesses counted in the peak-load
window, and the scan makes fewer, so the command overstates the SRAMs of the scan by 2.73 mW against the 7.57 mW
that its counted accesses give. Without that excess the command's scan comes to 19.45 mW, which agrees with the
check.

Over the frame scan of ``workload`` the worst cell pin sees 2.12 mV (0.18%) on VDD, at the clock buffer
clkbuf_2_1__f__03102_ in the spine at (1318, 654), and 2.24 mV (0.19%) on VSS, at the clock buffer
clkbuf_3_0__f__03102_ at the mouth of channel B of the west column, at (907, 612). Over the scan of ``random`` the same two cells
see 2.13 and 2.25 mV. Both are clock-tree cells, against 14.4 mV (Table 23). In run 08 the two scans gave 2.57 and
2.64 mV, and 2.59 and 2.65 mV.

Two further findings limit what the table shows:

- The clear and the BIST run two SRAMs at a time. Over its own pass one macro draws 8.46 mW in the clear and 7.54 mW
  in the BIST, against 1.26 mW in the peak load and 3.78 mW in the frame scan. The slice draws less in all, but
  those two macros carry almost seven times their peak-load current, a case that the sign-off solves, which spread
  the SRAM power over all twelve, do not cover. Section 15.4 solves the load of the clear and the BIST.
- Up to release 2.0 the upper seven bits of each count were static in the peak-load window. The window of release
  2.1 toggles every bit of every count (section 15.2), so that load is now the one that the sign-off command
  solves.
- The figures come from dumps without delays. Section 15.5 adds the glitches of the routed netlist.

15.4 Drop at the clear and the BIST
-----------------------------------

The clear after a core reset and the memory BIST take the banks in six passes of two (section 3.3), banks 0 and 1
first and banks 10 and 11 last. In its pass a macro draws 8.46 mW in the clear and 7.54 mW in the BIST, while the
other ten draw only their clock edges without an access, 0.06 and 0.05 mW. The sign-off command prices a macro from
its pin toggles and adds the same figure to each of the twelve, so it cannot place that load.
``make check-window-ir`` solves it instead. It takes the windows that ``make check-modes-power`` dumped, prices every
cell with the timer at the typical corner as section 15.3 does, and gives each SRAM its counted power: over the span
of its own accesses in its pass, and over the window outside it. Both rails are solved for each pass, fed at the
five taps, and held to the limits of Table 20 at the pass's own power.

The solver adds a cell's power from the timer to any power set for that cell. The solve therefore reads no Liberty
view, and every instance is set from a list that the timer wrote beforehand. The peak-load window is solved in the
same way, priced as the sign-off command prices it (the timer's figure of each macro and the figure a macro of the
sign-off configuration), to compare the two solves. In release 1.1 it gives 3.16 mV on VDD and 3.24 mV on VSS against
the command's 3.16 and 3.25 mV (Table 22), and 4.17 and 4.68 mV against 4.18 and 4.69 mV in release 1.0, where every
cell pin lay 0.004 to 0.035 mV below the command's figure. The dumped window prices about 0.17 mW less (section 15.3),
which accounts for that.

Table 28 gives the worst passes of each window on the layouts of release 1.0 (run 07, the same in run 08) and
release 1.1 (run 09, commit ``7dd843b``). Power is in mW and drop in mV. The power is that of the pass, with the
cells averaged over the whole window. The last column is the worst supply terminal of the busy macros.

.. table:: Table 28. Static drop at the load of each window

   =========================  =======  ======================  ======  ========  =====  =====  ==========  ==========  ========
   Window                     Release  Made by                 Power   One SRAM  VDD    VSS    Worst at    Clock-tree  Busy
                                                                                               1.25 times  cell        SRAMs
   =========================  =======  ======================  ======  ========  =====  =====  ==========  ==========  ========
   Peak load                  1.0      sign-off command        26.30   1.26      4.18   4.69   5.86        2.40        1.33
   Peak load, priced alike    1.0      make check-window-ir    26.13   1.26      4.17   4.68   5.85        2.39        1.33
   Clear, banks 6 and 7       1.0      make check-window-ir    21.97   8.46      2.50   2.37   3.13        2.50        1.57
   Clear, banks 8 and 9       1.0      make check-window-ir    21.97   8.46      2.49   2.40   3.12        2.49        1.52
   BIST, banks 6 and 7        1.0      make check-window-ir    20.78   7.54      2.43   2.31   3.04        2.43        1.46
   BIST, banks 8 and 9        1.0      make check-window-ir    20.78   7.54      2.42   2.34   3.03        2.42        1.42
   Peak load                  1.1      sign-off command        24.81   1.26      3.16   3.25   4.06        2.47        1.28
   Peak load, priced alike    1.1      make check-window-ir    24.64   1.26      3.16   3.24   4.05        2.46        1.27
   Clear, banks 0 and 1       1.1      make check-window-ir    20.57   8.46      1.76   2.14   2.68        2.14        1.49
   Clear, banks 8 and 9       1.1      make check-window-ir    20.57   8.46      1.84   2.13   2.66        2.13        1.44
   BIST, banks 0 and 1        1.1      make check-window-ir    19.46   7.54      1.69   2.07   2.59        2.07        1.38
   BIST, banks 8 and 9        1.1      make check-window-ir    19.46   7.54      1.77   2.05   2.56        2.05        1.34
   Limit                                                                         19.2   19.2   24.0        14.4        19.2
   =========================  =======  ======================  ======  ========  =====  =====  ==========  ==========  ========

Every pass of both windows meets the limits in both releases. In release 1.1 the worst, 2.14 mV on VSS in the clear
while banks 0 and 1 are busy, is 2.68 mV at 1.25 times its load, 11% of the rail limit (3.13 mV and 13% in release
1.0). In the passes of the west column the worst pin lies at the clock buffers clkbuf_2_0__f__03102_ (VDD) and
clkbuf_3_0__f__03102_ (VSS) of channel B of the west column, hot spots 2 and 3 of Table 24. In those of the east
column it lies at the SRAM clock buffer macro_clock_east12353 in channel B of the east column and at the filler cells
beside it. The event port's buffers, the worst place at the peak load, are idle in both windows.

The busy macros' terminals see 1.36 to 1.49 mV in the clear and 1.26 to 1.38 mV in the BIST, against 1.07 to
1.28 mV at the peak load. A macro's own current raises its terminals by about 0.1 mV a mW, 0.8 mV at its power in
the clear, while the rest of the load is lighter than at the peak. The check's bad case ``window_ir_hot_sram`` sets
bank 1 to thirty times its power in the clear, 254 mW, and the check rejects it with 24.86 mV on VDD and 24.93 mV on VSS at its terminals in run 09. Since the drop is
linear in current, that macro alone would have to draw about 195 mW, 23 times its power in the clear, before its
terminals reach the rail limit.

The cells are priced over the whole window, not over each pass, and the idle macros' clock edges are spread over
the window in the same way. The SRAM figures rest on the macro's Liberty abstract and are estimates. Only the
typical corner was solved.

15.5 Glitches in the routed netlist
-----------------------------------

The windows of sections 15.1 to 15.4 are dumped from the routed netlist without delays, so a net changes at most
once an edge and no glitch is counted. ``make check-timed-power`` dumps the peak-load window and both frame scans
of section 15.3 again from the same runs with the routed delays at the typical corner (1.20 V, 25 C), and prices
both dumps of each window in the same way. The delays are the timer's, from the final DEF with the sign-off
command's extracted parasitics and the functional SDC with propagated clocks, written as SDF without derates, one
corner a session. The windows come from the RTL runs, as in section 15.3, and the ``workload`` runs take
``+preloaded``. Every run drives the ports 3 ns after each clock edge (``+drive_ns``), past the clock tree's
insertion delay, since the port budgets of section 12.1 count from the clock at the registers. A glitch is counted
only where it passes the cells at full swing, because the cell models reject a pulse shorter than their own delay,
so the figures are a lower bound. What the simulator applies of the SDF, and how the SDF is fitted to the kit's
cell and SRAM models, is given in the tools' notes (``tools/README.rst``).

Table 29 gives the glitch share of each block, the part of the timed figure that the timed dump adds to the dump
without delays, for the cell power of the timer and for the transitions of the nets that the block's cells drive,
on the layout of release 2.0 with the testbench of release 2.1. Power is the timed figure in mW. The SRAMs are left
out, since their counted accesses do not change. A block holds the instances whose names begin as follows: bank
datapath ``g_bank[*].u_hist_bank``, ingress ``u_ingress``, filter lanes ``g_lane[*].u_filter_lane``, peak pickers
``g_lane[*].u_peak_picker``, pairing ``u_pairing`` and egress ``u_egress``. The clock tree holds the clock gates
(``sg13g2_slgcp``), the tree's buffers (``clkbuf_*``, ``macro_clock_*``) and the clock muxes. Cells that the layout
flow added without a hierarchical name (``rebuffer*``, ``hold*``, ``load_slew*``, ``fanout*``, ``input*``,
``output*``, ``max_cap*``, ``remap*``, ``clone*``) and the top's own gates (``_N_``) join the block of most of their
loads, followed through further such cells, or else that of their driver. The rest holds everything else, chiefly
the read mux, BIST controller, ring node, configuration synchronizer, scan sequencer and spare cells.

.. table:: Table 29. Glitch share by block at the typical corner

   ===============  ======  ======  ===========  ======  ======  ===========  ======  ======  ===========
   Block            Peak load                    Frame scan, workload         Frame scan, random
   ---------------  ---------------------------  ---------------------------  ---------------------------
   \                mW      Power   Transitions  mW      Power   Transitions  mW      Power   Transitions
   ===============  ======  ======  ===========  ======  ======  ===========  ======  ======  ===========
   Bank datapath    5.051   12.1%   20.0%        0.437   0.2%    0.9%         0.446   0.1%    0.8%
   Ingress          1.279   0.4%    5.5%         0.224   0       0            0.224   0       0
   Filter lanes     0.002   0       0            3.961   0.5%    10.6%        3.969   0.6%    10.6%
   Peak pickers     0.012   0       0            1.268   1.9%    9.7%         1.310   5.1%    17.8%
   Pairing          0.014   0       0            0.048   5.4%    28.0%        0.059   6.1%    26.4%
   Egress           0.088   0       0            0.079   0.1%    6.9%         0.084   0       2.8%
   Clock tree       3.330   0.5%    0            5.127   0       0            5.140   0       0
   Rest             0.745   0       0            1.565   1.5%    11.6%        1.647   1.8%    12.8%
   All cells        10.522  6.0%    11.8%        12.709  0.6%    2.2%         12.880  1.0%    3.3%
   ===============  ======  ======  ===========  ======  ======  ===========  ======  ======  ===========

The peak-load window gains 0.63 mW, all of it in the cells (9.89 to 10.52 mW), so it draws 25.58 mW against 24.95 mW
without delays, 103% of itself. Of the gain, 0.61 mW is in the bank datapath, where 2,802 of its 8,154 nets glitch:
the increment's carry, which ripples through all sixteen bits at every hit of word A, and the merge and select logic
behind the read data. The registers rise from 3.71 to 3.94 mW, their D pins seeing the glitches, and the logic from
2.88 to 3.27 mW. The clock tree gains 0.02 mW through the enables of its gates. The counted SRAM power does not
change (15.06 mW).

At the 7.5 ns core period of release 2.1 the timed peak-load window stays below the sign-off command's figure for the
same window (26.28 mW), which prices the SRAMs 0.99 mW higher (section 15.3). A solve of both rails at its load, made once by hand, gave 4.34 mV on VDD at the
west edge's input cells and 1.94 mV at the worst clock-tree cell, against 4.35 mV for the command's pricing of the
window without delays, because the higher SRAM price of the command outweighs the glitches.

``make check-timed-ir`` now makes that solve, and ``make checks`` runs it after ``make check-timed-power``. It solves
both rails with ``scripts/window_ir.tcl`` at the peak-load window that ``make check-timed-power`` dumped and priced,
the window without delays at the command's pricing and the timed window at its counted SRAM accesses, and holds
each to the limits of Table 20 at its own power. Its bad case ``timed_ir_hot_srams`` sets every SRAM of the timed
window to thirty times its power and must be rejected.

The frame scans gain 0.07 and 0.12 mW, to 20.28 and 20.45 mW, 79% and 80% of the timed peak-load window (81% and
82% of the window without delays), below the 95% of section 15.3. In a scan the filter lanes' multiply-accumulate
logic makes 10.6% more transitions with delays, but the lanes' power is mostly that of their registers and rises by
0.5% and 0.6%. The largest shares are in the peak pickers (up to 5.1%, 0.07 mW) and the pairing unit (6.1%, a few
microwatts). With the glitches in, the peak-load window remains the largest load of the testbench's runs.

The timed runs take the steps of the testbench one cycle later than the RTL run from the end of the power-up reset
on, although the design keeps to the RTL. While the testbench waits for ``ev_ready`` after a reset, it reads the
port one nanosecond after each clock edge, not at its sample point a quarter nanosecond before the edge. Without
delays ``ev_ready`` changes at the edge, so the wait ends at that edge. With the routed delays it changes 1.65 ns
(fast), 2.63 ns (typical) or 4.37 ns (slow) after the edge, so the wait ends one edge later and every later step
follows one cycle behind. In the ``workload`` run at the typical corner every register output and port of the
netlist changes in the same cycle with and without delays from 150 ns, before the core reset is released, until
10,501.77 ns, where the testbench drives ``ev_valid`` one cycle late. Before 150 ns some registers leave the unknown
state one edge later with delays. The ``random`` run sends a ring write next, which starts on a ring edge. At a 7.5 ns
core period the lost cycle put that write one ring cycle (40 ns) later, so its frame scan started five core cycles
later (95,306 against 95,268 ns, in release 2.1 and again on the layout of commit ``ec80130`` run at 7.5 ns at the
slow and fast corners). At 6.667 ns the write keeps its ring edge, and the run keeps the RTL's timing
from there on.

``make check-timed-power`` therefore places each dump by a whole run of the netlist of its own kind, without delays
or at the typical corner. The dump's window is the RTL run's, moved by the core cycles between the two runs'
``FIGURE power_from_ns`` or ``FIGURE scan_from_ns``, and the check prints that lag for every timed run. At the core
period of 6.667 ns (layout built from commit ``ec80130``, checks of commit ``295fa4c``) the peak-load window and the
frame scan of ``workload`` start one cycle later at all three corners (``FIGURE power_from_ns`` 10,518 against
10,512 ns), and the frame scan of ``random`` at the RTL's time (85,126 ns). Taken at the RTL's window, the timed
peak-load dump started one cycle early and priced its cells at 11.458 mW, against 11.459 mW in its own window.

Table 30 gives the solves of ``make check-timed-ir`` on the same build, beside the sign-off command's own IR check
(``--only parasitics,power,ir``). Power is the total of each solve in mW, drop is in mV, and the clock-tree column
gives the worse of the two rails.

.. table:: Table 30. Static drop at the timed peak load, core period 6.667 ns

   ========================================  =======  ====  ====  ==========
   Window                                    Power    VDD   VSS   Clock-tree
                                                                  cell
   ========================================  =======  ====  ====  ==========
   Without delays, command's pricing         27.65    3.10  4.29  2.51
   Timed, counted SRAM accesses              28.43    3.14  4.33  2.63
   Sign-off command                          28.06    3.12  4.31  not given
   Limit                                              19.2  19.2  14.4
   ========================================  =======  ====  ====  ==========

At this period the glitches add 0.57 mW (5.0%) to the cells of the peak load, 10.89 to 11.46 mW, and the timed window
priced alike draws 28.40 mW, 0.34 mW above the command's 28.06 mW. The timed solve lies 0.02 mV above the command's
own on both rails and 0.04 mV above the window without delays at the command's pricing, so at this period the
sign-off IR check no longer covers the glitches of the peak load. The worst pin is the input buffer ``input9809`` of
the west edge on VSS in all three solves. The timed 4.33 mV there is 5.41 mV at 1.25 times the load, 23% of the
rail limit. The bad case was rejected with 24.12 mV on VDD and 28.50 mV on VSS.

The whole ``workload`` and ``random`` runs pass the bench with the routed delays at the slow corner (1.08 V, 125 C)
and at the fast corner (1.32 V, -40 C). At the fast corner the ``workload`` run gives no timing-check notice and
``random`` 3, all at the first flip-flop of the synchronizer of ``u_cfg_sync.core_running``, a crossing of the
sign-off configuration. At the slow corner each run gives 105 notices, all before the clear that follows the
power-up reset (229 ns), while both port resets are still low. 100 are recovery notices 6.2 to 6.5 ns into the run,
where the layout of release 2.0 holds the RESET_B pins of 6,278 registers high from one tie cell through a tree of
1,354 repair buffers and inverters, 19 to 27 deep, which settles from unknown as the first clock edge arrives. The other 5 are setup notices
at clock gates whose enables settle from unknown under reset, the first at the gate of ``u_pairing`` at 20 ns.
``make check-timed-power`` puts a notice before that clear down to the power-up reset and holds every later notice
to the synchronizer and reset crossings of the sign-off configuration. Its bad case ``timed_power_arc_stretched``
stretches the clock-to-output of ``u_ingress.port_data[20]`` to 8 ns in the fast corner's SDF, and the ``workload``
run then fails the bench. In the first timed runs on the layout of release 2.0 the bench drove the ports 2 ns after
each edge, inside the slow corner's clock tree (2.30 to 2.47 ns to the west edge's registers), so events were taken
one cycle early and both slow runs failed the bench (Serow-RUE runs, record 16). The clear, the BIST and the
busiest random and saturated windows were not simulated with delays. Later layouts drive every constant pin from a
tie cell of its own neighbourhood, with no buffer or inverter between (section 18), and none of them has been
simulated with delays.

16. Size
========

Table 31 gives the planned and the synthesized cell counts (Serow-RUE runs, record 01). A lane with its peak
picker was planned at 6,750 cells and came to 7,930.

.. table:: Table 31. Size

   ==============================================================  ========  ==========  ==========
   Unit                                                            Copies    Planned     LANES = 2
   ==============================================================  ========  ==========  ==========
   Histogram banks                                                 12        12,000      6,607
   Filter lanes                                                    LANES     11,500      11,813
   Peak pickers                                                    LANES     2,000       4,040
   Pairing unit (residue store, steppers, matchers, scoring)       1         8,000       5,515
   Read path, ingress, egress, scan sequencer                      1         3,000       4,095
   Ring node, configuration copies, BIST                           1         2,500       2,163
   Glue that synthesis moved into the top                          1         none        3,855
   Total                                                                     39,000      38,094
   ==============================================================  ========  ==========  ==========

``LANES`` takes the value whose synthesized count comes nearest the requirement's 32,000 cells. ``LANES = 2`` gives
38,094 cells, 6,094 above it, and ``LANES = 1`` gives 25,601, 6,399 below it, so ``LANES`` is 2. Neither is near
32,000. No function was added or removed to move the count.

The specification's cell limit is a ceiling of twice the planned count, 64,000 cells. The sign-off command takes
its ``cells`` figure as the planned size and lets synthesis reach 1.5 times it, so the limit is written as
``cells = 42667`` (64,000 / 1.5, rounded up). The synthesized count of 38,094 lies 19% above the plan and 40% under
the ceiling. After the ingress change of section 3.3 the sign-off command counts 38,174 cells in the netlist of release 1.0
(Serow-RUE runs, record 07). The clock gates of section 8.1 bring release 1.1 to 37,756 cells and 7,209 registers
(record 09), 418 cells fewer, because the gates take the place of the enable multiplexers of most of the groups that
they serve. Release 2.0, with the saturated bit and the bank datapath gates, counts 37,757 cells (record 15).
Release 3.0, synthesized at 6.666 ns and with the mask and data enable registers of section 12.4, counts 38,309
cells, 36,726 without buffers and ties, and 7,332 registers in the chains (record 19). The layout holds 50,314
standard cells with the clock tree, repair buffers, spares and tie cells, and no fillers.

16.1 RTL freeze
---------------

The RTL is frozen at commit ``ebbc6cb``, with ``LANES = 2``, 38,094 cells (7,207 registers) and 0.745 mm2 of cell
area after scan insertion. The outline of Table 17 is fixed from then on. Table 32 gives the centres of the supply
taps, each a TopMetal2 pin 20 um wide and 40.24 um deep from the die edge. Later RTL changes need a reason from a
report, a review or a failing test.

.. table:: Table 32. Supply taps

   ======  =====  ===========================  ===========================
   Edge    Rail   Centre x (um)                Centre y (um)
   ======  =====  ===========================  ===========================
   North   VDD    465.24, 1,365.24, 2,265.24   1,355.80
   North   VSS    435.24, 1,335.24, 2,235.24   1,355.80
   South   VDD    645.24, 2,025.24             20.12
   South   VSS    675.24, 1,995.24             20.12
   ======  =====  ===========================  ===========================

Each pair of taps straddles its planned point (1/6, 1/2 and 5/6 of the width on the north edge, 1/4 and 3/4 on the
south edge).

17. Spare cells
===============

The layout carries spare cells in its base layers, so that a functional change found after tapeout can be made in
the metal layers alone. The flow stage ``3_spares`` (``flow/spares.tcl``) adds them once placement is done, and
every later layout keeps them. The layout keeps the mix of release 1.2, covers the spine more densely and puts the
spare flip-flops behind clock gates. Unless another source is named, the figures of this section come from the
build of commit ``01b6e52`` and its sign-off runs with ``--only``. The figures of the release come from its release
run and replace these.

17.1 Mix
--------

The mix follows what small patches on this netlist need: two-input gates for new decodes and enables, an XOR for a
compare, a multiplexer for a select or a held register, a flip-flop for new state, a buffer for a long net and a
delay cell for a hold repair. NAND2 and NOR2 are the most common, since any function can be built from them. Two
kinds of group alternate. Table 33 gives them.

.. table:: Table 33. Spare groups

   ======================  ==========================================================  =========  =========
   Kind                    Spare cells                                                 Spares     Tie cells
   ======================  ==========================================================  =========  =========
   Even groups             inv_1, 2 x nand2_1, nor2_1, xor2_1, mux2_1, sdfrbpq_1       7          3
   Odd groups              inv_1, nand2_1, 2 x nor2_1, and2_1, or2_1, buf_2,           8          2
                           dlygate4sd3_1
   Clock gates             slgcp_1, one for at most eight spare flip-flops             1          1
   ======================  ==========================================================  =========  =========

The cells are the smallest drive of each function, and every name carries the prefix ``sg13g2_``. Every input of a
spare gate is tied low by a tie cell of its group, and the flip-flop's ``RESET_B`` is tied high. A tie cell takes at
most eight inputs, the Liberty fanout limit, as every tie cell of the layout does (section 18). Gate outputs are left unloaded. The spare gates, the tie cells and their
nets are marked dont-touch, so that no repair removes or resizes them. The flip-flops and clock gates stay free of that
mark, because the clock tree builder must be able to drive them.

The layout holds 115 groups with 862 spares, 13 clock gates and 301 tie cells. The 875 spares are 1.79% of the
48,795 standard cells of the layout (2.41% with their tie cells), within the 2% set for them. Release 1.2
held 103 groups, 772 spares and 258 tie cells, 1.6%.

17.2 Placement
--------------

The regions of the floorplan (section 13.2) are found from the macros. The two columns span the halos of their six
macros, a channel lies between a macro placed MX and the R0 macro above it, the spine lies between the columns and
the west and east edge zones outside them. A channel mouth with its clearance (120 um along the channel on both
sides of the mouth and 60 um across it) forms a region of its own. Every route between a channel and the spine
passes the mouth and the first stretch beyond it, and spares there pushed cells of the spine into the mouths, so no
group may stand in a mouth or its clearance.

Group centres are chosen by a greedy cover of the rows, sampled every 20 um along every fifth row. A point of the
spine must have a centre within 100 um, and every other point one within 125 um, as in release 1.2. The first point
left uncovered, from the south-west, is covered by the centre within its radius that covers most of the points
still uncovered. A centre must have room for a whole group in its own row segment, clear of the macro halos, the
mouths and their clearance. Points inside the mouths need no centre of their own. Of the 5,444 points, 391 lie in
the mouths and 35 in the clearance have no centre within their radius.

The spine holds most of the logic and most of the likely changes, and the tighter radius there adds 12 groups
to those of release 1.2. The same cover at 100 um over the whole block takes 172 groups, 2.7% of the cells, so the
channels and edge zones keep 125 um.

The groups are added after placement and its repairs, beside the cells already placed, and the detailed placer
legalizes them with their neighbours. The cells are then fixed, so the clock tree, the repairs and routing leave
them in place. Added before placement, as fixed cells, they moved the placement of every other cell, and global
routing overflowed at the channel mouths by 7 to 639 tracks over the reduced capacity, against 3 tracks without
spares (Serow-RUE runs, record 10).

``make check-spares`` measures every standard cell of the final layout against the centre of its nearest group and
holds each class of region to its own limit. A limit is the radius of its region with 30 um for what a cell centre
can lie beyond the sampled points and what legalization moves a group. The mouths hold no group and keep the 155 um
of release 1.2. Table 34 gives the limits and the figures of release 2.0 (Serow-RUE runs, record 15) beside those of the cover of
release 1.2, measured on the build of commit ``d0024d2``.

.. table:: Table 34. Distance from a standard cell to the nearest spare group

   =====================  ==========  ===========  ====================  ====================
   Region                 Radius      Limit        Release 1.2 rule      Release 2.0
                                                   farthest / 99%        farthest / 99%
   =====================  ==========  ===========  ====================  ====================
   Spine                  100 um      130 um       133.5 / 122.9 um      107.9 / 99.8 um
   Six channels           125 um      155 um       136.6 / 123.4 um      135.7 / 122.7 um
   West and east zones    125 um      155 um       132.0 / 127.1 um      131.6 / 124.7 um
   Mouths and clearance   none        155 um       151.8 / 145.2 um      150.2 / 144.9 um
   =====================  ==========  ===========  ====================  ====================

The check fails on the cover of release 1.2, whose farthest spine cell lies 133.5 um from a group. Its bad cases
each rename one group, the south-west one and spine group 40, and it rejects both. Without group 40 a cell of the
spine lies 154.0 um from a group, which only the spine's limit catches.

17.3 Clock, scan and power
--------------------------

The spare flip-flops are scan flip-flops behind clock gates (``sg13g2_slgcp_1``, the cell of the RTL's own clock
gates). The flip-flops of a region are clustered by position, at most eight to a gate, so that an ECO that opens a
gate clocks at most eight spares. A gate for every flip-flop would put 58 clock pins back on the free-running tree,
and a single gate would clock all 58 flip-flops and the whole gated tree once an ECO opened it. Table 35 gives the
gates. Each gate's enable ``GATE`` takes the scan enable of the nearest chain register, and its test enable
``SCE`` is tied low by a tie cell of its own. Its ``CLK`` joins the core clock net before the clock tree is built.
The timer takes a gate whose ``GATE`` is constant as closed, so a gate with its ``GATE`` tied low and the scan
enable on ``SCE`` left the flip-flops unclocked in both modes, and the scan inputs after them were timed in no mode
(Serow-RUE runs, record 15).

.. table:: Table 35. Clock gates of the spare flip-flops

   ===================  ============  ==========  ======================
   Region               Flip-flops    Gates       Flip-flops per gate
   ===================  ============  ==========  ======================
   Spine                33            5           6, 6, 8, 5, 8
   West channels A-C    11            3           3, 4, 4
   East channels A-C    11            3           3, 2, 6
   West zone            1             1           1
   East zone            2             1           2
   Total                58            13
   ===================  ============  ==========  ======================

The gates stand at the centre of the core, where the clock tree stage places the root of the core clock, and
the builder makes a branch below each gate to its flip-flops and balances it with the rest of the tree. The tree
therefore reaches the 13 gates in one short branch, and the 88 buffers below them are still while the enables stay
low. Placed beside their flip-flops instead, the gates drew 0.12 mW more clock tree than the ungated flip-flops and
raised the core clock's skew at the flow's extraction from 0.227 to 0.382 ns, with the latest registers in channel C
of the west column. The likely cause is the balancing of 13 gated branches that start far from the root, which was
not analysed further. The sign-off command accepts the gated spare clocks. Its groups structure, crossings, clocks,
slack and electrical pass on this build, with setup slack +0.972 ns, hold slack +0.102 ns and a clock skew of
0.341 ns, against 0.553 ns with the gates beside their flip-flops.

An ECO that takes a spare flip-flop moves its gate's ``SCE`` from the gate's tie-low net to a tie-high net in the
metal layers. That needs no new clock wiring and no rebalancing, since the branch was built and
balanced with the tree. The other flip-flops behind the same gate are then clocked too and capture the zero of
their tied ``D``. An opened gate costs its branch, which was not priced, and the clock pins of up to eight
flip-flops, about 0.05 mW at the peak load by the figures of Table 36.

The assignment step of ``eco/`` opens the gate of every flip-flop that a patch takes by moving the enable to the
nearest tie-high net with room for one more load, and its report names each opened gate with the flip-flops behind
it. Every flip-flop that a newly opened gate clocks counts as 200 um of wire in its search, so that new registers
gather behind few gates, and a layout in which a free spare flip-flop cannot be traced through the clock tree to a
spare gate with a tied test enable is refused.

Table 36 gives the power of the peak-load window by the sign-off command's power check on three layouts of the same
netlist. The first is the build of commit ``d0024d2``, with the flip-flops of release 1.2 on the free-running tree.
The second has the gates beside their flip-flops (build of commit ``7e21f74``), and the third is this build.

.. table:: Table 36. Peak-load power of the spares

   ====================================  =================  =================  =================
   Figure                                Ungated            Gates beside       Gates at the
                                         (``d0024d2``)      the flip-flops     core centre
   ====================================  =================  =================  =================
   Clock power, sign-off figure          3.814 mW           3.931 mW           3.475 mW
   Clock-tree cells                      3.563 mW           3.679 mW           3.229 mW
   Spare flip-flops                      0.301 mW           0.002 mW           0.003 mW
   Spare clock gates                     none               0.026 mW           0.026 mW
   Total                                 25.899 mW          25.750 mW          25.313 mW
   ====================================  =================  =================  =================

In release 2.0 the spare flip-flops draw 0.001 mW and their gates 0.026 mW of the peak load (Serow-RUE runs, record
15), and the tree's own root buffers are smaller (section 8.1).

The gates save 0.59 mW of the peak load against the ungated flip-flops, about 60% of the 0.98 mW that the spares of
release 1.2 cost (Serow-RUE runs, record 10). A layout of this netlist without spares was not built, so what the
spares still cost is not measured. A gate's clock pin draws about 2 uW, against about 6 uW for the clock pin of an
ungated spare flip-flop, so even the gates of one or two flip-flops cost less than the flip-flops did.

Each flip-flop enters a scan chain between two registers of the core clock tree, which keeps the chains within one
register of each other (eight chains of 909). The chain of each flip-flop is chosen so that the longest scan wire
into or out of a spare is as short as the quotas allow, and the flip-flop then enters that chain at its nearest
free place. The longest such wire is 440.7 um in release 2.0 (167.6 um on the build of commit ``01b6e52``, whose
netlist lacks the bank gates), against 957.0 um on the build of commit ``d0024d2`` and 807.7 um in release 1.2. Each flip-flop takes its scan enable from its successor. ``make check-scan`` shifts every bit of every
chain through the gates, which pass the clock while ``scan_en`` is high.

In capture, with ``scan_en`` low and the test enables tied low, the gates hold the spare flip-flops unclocked, so
they keep the bit that was shifted in. Their shift path, from ``SCD`` to ``Q``, and the gates' ``GATE`` path are
tested by every shift. Their ``D`` inputs, the gates' ``SCE`` inputs and the enable ties are no longer tested in
capture, as the tied ``D`` was in release 1.2. Spare gates, whose inputs are tied, are not testable until an ECO connects
them. A flip-flop that an ECO takes keeps its chain position, and its new function is tested by the same patterns
once its gate is open. ``make fault-coverage`` with a 10-minute solver limit gives 82.70% stuck-at coverage in
capture, 87.51% with the chain test and a test coverage of 94.77%. Without the 4,276 faults of the 1,176 spare and
tie cells it gives 83.66% and 88.49%. Release 1.2 gave 82.73% and 87.55%, and 83.55% and 88.39% without its spares,
with a 30-minute limit (Serow-RUE runs, record 10).

17.4 Use in release 1.3
-----------------------

The saturated bit of section 5.1 was placed on the spares of release 1.2 by the ECO stage of ``eco/``. The patched
RTL is synthesized, the registers and outputs whose function changed are found by comparing it with the frozen
netlist, and their cones are mapped again onto the spare gate types alone. The patch takes 123 spares in 43 groups:
48 NAND2, 41 NOR2, 9 OR2, 5 inverters, 5 MUX2, 4 XOR2, 3 AND2, 3 buffers and 5 flip-flops. No type ran short, and
no delay cell was needed.

Distance limited the patch, not the mix. Each lane's 16-input AND needs 15 two-input gates near its 16 registers,
which lie within about 200 by 250 um, where two to four groups stand. The trees spread over about 500 um, and the
longest patch net runs about 880 um (Serow-RUE runs, record 11). Timing still met, with the patch's own path the
worst of the block at sign-off. A patch several times larger in one unit would run short of gates near it, which
led to the denser cover of the spine in section 17.2.

``make spare-trial`` repeats the patch on a layout's spares. It takes the RTL of release 1.2 as the RTL with the
``eco/rtl.patch`` of commit ``b46e6c3`` taken back, extracts the changed cones against the layout's netlist, maps
them onto the spare types and places them with ``eco/assign.py``. Nothing is applied to the layout. For each lane it measures the cells
that depend on the head tap alone (13 mapped cells). The spread is the largest distance between two of them along
the axes, and the reach is the estimated route from a cell to the farthest pin of its nets. Table 37 gives the
trial on the cover of release 1.2 (build of commit ``d0024d2``) and on the build of commit ``01b6e52``, whose cover
is that of release 2.0.

.. table:: Table 37. Head-tap compare of each lane on the spares

   ==========================================  ====================  ====================
   Figure                                      Release 1.2 rule      ``01b6e52``
                                               lane 0 / lane 1       lane 0 / lane 1
   ==========================================  ====================  ====================
   Two-input spares within 100 um              5 / 3                 5 / 8
   Two-input spares within 200 um              16 / 12               24 / 24
   Radius that holds 13 two-input spares       167 / 209 um          166 / 109 um
   Spread of the compare                       748 / 482 um          492 / 678 um
   Longest reach in the compare                534 / 612 um          375 / 450 um
   Longest reach of the whole patch            942 um                1,056 um
   ==========================================  ====================  ====================

The denser cover puts 24 two-input spares within 200 um of each lane's registers, against 16 and 12, and lane 1
finds 13 of them within 109 um instead of 209 um. The compares did not follow. Lane 0 spreads over 492 um and lane 1
over 678 um, against about 500 um in release 1.3, and on the build of commit ``7e21f74``, with the same cover, the
same trial gave 934 and 453 um. The assignment step weighs the estimated slack far above wire length. Its latest
path runs from a lane's head tap through the compare to a new flag register about 1.3 mm away along the axes, and
the annealing strings the compare's cells along that path instead of packing them near the tap registers. The
spread therefore changes by hundreds of microns between layouts of one cover. The longest reach of the whole
patch, 1,056 um against 942 um on the cover of release 1.2 and 879 um in release 1.3, lies on the egress side of
the patch (the register ``out_saturated`` and its multiplexer) and not in a compare.

The cover therefore supplies the gates that a compact compare needs, and the assignment step does not yet use
them. A weight on wire length that grows while slack is ample, or a first pass that places each cone near its
inputs, is the next change to make to ``eco/assign.py``. On the build of commit ``41df32d``, with the cost of an
opened gate in the search (section 17.3), the trial opened two gates that clock seven flip-flops, five of them taken,
and spread the compares over 1,007 and 523 um.

On the layout of release 2.0 every net of ``u_scan_seq.state[1]``, an input of the patch, already drives the eight
loads of the Liberty fanout limit. The assignment step then splits one of those nets through a free spare buffer
among the six nearest to the new loads. The buffer's input joins the net, and the loads nearest to the new loads
move to its output until the net and the buffer each hold eight loads or fewer. No cell is added, moved or resized.
A load may move only if it keeps 0.3 ns of setup slack after the delay that it gains, and the loads left on the net
must keep 0.3 ns of setup slack and 0.05 ns of hold slack. The slack before the split is the timer's on the sign-off
command's parasitics of the layout, worst over both modes and corners (``eco/slack.tcl``). The added delay is
bounded by the trial's wire model, with every wire at 1.6 times its half perimeter under the late derate of 1.05,
which is an estimate with a margin. The split is chosen again once the annealing has placed the new loads. Table 38
gives the split on the layout of release 2.0 (build of commit ``16953de``, Serow-RUE runs, record 17). The routed
figures come from a dry run of the layout step, timed with the flow's extraction at the slow corner. The port
connection of bit 41 was left out of that run, because release 2.0 drives ``res_data[41]`` from its own register.

.. table:: Table 38. Split of the net of u_scan_seq.state[1]

   =======================================  ==============================
   Figure                                   Release 2.0 layout
   =======================================  ==============================
   Net and loads before                     ``_02234_``, 8
   Spare buffer, distance to the new load   ``spare_041_buf_2_0``, 183 um
   Loads moved                              1 (``u_scan_seq._567_/B1``)
   Setup slack of the moved load            5.672 ns
   Added delay, bound and dry run           0.527 and 0.370 ns
   Delay of the loads left, bound and run   0.090 and 0.063 to 0.072 ns
   Input wire, estimate and routed          102 and 118 um
   Output wire, estimate and routed         245 and 257 um
   =======================================  ==============================

On this layout the compares spread over 532 and 825 um, with a longest reach of 513 and 834 um in the compares and
1,439 um for the whole patch (1,511 um as routed, from a spare buffer on the egress side). The mapping of this
netlist gives 11 and 14 head-tap cells instead of 13, and 8 and 8 two-input spares lie within 100 um of the lanes'
registers, 24 and 19 within 200 um. The split adds neither the longest net nor a cell to a compare. The trial opens
four spare clock gates, each by moving its test enable to ``spare_044_high_2``, which then drives five loads, and
they clock 16 spare flip-flops, five of them taken by the patch. The dry run ended with no routing or antenna
violation, with setup slack +0.794 ns and hold slack +0.139 ns at the flow's extraction. It got no sign-off,
equivalence, DRC or LVS run, and its layout is not kept.

18. Tie cells
=============

Every constant input of the layout is driven by a tie cell near it, and no buffer or inverter stands on a constant
net. Synthesis leaves one tie-high cell and one tie-low cell. The tie-high net holds the RESET_B pins of the 6,278
registers without a reset, since every flip-flop of the kit has one, the D pins of two registers, and the 768
``A_BIST_BM`` and 12 ``A_DLY`` pins of the SRAMs. Once the scan chains are stitched, the tie-low net holds the port
buffers of the two constant result bits, ``res_data[39]`` and ``res_data[40]``.

18.1 Placement
--------------

The placement stage (``flow/ties.tcl``) ties the constant pins again after the global placement with the scan chains
in and before any repair, so that repair never sees a constant net of high fanout. The pins behind each tie cell
are collected through the buffers and inverters that synthesis and the timing-driven placement put on its net, and
those cells and the old tie cell are removed. The pins of each value are then grouped from the west. A group takes
the nearest free pins while each stays within 30 um of the group's tie and the group holds at most eight, the
Liberty fanout limit, and each group gets a tie cell of its own at its centre. The rest of the 50 um bound is left
for legalization. A cell that global placement left inside a channel mouth is first moved out by the end nearer its
pin, so that legalization does not take it out by the far end, away from its tie. ``serow_rue_lr`` moves 326 cells
so, and legalization spreads the crowded ends of its mouths farther, so its groups stay within 20 um of their tie
(``flow/levels/serow_rue_lr.tcl``).

A tie whose centre falls in a macro halo moves to the nearest edge of the halo, into the channel under the SRAM
pins. A channel mouth holds no cells (section 13.2), so the tie of SRAM pins under a mouth stands at the end of the
mouth, and such a pin may lie farther from its tie by its way out of the mouth along the macro. A tie cell whose net
already meets the rule keeps it. That is the case for the tie of each scan lockup latch and for the tie-low cell,
whose port buffers stay as the drivers of their ports, because the metal-only ECO (``eco/eco.tcl``) connects a tied
output by moving its buffer's input onto a net of the patch. The spare stage ties the spares' inputs within each
group (section 17.1).

The tie nets are marked dont-touch, so no later repair buffers them, and the tie cells are fixed once legalized, so
no later legalization moves one away from its pins. Without the fixing, legalization around the clock tree left an
SRAM pin 51.2 um from its tie in the final layout (build of commit ``ca0c569``).

18.2 Check
----------

``make check-floorplan`` holds the placed layout with spares to three rules. A tie net may drive no buffer or
inverter, except a spare that drives nothing and a buffer that drives one output port alone. It may hold at most
eight pins. No pin may lie farther than 50 um from its tie cell, pin to pin along the axes, except an SRAM pin under
a channel mouth, which is allowed in addition its distance to the nearer end of the mouth and the 12 um halo. The
bad cases ``floorplan_tie_buffered``, ``floorplan_tie_overloaded`` and ``floorplan_tie_far`` each break one rule and
are rejected for it. On the layout of commit ``ec80130`` the check finds the first repair buffer of the tie-high
net.

18.3 Results
------------

Table 39 compares the layouts of the 150 MHz core clock before and after the change. Both were built by ``make
layout`` from commits ``ec80130`` and ``1427f98`` (Serow-RUE runs, record 19). The slacks are the flow's own, from
the stage lines. Sign-off (``signoff run --only slack,electrical``) on the layout of ``1427f98`` passes with a setup
slack of +0.305 ns (func, slow corner, ``g_bank[6].u_hist_bank.write_bin[0]`` to the SRAM's ``A_DIN[61]``) and a
hold slack of +0.120 ns (fast corner) and every electrical item. It was not run on the layout of ``ec80130``. On
the final netlist of ``1427f98`` the scan shift passes through all eight chains (``make check-scan``), and ``make
fault-coverage`` gives 82.81% of the faults in capture, 88.30% with the chain test and a test coverage of 94.93%,
with 5,737 patterns.

.. table:: Table 39. Constant nets before and after local tie cells

   ===============================================  ==============================  ==============================
   Figure                                           Commit ec80130                  Commit 1427f98
   ===============================================  ==============================  ==============================
   Tie cells after placement                        785                             1,042
   Tie cells in the final layout, spares' included  1,086                           1,343
   Buffers and inverters driving constant nets      1,472 (964 and 508), up to      none
                                                    38 deep
   Farthest pin from its tie cell, final            SRAM pins 36.1 um, under a      40.3 um, SRAM pins under a
                                                    mouth 115.8 um, registers       mouth 121.9 um
                                                    behind the tree
   Standard cells, final, without fillers           50,701                          49,017
   Design area after placement                      1,907,312 um2, 55%              1,899,433 um2, 55%
   Design area, final                               1,985,825 um2, 57%              1,970,056 um2, 57%
   Utilization with spares (check-floorplan)        55.6%                           55.4%
   Global-route overflow, reduced capacity          14 tracks                       4 tracks
   Setup slack after placement, slow                +0.199 ns                       +0.532 ns
   Setup slack, final, func slow and fast           +0.386 and +2.090 ns            +0.342 and +2.117 ns
   Hold slack, final, func slow and fast            +0.405 and +0.136 ns            +0.409 and +0.140 ns
   Setup slack, final, shift slow and fast          +22.244 and +24.350 ns          +23.410 and +24.236 ns
   ===============================================  ==============================  ==============================

Before the change, repair placed 780 tie cells of one pin each at the SRAM pins, and the rest of the tie-high net
reached its registers through the tree. After it, 1,038 tie-high cells replace the synthesized one and that tree,
and the final layout holds 1,684 fewer standard cells without fillers (754 fewer with them). The ties of the spare
groups reach 49.2 um in both layouts. The change moves every cell, so the slacks compare two placements. With the
tie cells left free after legalization the same flow gave +0.462 ns of final setup slack (build of commit
``ca0c569``).

19. Long-range level
====================

The level ``serow_rue_lr`` is the slice with histograms of up to 2,048 bins a period, for receivers of longer range.
It is built from the RTL of ``serow_rue`` by the parameter ``BINS`` (2,048 in place of 1,024), on twelve
RM_IHPSG13_1P_512x64_c2_bm_bist macros (784.48 x 191.34 um) and an outline of its own, with the core clock at
133.3 MHz (7.5 ns). Its ports are those of ``serow_rue``, and the Serow-RUE interface, section 11, gives every
difference that the ports show. This section gives the differences inside the block. Where it is silent, the
sections above hold for both levels.

19.1 RTL
--------

Every width that the bin count reaches is derived from ``BINS`` in the module that uses it: the bank address (9
bits), the photon bin field, the result range (14 bits), the bin-count registers of the ring and of the copies (12
bits), the scan position and word count, the bin counters of the lanes and peak pickers, the residues of the pairing
unit (11 bits) and the address of the clear and the March test. The configuration type is declared in the top from
``BINS`` and passed to the ring node and the crossing as a type parameter. A slot lasts ``BINS`` cycles, so the last
read of a macropixel, the filter and the pairing keep the cycle budget of section 7, and the latency stays 19
cycles.

The top module ``serow_rue_lr`` holds ``serow_rue`` with ``BINS = 2048`` as ``u_core``, so every instance of the
level is named as in ``serow_rue`` behind that prefix. The SRAM wrapper ``sram_bank`` takes its macro from the
define ``SEROW_SRAM_512X64``, which the level's design file and build give, because a generate block would add a
level to the path of every macro. Elaboration stops when the words of a bank differ from those of the macro, and
when ``BINS`` is neither 1,024 nor 2,048 (section 6.1).

Two clock gates exist only at 2,048 bins. ``g_forward_gate.u_forward_gate`` loads the bank's kept count
(``forward_count``, 16 flip-flops) only in a same-word cycle, and it is read only in the cycle after one.
``g_state_gate.u_state_gate`` holds the 32 sequencer and check registers of the BIST controller while it is idle
without a start, and opens in reset, since a reset held low from power-up has no clock edge of its own. Both were
proved for release 2.0 and left out of ``serow_rue``, whose placement draws overflowed global routing with them
(section 13.5). At 1,024 bins the registers keep their clocks, and the netlist of ``serow_rue`` is byte for byte that
of release 3.0, which ``make equivalence-release`` proves equal to the RTL of release 3.0. ``make prove-bank-gating``
and ``make prove-mbist-gating`` prove both gates at 2,048 bins.

19.2 Size
---------

Table 40 gives the cells of the first synthesis at 7.5 ns by unit against those of ``serow_rue``. The pairing unit
grew by the reduction of the start residue and the step against N, 2N and 3N. The total is 1.6% over the planned
40,000 and half the limit of 80,000. With the two gates the netlist has 40,638 cells, of them 7,499 registers.

.. table:: Table 40. Cells by unit after synthesis

   ===============================  ===========  ===============  ======
   Unit                             serow_rue    serow_rue_lr     Change
   ===============================  ===========  ===============  ======
   Histogram banks (12)             6,825        7,090            +265
   Filter lanes (2)                 12,155       11,773           -382
   Peak pickers (2)                 3,852        3,939            +87
   Pairing unit                     5,454        7,427            +1,973
   Read path, scan, ingress,        3,997        4,046            +49
   egress
   Ring, configuration, BIST        2,163        2,185            +22
   Top level and wrappers           3,875        4,181            +306
   Total                            38,321       40,641           +2,320
   ===============================  ===========  ===============  ======

19.3 Outline and channels
-------------------------

The floorplan keeps the rules of section 13: two columns of six macros whose pin edges face their channels, the
spine between them, pins on the same edges, five taps a rail on TopMetal2 (three north, two south), signal routing on
Metal1 to Metal5. The height is the column stack rather than a ratio: six macros of 191.34 um, two back-to-back gaps
and two edge gaps of 24 um, and channels A, B and C of 142, 208 and 142 um, 1,736.04 um in all, which 460 rows hold
(1,738.80 um). The channel heights come from the nets that crossed each channel at the TopMetal1 strap columns in the
first global route of release 3.0 (channel B of the west column 470, A and C 311 and 322), 2% more for the wider
fields, and 15% more tracks than nets at the 2.66 tracks an um that the strap columns leave.

At 54% of the core the cells after the scan swap (787,996 um2) and the macros (1,801,229 um2) give a core of 4.795
mm2, 2,757.60 x 1,738.80 um, a ratio of 1.59 with the long axis west to east, and a die of 2,818.08 x 1,799.28 um
(5,070,515 um2). The spine is 1,019.7 um wide between the halos. ``flow/levels/serow_rue_lr.tcl`` fixes the outline
from the first netlist on. ``make DESIGN=serow_rue_lr channel-table`` counts the nets of a global route across each
channel at the strap columns, and on the first layout every channel keeps 40% to 51% more tracks than nets (Serow-RUE
runs, record 20, Table 4).

19.4 Timing
-----------

The 512x64 macro reads in 6.42 to 6.73 ns at the slow corner, 1.27 ns more than the 256x64, with the same setup and
hold on its inputs. The read capture therefore needs the SRAM clock well ahead of the registers. The SRAM branch is
aimed 1.0 ns ahead after the clock buffers are sized for slew, and routing takes about 0.1 ns off, so the macros'
clock leads the registers by 0.88 to 0.97 ns at the slow corner and 0.35 to 0.39 ns at the fast one (layout 4 of
record 20). The same lead at the fast corner covers the hold of A_DIN and A_BM (0.48 ns there) with little repair,
so the worst read-modify-write path carries no hold delay cell, where release 3.0's carried 1.40 ns. The advance,
the input hold and the loop are one budget: on that layout the read capture keeps +0.841 ns, the loop +1.234 ns and
the input hold +0.117 ns at the fast corner, and the worst path of the block is a BIST enable from the spine into the
east column (+0.433 ns), which the advance costs.

19.5 Power and IR drop
----------------------

The peak-load window of ``serow_rue_lr`` is the run ``workload`` at 2,048 bins, with word A at 0x155 and word B at
0x0AA, so that every address bit toggles, and the three bin counts raised to 2,048, 2,047 and 2,046 before the
frame, since word A holds bins 1,364 to 1,367, beyond the bin counts that reset leaves. With the reset counts the
photons of word A were dropped, and the window priced at 18.34 mW against 31.53 mW for ``low_counts`` (``make
check-modes-power`` on the build of ``4a825c8``).

The 512x64 macro's Liberty charges 68.90 pJ a read and 80.02 pJ a write at the typical corner, at most 2.13 pJ a
clock edge with A_MEN low, and 0.226 and 0.103 pJ a transition of a data or a mask pin with A_MEN high. Counted over
the peak-load window at 7.5 ns, with the bin counts at 2,048, the SRAMs draw 23.64 mW, 19.84 mW of it in 9,590
accesses and 3.81 mW at their inputs, where the timer prices them at 7.18 mW. The sign-off configuration therefore
adds (23.64 - 7.18) / 12 = 1.37 mW to each macro, as section 15.2 derives the 1.17 mW of ``serow_rue``. The plan's
estimate of about 31.5 mW counted the access energies alone.

The sign-off command prices the window at 34.29 mW, the SRAMs 23.62 mW of it, and solves the static drop at 3.04 mV
on VDD and 3.32 mV on VSS (0.28%) with the grid and taps of section 19.3, against the limit of 1.6% (19.2 mV) at the
peak load. The figures come from the command's whole run on the development build of ``53bf8d9`` (Serow-RUE runs,
record 23).

19.6 RTL freeze
---------------

The RTL of ``serow_rue_lr`` is frozen at commit ``fb630f4``, with the two clock gates of section 19.1 and 40,638
cells after synthesis. The outline of section 19.3 (core 2,757.60 x
1,738.80 um, die 2,818.08 x 1,799.28 um) is fixed from then on in ``flow/levels/serow_rue_lr.tcl``, and the supply
taps stand where the integration notes, section 12.1, give them. Later RTL changes need a reason from a report, a
review or a failing test.
