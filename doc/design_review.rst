..
   ===========================================================================
   design_review.rst
   Findings of the design reviews and their coverage
   ===========================================================================

========================
Serow-RUE design review
========================

The design of Serow-RUE was reviewed twice before its RTL was written, by working concrete cases through the
specification against the requirements, the sign-off limits and the kit's views. A fault was recorded only where a
case could show it. Table 1 lists each fault with its failing case, its severity, the fix now in the design and the
testbench run or flow run that covers it. Rows R1 to R10 come from the first review and S1 to S5 from the second.
Rows T1 to T3 come from the review of the bank change of release 3.0 (specification, section 12.4), in which one
reviewer worked the cases of section 3 through the changed bank: one event, two events on one word and on two slots
of a word, an event before the frame scan's read and clear, the event clock closing as the write ends, a core reset
during a write and the first access after it, scan shift and capture, the memory BIST after events, and power-up.
Only the timing claim and two statements of the specification failed.
Rows D1 to D5 come from the review of the long-range level ``serow_rue_lr`` (specification, section 19) before its
RTL was written, by one reviewer reading the plan against the requirements, the level's limits and the kit's views
of the 512x64 SRAM. Rows V1 to V5 come from the review of the changes that built it, the bin count parameter, the
long-range top and the reduction of the pairing unit, by another reviewer who had no part in them, working cases at
1,024 and 2,048 bins, at the supported limits of the bin counts, and through resets, the BIST and apply.
Rows C1 to C3 come from the review of the crossings under resets (specification, section 9), which worked resets of
either domain and of both through the status and apply handshakes, edge by edge and in a random run with
synchronizers that resolve either way, at both core periods and ring periods 0.5% off nominal.
Row C4 comes from working the output budgets of the integration notes, section 4, through a reset of either domain,
edge by edge at the slow and fast corners.
Sections named in the table are those of the Serow-RUE specification and the Serow-RUE interface. No requirement
was eased. A row is closed once its run passes; the runs and their figures are in the Serow-RUE verification
report.

.. table:: Table 1. Findings

   ====  ========================================  ========  ====================================  ==============  ======
   Row   Failing case                              Severity  Fix or reason for none                Covered by      Status
   ====  ========================================  ========  ====================================  ==============  ======
   R1    The filter treated a histogram as a       High      Circular filter. The wrap-around      wrap            closed
         line. With N0 = 1,000 and taps 1, 3, 6,             bins are read ahead, bin N-1 is
         8, 8, 6, 3, 1, a 20/40/20 return centred            tested against the stored output of
         at bin 998 or 999 is still rising at bin            bin 0, and a configured delay is
         999, so no period-0 peak is found in any            subtracted from every range
         frame. One centred at bin 0 reads 506               (specification 4.3, 5).
         instead of 636.
   R2    Forwarding handed over the wrong count.   High      The in-flight count replaces its own  same_word       closed
         Word 2 holds 10, 3, 0, 0. Event A on bin            stale slot in the read word, and
         8 reads at 0 and writes at 2, event B on            only then does the event select its
         bin 9 reads at 1 and takes A's count 11,            count (specification 3.2).
         and bin 9 becomes 12 instead of 4.
   R3    Matching 32 residues against four peaks   High      Matching as peaks are found, with a   pairing,        closed
         of two periods in one cycle. Macropixel             32-bit mask kept in each list entry.  synthesis cell
         1 at LANES = 2 ends periods 1 and 2                 Pairing is budgeted at 8,000 cells    count
         together, and 256 window tests at cycle             (specification 6.2, 16).
         12 take 25,000 to 38,000 cells against a
         pairing budget of 4,000. A matcher that
         fits breaks the latency bound.
   R4    The throughput figure could not reach     High      The figure counts from the first to   workload,       closed
         its goals. Its window took in the                   the last photon of a frame at the     saturate
         frame-end drain (the workload reads at              port, for the worst frame of the run
         most 999.75) or the scan (about 394 over            (interface 3.4).
         two frames).
   R5    The start of the latency count was not    High      The scan starts a fixed K cycles      saturate        closed
         visible at the ports. Behind a saturated            after the frame-end transfer, later
         bank the frame end took effect 15 cycles            only while the egress FIFO is not
         after its transfer, behind idle banks 2,            empty (specification 4.1).
         so the measured latency was off by up to
         13 cycles.
   R6    LANES of 3 or 4 misses the latency        Medium    LANES is 1 or 2, with the latency as  workload        closed
         bound. At LANES = 3 the period-0 list is            the written reason (specification     (latency
         final at cycle 11, stepping takes cycles            7).                                   figure),
         12 to 19, and the result words reach the                                                  synthesis cell
         east edge at cycles 25 and 26.                                                            count
   R7    Clear and BIST drew more than the peak    Medium    Clear and BIST work on two macros at  bist, check-    closed
         load. Clearing twelve banks at once                 a time, the clear in 1,536 cycles     modes-power
         writes twelve words a cycle, 101.5 mW in            and the BIST in six passes
         the macros against 15.1 mW in the                   (specification 3.3, 11, 14.4).
         workload, and a parallel March test
         draws about 90 mW. The clock buffers
         beside the macros would pass 1.5%.
   R8    ev_ready rose before the last results of  Medium    ev_ready stays low and apply is held  ring            closed
         the frame. At LANES = 2 the last clear              until the eighth result word is in
         is at S + 6,143 and the last results at             the egress FIFO. The frame number is
         S + 6,158, so a frame start and an apply            latched at the frame-end transfer
         taken at S + 6,145 mix two                          (interface 3.2, 6.3).
         configurations and label macropixel 3
         with the next frame's number.
   R9    The crossing carried a live copy with a   Medium    Apply snapshots the master copy into  ring, resets    closed
         reset. A ring reset 8 ns after apply                an applied copy without reset, never
         clears the master copy while the core               written while a transfer is pending.
         still sees the request, so the core                 A second apply is dropped and
         loads defaults or a torn mix. Ring                  counted. Status is captured into a
         writes during a pending apply give a                holding register when its request
         mixed set, and the status mirror samples            rises (specification 9).
         counters that move every cycle.
   R10   Asynchronous reset assertion broke the    Medium    Both resets assert and release on     resets          closed
         handshakes. ev_ready cleared a few                  their own clock through a
         hundred picoseconds after the input                 synchronizer, which is bypassed in
         register, so the arbiter saw ready at an            test mode (specification 10).
         edge at which the event was lost, and
         res_data cleared while res_valid was
         still high.
   S1    Peaks in the first bins of a slot were    High      Entries that enter a list before the  pairing         closed
         matched against residues not yet stored.            residue store is complete are marked
         LANES = 2, bin counts 1,024, 1,000 and              stale and retested once it is
         900, a target at 5,403 bins with peaks              (specification 6.3).
         at 283, 403 and 3 and hypothesis 5. The
         period-2 peak at bin 3 is tested at
         cycle 15, but hypothesis 5 is stored at
         cycle 17, and its mask is never
         recomputed.
   S2    After power-up without an apply, the      High      A valid flag beside the applied copy  resets          closed
         core reloaded its working copy from the             is set by apply and cleared only
         applied copy, which has no reset. Random            while both resets are active. A core
         bin counts, thresholds and hypothesis               reset reloads only when it is set
         counts replace the reset values, and the            (specification 9, 10).
         slice can drop every photon.
   S3    The power of the IR check had no window.  High      Power is averaged over the sustained  workload,       closed
         Over a whole workload run with its clear            part of the workload after the        sign-off power
         and scan, photons are taken in only                 counts are built up, with edges
         4,096 of 11,776 cycles, macro energy                printed by the run and the event
         falls from 113 to about 85 pJ a cycle,              rate checked over the same window
         and the check passes well below the peak            (specification 15).
         load.
   S4    The first slot's read-ahead of bins N-7   Medium    The read-ahead is issued only after   saturate        closed
         to N-1 could come before the last photon            the drain bound, and K = 32 covers
         writes, since K was sized for the drain             both (specification 4.1).
         alone. With N0 = 1,001, a full queue and
         one more photon for bin 1,000 when the
         frame ends, the delay line gets an old
         count and filter outputs 0 to 6 are
         wrong.
   S5    The BIST start had no crossing of its     Medium    The BIST request has its own request  resets, bist    closed
         own. Carried in the applied copy, it                and acknowledge, is cleared when the
         stays set, and a later core reset alone             core accepts it, and is cancelled by
         reloads it and runs the BIST again,                 a reset before that (specification
         holding ev_ready low for six passes                 9, 10).
         instead of the clear.
   T1    Hold delay stays on the loop. In the      Medium    None in the RTL. The SRAM branch      slack,          closed
         first layout of the change, the SRAM                built 0.9 ns ahead, and built with    path-classes
         clock of bank 9 led forward_count by                buffers in place of delay cells,
         only 0.06 ns at the fast corner (0.925              took the delay off the loop but cost
         against 0.988 ns), so the path from                 more setup than it saved (+0.16 and
         forward_count[13] through the select,               +0.35 ns on the loop against +0.57
         the increment and the data AND reached              ns). The branch stays at 0.7 ns with
         A_DIN with about +0.02 ns of hold, under            delay cells, and Table 15 counts the
         the flow's 0.1 ns margin. Repair put a              delay (specification 12.3, 12.4).
         0.60 ns delay cell after the AND, on the
         loop, and 9 of 12 banks carried 0.13 to
         1.15 ns.
   T2    The new registers were missing from the   Low       Section 8.1 lists write_mask and      prove-bank-     closed
         list of groups on a shared gate: four               write_data_valid on the event clock.  gating
         mask and one enable flip-flop a bank, 60
         in all, on the event clock.
   T3    Table 15 budgeted the loop at 3.65 ns     Low       Table 15 is taken from the routed     path-classes    closed
         against 6.55 ns, without the delay                  path at 6.666 ns (specification
         cells, the fan-out buffers to the four              12.4).
         slots, the data AND or the macro's
         negative setup.
   D1    One subtraction no longer reduces a       High      The start residue and the step are    bin_counts      closed
         residue. With NBINS0 = 2,048, NBINS1 =              reduced against Np, 2 Np and 3 Np
         1,000, NBINS2 = 900 and a target at                 side by side, off the latency path
         6,096 bins (peak 2,000, j = 2), one                 (specification 6.1).
         subtraction gives start residues 1,000
         and 1,100 and steps 1,048 and 1,148,
         which match nothing, so the frame gives
         an empty word.
   D2    A 2:1 outline cannot hold two columns of  High      The height follows from the column    channel table,  closed
         six 512x64 SRAMs with routable channels.            stack, with channels sized from the   grt-seeds
         At 54% the core is about 4.8 mm2, at 2:1            nets that cross them and 15% margin,
         about 1,550 um high, which leaves about             and the width from the core area
         100 um a channel and 270 tracks for the             (specification 19.3).
         470 nets of channel B.
   D3    Clear and BIST lengths were those of 256  Medium    Both lengths and the bounds of the    resets, bist    closed
         words. The clear takes 6 x 512 = 3,072              interface are set from 512 words
         cycles and the March test 30,720, so the            (interface, section 11).
         BIST bound of 20,000 cycles and the
         bist run's window fail.
   D4    The peak-load estimate counted only the   Low       The SRAM figure of the sign-off       power, ir,      closed
         write energy. The 512x64 macro takes                configuration is derived from the     check-modes-
         68.9 pJ a read and 80.0 pJ a write                  512x64 Liberty (specification 19.5).  power, check-
         against 49.6 and 63.4 pJ, 4.8 mW more                                                     window-ir
         at 133.3 MHz, about 31.5 mW in all.
   D5    The 11-bit bin had no place in the event  Low       Photon bin at bits 25:15, range at    bin_counts      closed
         word. Bits 31:26 hold kind, macropixel              bits 39:26 (interface, Table 10).
         and period, so a bin starting at bit 16
         would need bit 26.
   V1    Instance names gained a level. The        Medium    The level's instance prefix reaches   check-modes-    closed
         long-range top holds serow_rue as                   every script from make, and a script  power, path-
         u_core, so scripts that match units or              fails where a unit or macro pattern   classes
         the SRAMs from the start of a name (the             matches nothing.
         power windows, the path classes, the
         congestion report) found nothing, and
         every cell fell under one unit.
   V2    The proofs were elaborated at 1,024 bins  Low       Both miters take the bin count, and   prove-scan-     closed
         alone, so the 15-bit scan position and              make runs each proof at 1,024 and     addr, prove-
         9-bit address of the long-range level               2,048 bins with its bad cases.        bank-gating
         and its 11-bit bin were never proved.
   V3    The fold of the pairing unit keeps the    Low       Elaboration stops at a bin count      elaboration     closed
         sign of a difference only up to three               other than 1,024 or 2,048.            at 4,096
         multiples. At 4,096 bins, with N0 =                                                       rejected
         4,096 and Np = 4,095, it gives 7 for 1.
         Neither level can reach it.
   V4    A bin count outside the supported range   Low       The interface states that such a      interface,      closed
         had no stated outcome. At 2,048 bins the            value is stored as written and the    section 7
         12-bit field takes up to 4,095, and with            frame's results are not specified.
         NBINS0 = 4,000 the filter's last bin
         never comes, so the wrap-around test
         never runs.
   V5    The documents lagged the RTL: one         Low       Specification 1, 6.1, Table 1 and     reading         closed
         subtraction in section 6.1, the old                 section 19; verification report,
         wrapper name and line numbers of the                Table 9.
         surviving mutants.
   C1    A core reset cleared the status request   Medium    The status request has no reset. A    check-          closed
         after the ring had seen it. The holding             ring reset holds the acknowledge      handshakes
         register then loaded at every core edge             low, and the ring loads the mirror
         of the reset, once 24 ps before the                 only from a request raised after its
         mirror sampled it, and up to three                  own reset (section 9).
         requests circulated.
   C2    A core reset cleared the apply            Low       The apply acknowledge has no reset.   check-          closed
         acknowledge while the ring's request was            A load lost to a core reset is made   handshakes,
         still high. The core took the request a             up by the reload after the clear      resets
         second time, and an apply accepted in               (section 9).
         between changed the applied copy while a
         load was pending.
   C3    With the status request unreset, a ring   Low       None in the design. The power-up      reading         closed
         reset of one cycle leaves the status                reset of four ring cycles makes the
         loop unknown in a four-state simulation,            loop known, and section 9 states it.
         though the hardware recovers.
   C4    At a reset, ev_ready, res_valid and       Medium    Each output is its register AND the   check-reset-    closed
         ring_out_valid fell through the                     domain's synchronized reset, a        ports, timing
         asynchronous clear of their registers,              clocked path that sign-off times
         which no output budget times. On                    with the output delays. The bound on
         serow_rue at the slow corner the reset              the reset's path is removed (section
         could reach the res_valid register 0.30             10).
         ns later than in run 25 within the
         constraints' bound, and res_valid then
         fell at 5.742 ns after the second edge,
         past the 5.650 ns that its 3.4 ns budget
         leaves.
   ====  ========================================  ========  ====================================  ==============  ======

The budgets that the reviews recomputed and found to close are derived in the Serow-RUE specification: the SRAM
read capture, the read-modify-write and residue loops and the port budgets (section 12), the outline, channel
heights and pin counts (section 13), the filter width (section 5) and the drop of the supply grid (section 14).
