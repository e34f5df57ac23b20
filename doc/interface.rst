..
   ===========================================================================
   interface.rst
   Ports, fields, registers and outcomes of both levels
   ===========================================================================

========================
Serow-RUE interface
========================

Serow-RUE (level ``serow_rue``) takes photon events from the TDC arbiter on its west edge, builds one
histogram per macropixel and laser period, and after each frame sends two range results per macropixel to the
point-cloud packer on its east edge. A daisy-chained register ring on the north edge configures it. This
document gives everything that can be seen at the ports and registers, to the level needed to verify the
block. The internal structure is in the Serow-RUE specification. The long-range level ``serow_rue_lr`` has the
same ports and behaviour with histograms of up to 2,048 bins, and section 11 gives each of its differences.

1. Conventions
==============

Edges of ``core_clk`` are numbered. A transfer on a valid/ready port happens at the rising edge at which both
valid and ready are sampled high. "At edge n" always means the rising edge that samples a value. The core domain
holds every register clocked by ``core_clk``, and the ring domain every register clocked by ``ring_clk``. Values
are unsigned unless marked signed. Bits not listed in a field table read as zero and are ignored on input.

2. Ports
========

Table 1 lists the ports. Every data input is captured in a register at the block edge, and every data output is
driven from a register.

.. table:: Table 1. Ports

   ==================  =====  =====  ======  ==========  ==========================================
   Port                Dir    Width  Edge    Clock       Function
   ==================  =====  =====  ======  ==========  ==========================================
   core_clk            in     1      south               Core clock, 150 MHz
   core_rst_n          in     1      south   async       Core reset, active low
   ev_valid            in     1      west    core_clk    Event valid
   ev_data             in     32     west    core_clk    Event (section 3)
   ev_ready            out    1      west    core_clk    Event ready
   res_valid           out    1      east    core_clk    Result valid
   res_data            out    64     east    core_clk    Result (section 5)
   res_ready           in     1      east    core_clk    Result ready
   ring_clk            in     1      north               Ring clock, 25 MHz, asynchronous to core_clk
   ring_rst_n          in     1      north   async       Ring reset, active low
   ring_in_valid       in     1      north   ring_clk    Byte valid from the previous slice
   ring_in_first       in     1      north   ring_clk    First byte of a packet
   ring_in_data        in     8      north   ring_clk    Byte
   ring_out_valid      out    1      north   ring_clk    Byte valid to the next slice
   ring_out_first      out    1      north   ring_clk    First byte of a packet
   ring_out_data       out    8      north   ring_clk    Byte
   test_clk            in     1      north               Scan shift clock, 20 MHz
   test_mode           in     1      north   static      0 in functional mode, 1 in test mode
   scan_en             in     1      north   test_clk    Scan enable, 0 in functional mode
   scan_in             in     8      north   test_clk    Scan chain inputs
   scan_out            out    8      north   test_clk    Scan chain outputs
   ==================  =====  =====  ======  ==========  ==========================================

Both valid/ready ports follow the usual rules. Valid never waits for ready, data is held with valid until the
transfer, and ready may change in any cycle. ``ev_ready`` and ``res_valid`` do not depend combinationally on
any input.

3. Events
=========

3.1 Event word
--------------

Table 2 gives the fields of ``ev_data``.

.. table:: Table 2. Event fields

   =======  ===========  ===============================================================
   Bits     Field        Meaning
   =======  ===========  ===============================================================
   31:30    kind         0 photon, 1 frame start, 2 frame end, 3 reserved
   29:28    macropixel   0 to 3 (photon only)
   27:26    period       0 to 2 (photon only)
   25:16    bin          Bin index, 0 to 1,023 (photon only)
   15:0     frame        Frame number (frame start only)
   =======  ===========  ===============================================================

A field marked for one kind is ignored in the other kinds.

3.2 Frames
----------

The slice is either between frames or in a frame. A frame start taken between frames opens a frame and records
its frame number. Photons taken in a frame are counted into histogram ``(macropixel, period)`` at bin ``bin``.
A frame end taken in a frame closes it. The edge at which the frame end is transferred is called T below.

From edge T + 1, ``ev_ready`` is low until the scan has written its last word and the last of the frame's eight
result words has entered the egress FIFO. The slice is then between frames again. With bin counts below the largest
(1,024) the results can be complete before the scan has cleared the last words of a bank, so both conditions count.
Events that the arbiter offers meanwhile wait at the port. When no load or BIST is due, ``ev_ready`` is sampled
high again from edge A(3) + 26 (section 4.3), with or without result back-pressure. A load due at the frame end
moves this to A(3) + 28 (section 6.3).

3.3 Malformed events
--------------------

Every event is transferred normally. A malformed event is then dropped with no other effect than one count in
its counter (section 7, registers DROPS_A and DROPS_B). The counters saturate at 255. Table 3 lists the cases,
tested in the order given.

.. table:: Table 3. Dropped events

   ====================================================  ==================  ====================
   Case                                                  Counter             Register bits
   ====================================================  ==================  ====================
   kind 3                                                drop_kind           DROPS_A[31:24]
   photon between frames                                 drop_outside        DROPS_A[7:0]
   photon with period 3                                  drop_period         DROPS_A[15:8]
   photon with bin at or beyond the period's bin count   drop_bin            DROPS_A[23:16]
   frame start in a frame                                drop_start          DROPS_B[7:0]
   frame end between frames                              drop_end            DROPS_B[15:8]
   ====================================================  ==================  ====================

A repeated frame start leaves the open frame and its number unchanged. A second frame end cannot meet an open
frame, since the first one closes it, so it is counted as a frame end between frames.

3.4 Throughput
--------------

Each histogram bank takes one event every two cycles. Each bank has a queue of at least four events, and
``ev_ready`` falls only while the event at the head of the input buffer is for a bank whose queue is full.
Photons spread over the twelve banks are therefore taken at one per cycle, and photons into one bank at no
less than one per two cycles. The figure ``events_per_kcycle`` counts the photons transferred per 1,000 cycles
from the first to the last photon transfer of a frame.

4. Histograms and the frame scan
================================

4.1 Histogram contents
----------------------

Histogram ``h = 3 x macropixel + period`` holds 1,024 counts of 16 bits. At the start of every frame all counts
are zero. Each photon taken in the frame adds one to its bin, and a count stays at 65,535 once it gets there.
Events that meet on one bin or on one word of a bank are all counted, in any order. Bins at or beyond the
period's bin count stay zero.

4.2 Scan timing
---------------

The scan starts at edge S = T + K with K = 32 when the egress FIFO is empty by then. Under result back-pressure
the FIFO can still hold words of the previous frame at that time, and the scan then starts within two edges after
the FIFO has emptied. Latency is specified only without back-pressure. With ``LANES`` filter
lanes, histogram h is scanned in slot ``s = floor(h / LANES)``. The read of word w (bins 4w to 4w + 3) of
histogram h is issued at edge

    R(h, w) = S + 1024 s + 4 w,        w = 0 to 255.

The macro samples the address at that edge. Each word is written to zero in the same four cycles, so every
histogram is empty when the scan ends. The scan of one frame takes 12,288 / LANES cycles.

4.3 Latency
-----------

A macropixel's last histogram is the one of period 2, ``h = 3 m + 2``, and its last read is
``A(m) = R(3 m + 2, 255)``. Its result words reach the east edge at the first edge at which ``res_valid`` is
sampled high with them. Without back-pressure (``res_ready`` high), the later of its two words reaches the east
edge no more than 21 edges after A(m). The figure ``latency_cycles`` is the largest such difference in a run.

The pipeline behind this bound has a fixed length. Without back-pressure the two words reach the east edge at
exactly A(m) + 18 and A(m) + 19. The output register takes them one edge earlier, at cycles 17 and 18 of the latency
budget in the Serow-RUE specification, section 7.

5. Results
==========

5.1 Result word
---------------

Every frame gives exactly eight result words, in the order macropixel 0 return 0, macropixel 0 return 1,
macropixel 1 return 0, and so on. Table 4 gives the fields of ``res_data``.

.. table:: Table 4. Result fields

   =======  ============  ================================================================
   Bits     Field         Meaning
   =======  ============  ================================================================
   63:48    frame         Frame number of the frame start that opened the frame
   47:46    macropixel    0 to 3
   45       index         Return index, 0 or 1
   44       empty         1 when there is no return; bits 43:0 are then zero
   43:42    confidence    Score of the return, 0 to 2
   41       saturated     1 when a count of any of the macropixel's three histograms
                          reached 65,535 in the frame (section 5.2); zero in an empty word
   40:39    (reserved)    Zero
   38:26    range         Range in bins of period 0, 0 to 8,191
   25:0     amplitude     Filter output at the period-0 peak
   =======  ============  ================================================================

The ``saturated`` bit was added in release 1.3. Releases 1.2 and earlier give zero in bit 41.

5.2 Saturation
--------------

A count that reaches 65,535 has lost photons, so a return built on it is less certain. The ``saturated`` bit of
macropixel m is 1 in both result words of m when, at the frame scan, at least one count of histogram 3 m, 3 m + 1
or 3 m + 2 reads 65,535, and 0 otherwise. Only bins 0 to N - 1 of the period's bin count N can hold such a count.
The bit refers to the frame of the word's ``frame`` field, and a saturated count in one macropixel never sets the
bit of another. An empty word (bit 44 set) has bit 41 at zero, like the rest of bits 43:0.

5.3 Filter
----------

Let x[n] be the counts of a histogram of period p with bin count N = NBINS(p), n = 0 to N - 1. The filter is
circular over the N bins, with the signed coefficients c0 to c7:

    y[n] = sum over k = 0 to 7 of c_k x[(n - k) mod N]

y is a 27-bit signed value. It cannot overflow.

5.4 Peaks
---------

Bin n is a peak when all of these hold:

- y[n] > THRESH(p), the comparison being signed with THRESH taken as positive,
- y[n] > y[(n - 1) mod N],
- y[n] >= y[(n + 1) mod N].

Each histogram keeps its four peaks with the largest y. Between equal y, the lower bin n ranks first. The kept
peaks are ordered by that rank. A histogram can keep fewer than four peaks. Each kept peak has a position

    b = (n - DELAY) mod N

which removes the filter's delay. Two peaks are never in adjacent bins.

5.5 Pairing
-----------

For macropixel m, let the period-0 peaks be i = 0 to 3 in rank order, with position a_i and value y_i, and let
H = HYP + 1. Each hypothesis j = 0 to H - 1 gives a candidate range ``r = a_i + j x NBINS(0)``. For p = 1 and 2,
the candidate matches period p when some kept peak of period p, at position b, has::

    min(d, NBINS(p) - d) <= TOL,    with d = |(r mod NBINS(p)) - b|

The score of (i, j) is the number of periods, 0 to 2, that it matches. Each period-0 peak takes its best
hypothesis j*, the lowest j among those with the highest score. Its range is ``a_i + j* x NBINS(0)``, its
confidence that score, and its amplitude y_i.

The returns of the macropixel are the period-0 peaks whose confidence is at least MINSCORE, ordered by higher
confidence first, then higher amplitude, then rank. Return 0 is the first and return 1 the second. A missing
return gives an empty word.

6. Configuration ring
=====================

6.1 Packets
-----------

The ring carries packets of six bytes. ``ring_in_first`` marks byte 0, and ``ring_in_valid`` marks every byte.
Bytes of a packet may have gaps between them. ``ring_in_first`` and ``ring_in_data`` are ignored while
``ring_in_valid`` is low. Table 5 gives the bytes.

.. table:: Table 5. Packet bytes

   ======  ==============================================================
   Byte    Content
   ======  ==============================================================
   0       [7:4] hop count, [3:0] command
   1       Register address
   2 to 5  Data bits 31:24, 23:16, 15:8 and 7:0
   ======  ==============================================================

Table 6 lists the commands.

.. table:: Table 6. Commands

   =====  ============  =============================================================
   Code   Command       Action of the node that takes it
   =====  ============  =============================================================
   1      write         Writes the data to the register
   2      read          Replaces bytes 2 to 5 with the register's value
   9      write done    None (a write that a node took)
   10     read done     None (a read that a node took)
   =====  ============  =============================================================

6.2 Node
--------

Every byte leaves on ``ring_out_*`` exactly one ``ring_clk`` cycle after it arrives, with its valid and first
flags. A node changes bytes only as follows. Byte 0 with a non-zero hop count leaves with the count reduced by
one. Byte 0 with hop count zero and command 1 or 2 is taken by this node and leaves with the command 9 or 10,
hop count still zero. A read replaces bytes 2 to 5 with the value of the register at the address in byte 1, as
it stands when byte 2 passes. A write takes effect when byte 5 passes. A write to an address that is not
writable has no effect, and a read of an address not in Table 7 returns zero. A packet cut short by a new first
byte has no effect.

6.3 Copies and apply
--------------------

The writable registers form the master copy, in the ring domain. Writing 1 to CONTROL bit 0 (apply) copies the
master copy into the applied copy and starts its transfer to the core, where it replaces the working copy that the
slice runs on. The core loads the whole copy at once, and only between frames and outside a memory BIST. Between
frames it loads the copy within two ring cycles after byte 5 of the apply, and ``ev_ready`` is low for two cycles
around the load. A load that waits for a frame, a BIST or the clear after a core reset takes place as soon as it
ends. Outside a core reset (Table 8), an apply written while a transfer is pending is dropped and counted in
DROPS_B[23:16], which saturates at 255. STATE bit 0 reads 1 while a transfer is pending. It reads 0 again no later
than six ring cycles after byte 5, or four ring cycles after the load if that is later. The reload after a core
reset is a transfer as well (Table 8). The core uses the configuration loaded when a frame's scan starts for that
frame. When a transfer becomes due in the same cycles as a frame start is offered, the frame runs either on the
old or on the new configuration, never on a mix, and which one is free.

6.4 Memory BIST
---------------

Writing 1 to CONTROL bit 1 requests a memory BIST, which crosses to the core on its own request and acknowledge. A
request written while one is pending is dropped and counted in DROPS_B[31:24], which also saturates at 255. The
core starts the BIST only between frames, after a pending load and after the clear that follows a core reset.
Between frames it starts the BIST within two ring cycles after byte 5 of the request, and STATE[1] reads 0 again no
later than four ring cycles after the start. While the BIST runs, ``ev_ready`` is low. It tests all twelve macros,
two at a time, ends within 20,000 cycles, leaves every histogram empty, and sets BIST bits 11:0 for the banks that
failed and bit 16. A BIST start and a core reset clear bits 11:0 and 16. Bit 17 is 1 only while a BIST runs, and
stays 0 during the clear after a core reset. Its March test alone takes 15,360 cycles (Serow-RUE specification,
section 11), so ``ev_ready`` is low for at least that long. Both applies and BIST requests are held during a BIST,
and BIST requests are not repeated by a reset.

7. Registers
============

Table 7 lists the registers. The master and working copies have the same reset values.

.. table:: Table 7. Registers

   =====  ==========  ======  ==========  ========================================================
   Addr   Name        Access  Reset       Fields
   =====  ==========  ======  ==========  ========================================================
   0x00   COEF_LO     RW      0x08060301  c0 [7:0], c1 [15:8], c2 [23:16], c3 [31:24], signed
   0x01   COEF_HI     RW      0x01030608  c4 [7:0], c5 [15:8], c6 [23:16], c7 [31:24], signed
   0x02   DELAY       RW      4           [3:0] filter delay in bins
   0x04   NBINS0      RW      1024        [10:0] bin count of period 0
   0x05   NBINS1      RW      1000        [10:0] bin count of period 1
   0x06   NBINS2      RW      900         [10:0] bin count of period 2
   0x08   THRESH0     RW      512         [25:0] noise threshold of period 0
   0x09   THRESH1     RW      512         [25:0] noise threshold of period 1
   0x0A   THRESH2     RW      512         [25:0] noise threshold of period 2
   0x0C   TOL         RW      2           [7:0] tolerance window in bins
   0x0D   HYP         RW      7           [2:0] number of wrap hypotheses minus one
   0x0E   MINSCORE    RW      1           [1:0] least confidence of a return
   0x10   CONTROL     W       0           bit 0 apply, bit 1 BIST request; reads zero
   0x11   FRAMES      R       0           [15:0] frames completed, modulo 65,536
   0x12   DROPS_A     R       0           drop_outside [7:0], drop_period [15:8], drop_bin [23:16],
                                          drop_kind [31:24]
   0x13   DROPS_B     R       0           drop_start [7:0], drop_end [15:8], applies dropped [23:16],
                                          BIST requests dropped [31:24]
   0x14   BIST        R       0           [11:0] bank failed, [16] done, [17] running
   0x15   STATE       R       0           [0] apply pending, [1] BIST request pending,
                                          [2] applied copy valid, [3] core ready
   =====  ==========  ======  ==========  ========================================================

Bin counts are supported from 512 to 1,024, the three different. Other values are stored as written, and the
results of a frame scanned with them are not specified. A frame is counted in FRAMES when its eighth
result word enters the egress FIFO. FRAMES, DROPS_A, DROPS_B[15:0], BIST and STATE[3] are counted in the core
and read through a status mirror in the ring domain, which follows the core within 40 ``ring_clk`` cycles.
STATE[3] is 1 when the core has finished its clear after reset and ``ev_ready`` may rise.
It then stays 1 until the next core reset, during frame scans and BISTs as well. DROPS_B[31:16] and
STATE[2:0] are held in the ring domain.

8. Resets
=========

8.1 Reset of one domain
-----------------------

Each reset input passes a synchronizer in its own domain. Counting the rising edge of the domain's clock that
first samples the new level as the first, the assertion and the release each take effect at the third edge. From
the assertion's third edge on, the domain's outputs ``ev_ready`` and ``res_valid``, or ``ring_out_valid``, are
sampled low by a neighbour that takes the full output budget of the port (2.7, 3.4 and 16 ns, Serow-RUE
integration notes, section 4), and no transfer is taken until the release has taken effect. Transfers taken at the
first two edges are lost with the rest of the domain's state. In test mode both synchronizers pass the reset
inputs straight through.

Table 8 gives the outcome of each reset.

.. table:: Table 8. Resets

   ==============================  ===============================================================
   Reset                           Outcome
   ==============================  ===============================================================
   core_rst_n alone                Events in flight, histograms, results in the FIFO and the
                                   core's counters are lost. After the release, the core clears
                                   all twelve banks (1,536 cycles), reloads the working copy from
                                   the applied copy if STATE[2] is set, or keeps the reset values
                                   if not, and only then raises ev_ready. The reload is a transfer
                                   (section 6.3). STATE[0] can read 1 for up to five ring cycles
                                   after ev_ready rises, and an apply written then is dropped and
                                   counted. The slice is then between frames. A running BIST ends
                                   without result. The ring keeps running with all its registers.
                                   An apply pending at the reset, or written while the core is
                                   held in reset, can end during the reset without a load, so
                                   STATE[0] can read 0 and a further apply is taken. The reload
                                   after the clear loads the applied copy, so the last apply taken
                                   is in use after the reset.
   ring_rst_n alone                The master copy returns to its reset values, the ring-domain
                                   counters and the status mirror to zero. The applied copy and
                                   STATE[2] are kept. The core has seen an apply one ring cycle
                                   after its byte 5, in a frame as well as between frames, so an
                                   apply whose byte 5 passes before the reset's second edge
                                   completes. STATE[0] then stays 1 through the reset until the
                                   copy is loaded, and an apply written meanwhile is dropped and
                                   counted. An apply whose byte 5 passes at the second edge is
                                   cancelled, but the applied copy and STATE[2] take it, and a
                                   later core reset loads it. A pending BIST request that the
                                   core has not yet started is cancelled. The core keeps running
                                   on its working copy until the next apply.
   both (power-up)                 The master and working copies take their reset values and
                                   STATE[2] is cleared, so the core keeps its reset values until
                                   the first apply. The applied copy has no reset.
   ==============================  ===============================================================

A BIST request that is pending when the core reset takes effect, or that is written while the core is held in
reset, is either cancelled or runs once after the clear, and which one is free. It never runs twice, and STATE[1]
and BIST bit 17 show the outcome. A core reset never repeats a BIST, because the BIST request is not part of the
applied copy.

8.2 First access after a reset
------------------------------

The first byte sampled at or after the edge at which the ring reset's release takes effect is taken by the
node. After a core reset, ``ev_ready`` rises at the end of the clear, and the event offered then is taken at the
first edge at which ``ev_ready`` is high. Counted from the edge at which the release takes effect, ``ev_ready`` is
first sampled high 1,541 edges later when the core keeps its reset values, and no more than 1,566 edges later when
it loads the applied copy or a pending apply first. A reload waits while the ring domain is in reset.

9. Test mode
============

With ``test_mode`` high, both clock trees run from ``test_clk``, the reset synchronizers pass their inputs,
and the macros are disabled. With ``scan_en`` high, every register shifts along one of eight scan chains from
``scan_in[i]`` to ``scan_out[i]``. Functional behaviour in test mode is not specified.

10. Meeting requests
====================

Table 9 gives the outcome wherever requests meet on one address or resource.

.. table:: Table 9. Outcomes where requests meet

   ================================================  ================================================
   Case                                              Outcome
   ================================================  ================================================
   Two photons on one bin, back to back              Both counted (count + 2, saturating)
   Two photons on two bins of a word, either order   Both counted, each in its own bin
   Photon into a bin at 65,535                       Count stays 65,535
   Photon for a bank while it is scanned or cleared  Cannot happen: ev_ready is low from T + 1 until
                                                     the frame's results are in the FIFO, and during
                                                     the clear after reset and the BIST
   Frame end behind a saturated bank                 Scan starts at T + 32; every photon taken before
                                                     the frame end is counted
   Frame end behind idle banks                       Scan starts at T + 32
   Malformed event                                   Dropped and counted (Table 3)
   Ring write during a pending apply                 Changes the master copy only; the pending
                                                     transfer carries the copy taken at the apply
   Second apply during a pending apply               Dropped, counted in DROPS_B[23:16], except
                                                     around a core reset (Table 8)
   Ring reset during a pending apply                 Table 8: cancelled or completed, never torn
   Apply and frame start at once                     Frame on old or new configuration, order free
   Status read during a core reset                   Returns the last mirrored values; counters read
                                                     zero once the mirror follows the reset
   BIST request during a frame                       BIST runs after the frame's results are in the
                                                     FIFO; the frame's results are unaffected
   BIST request while one is pending                 Dropped, counted in DROPS_B[31:24]
   BIST request while a BIST runs                    Pending until the BIST ends, then runs
   Frame start as a load or BIST is due              The frame is taken and ev_ready falls inside it
                                                     only behind a full queue; the load or BIST waits
                                                     until the frame's results are in the FIFO
   Reset of one domain                               Table 8
   ================================================  ================================================

11. Long-range level
====================

The level ``serow_rue_lr`` is built from the same RTL with twice the histogram depth. Its ports, protocols,
registers, resets, test mode and the outcomes of sections 3 to 10 are those of ``serow_rue``, except for the
figures of Table 10, which replace the ones given in those sections. Its core clock is 133.3 MHz.

.. table:: Table 10. Differences of serow_rue_lr

   ==========================================  =======================  ==================================
   Item (section)                              serow_rue                serow_rue_lr
   ==========================================  =======================  ==================================
   Photon bin field of ev_data (3.1)           bits 25:16, 0 to 1,023   bits 25:15, 0 to 2,047; bits 14:0
                                                                        of a photon are ignored
   Counts of a histogram (4.1)                 1,024                    2,048
   Read of word w of histogram h (4.2)         S + 1024 s + 4 w,        S + 2048 s + 4 w,
                                               w = 0 to 255             w = 0 to 511
   Last read of macropixel m, A(m) (4.3)       R(3 m + 2, 255)          R(3 m + 2, 511)
   Frame scan (4.2)                            12,288 / LANES cycles    24,576 / LANES cycles
   Range field of res_data (5.1)               bits 38:26, 0 to 8,191   bits 39:26, 0 to 16,383
   Reserved bits of res_data (5.1)             40:39                    40
   NBINS0 to NBINS2 fields (7)                 [10:0], 512 to 1,024     [11:0], 512 to 2,048
   Clear after a core reset (8.1)              1,536 cycles             3,072 cycles
   First ev_ready after a core reset (8.2)     1,541 edges, at most     3,077 edges, at most 3,100
                                               1,566 with a load        with a load
   March test of the memory BIST (6.4)         15,360 cycles            30,720 cycles
   End of the memory BIST (6.4)                within 20,000 cycles     within 40,000 cycles
   ==========================================  =======================  ==================================

The frame number of a frame start stays at bits 15:0, which a frame start alone carries, so the wider bin field
does not overlap it. The latency bound of section 4.3 and the throughput of section 3.4 are unchanged. With three
different bin counts from 512 to 2,048, a candidate range reaches 2,047 + 7 x 2,048 = 16,383 bins, which the
14-bit range field holds.
