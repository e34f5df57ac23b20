..
   ===========================================================================
   19_release_3_0.rst
   Release 3.0: the 150 MHz speed grade
   ===========================================================================

=====================================
Run 19: release 3.0, 150 MHz grade
=====================================

The receiver's next TDC runs its reference at 450 MHz, so the core clock of release 3.0 is 150 MHz, the reference
divided by three, with every other target of the specification as before: the outline, pin table, taps, layers and
macros of release 2.1, the same external delays in ns, a latency of at most 21 cycles and the same throughput. Run 19
covers the way there, from the release 2.1 RTL placed at the new clock to the sign-off of commit ``b4fdae1`` from a
fresh clone.

1. Timing at the grade
======================

The RTL of release 2.1, synthesized and placed at 6.667 ns (commit ``ec80130``), closed at once: +0.200 ns after
placement with ideal clocks and +0.231 ns routed, at the sign-off command's slow corner with OCV and uncertainty.
``make path-classes`` gives the worst path of each class (specification, Table 16). The read-modify-write loop was the
worst routed path, from ``write_bin[0]`` to ``A_DIN[63]`` of bank 4:

::

   write_bin[0] clock to output                0.400
   hold14476 (dlygate4sd3_1)                   0.717   hold delay of A_BM on write_bin
   select, increment, saturation               3.576
   data enable AND                             0.206
   hold12044 (dlygate4sd3_1)                   0.601   hold delay of A_DIN
   three repair buffers to the four slots      0.682
   SRAM clock 0.867 ns ahead of the register, A_DIN setup -0.802 ns
   slack                                       +0.231

The loop's logic is what the specification's Table 15 budgeted. The other 2.3 ns of release 2.1's routed path lay in
two delay cells for the macro's input hold, on nets that the loop shares, and in the drive of each count bit onto
four slots. ``write_bin[1:0]`` decoded the byte mask (A_BM), a one-gate path into the macro, and selected the count.
The bank now loads a one-hot mask and a copy of the data enable in the cycle before the write (commit ``f603108``).
On the first layout of each RTL at 6.667 ns the loop went from +0.231 to +0.567 ns. ``make prove-bank-gating`` proves
the changed bank against its ungated copy with the new registers held equal to the write stage, and rejects its two
bad cases.

The change had the plan's review by one reviewer, who worked the cases of the bank through it (design review, rows
T1 to T3). No fault of function was found. The reviewer showed that delay cells still stand on the loop: at the fast
corner the SRAM clock led the bank's write-stage registers by 0.06 to 0.11 ns, so the three-gate path from
``forward_count`` or ``rd_data`` into A_DIN needs hold delay after the data AND. Two other SRAM branches were built on
the same netlist, 0.9 ns ahead, and 0.7 ns ahead trimmed with buffers in place of delay cells:

.. table:: Table 1. SRAM clock branches on the netlist of f603108

   =============================  ===========  ===========  ============  ===========  ===========
   Branch                         Advance at   Advance at   Loop slack    Read         Worst
                                  slow, final  fast, final                capture      setup
   =============================  ===========  ===========  ============  ===========  ===========
   0.7 ns, delay cells            0.51-0.59    0.17-0.24    +0.567        +0.757       +0.471
   0.7 ns, buffers                0.66-0.74    0.23-0.31    +0.349        +0.683       +0.211
   0.9 ns, delay cells            0.82-0.90    0.29-0.37    +0.162        +0.992       +0.162
   =============================  ===========  ===========  ============  ===========  ===========

The first branch was built at 6.667 ns and the others at 6.666 ns. Both others took the delay cells off the worst
loop path but gave less setup slack than they saved, so the branch
stayed as it was. Slack moves by up to 0.3 ns between layouts of one netlist, so no branch was tuned on these figures
alone.

The first release layout failed the clocks check by one pin: a leaf buf_2 reached a spare flip-flop in the strip
between an east macro and the north edge over 151 um of wire across the macro, 155.45 ps at the typical corner in
the shift mode against 150 ps. The clock-tree stage now sizes up every clock buffer whose sinks see more than the
tree's 0.15 ns at the slow corner (commit ``f3d89d0``), 52 buffers in two rounds, and the pin came to 149.88 ps.
The smaller tree arrives 0.43 ns earlier, the SRAM advance shrank to 0.47 to 0.55 ns at slow, and the loop of bank 9
now carries 1.40 ns of delay cells. The release keeps +0.175 ns on that loop (specification, Table 15).

2. The testbench at 6.667 ns
============================

At 6.667 ns the sign-off command's bench check failed one run:

::

   fail run/test=ready_race: bench: CONTROL write taken at cycle 114268, planned for 114269

The simulator keeps time in picoseconds and rounds each half period of the bench's clock up. A two-line run showed a
6.667 ns clock running at 6.668 ns, while the bench plans the core cycle of each ring write with 6.667 ns, so over a
lead of some ring cycles its plan drifts by a picosecond a cycle until a ring edge falls into the wrong core cycle.
At 6.666 ns both are exact, all sixteen runs pass, and the block is constrained and signed off at 6.666 ns, 1 ps
inside the grade (``tb/pending``, ``bench_period``). The release 3.0 RTL passes all sixteen runs at 7.5 ns as well
(commit ``a8f955e``, the command's bench check with design.json at 7.5 ns in a scratch copy).

3. Local tie cells
==================

One tie-high cell held the RESET_B pins of the registers without a reset through 1,472 repair buffers and inverters,
up to 38 deep. ``flow/ties.tcl`` now gives every constant pin a tie cell of its own neighbourhood after global
placement, at most eight pins within 50 um, holds the tie nets from repair and fixes the ties once legalized, and
``make check-floorplan`` rejects a buffered, overloaded or distant tie net (specification, section 18, Table 39).
On the layouts of ``ec80130`` and ``1427f98`` the standard cells fell by 1,684 and global routing went from 14 to 4
tracks over the reduced capacity.

4. Global-route overflow over eight draws
=========================================

``make grt-seeds`` runs the flow's own placement and seeds 2 to 8 through global routing and fails a draw with more
than 3 tracks over the reduced capacity at the first route or at the end of the stage, or any edge beyond the real
tracks. The overflow sat in channel B of both columns near its mouth and beside the inner corners of banks 1, 2 and 4,
where the strap columns leave about 450 tracks to 414 to 470 nets (specification, section 13.5). Table 2 gives the
tries, first route and end of the stage.

.. table:: Table 2. Overflow of eight draws, tracks over the reduced capacity (first / end)

   ============================================  =====  =====  =====  =====  =====  =====  =====  =====
   Netlist and flow                              Own    2      3      4      5      6      7      8
   ============================================  =====  =====  =====  =====  =====  =====  =====  =====
   ec80130, as released                          14/33  2/1    10/30  6/8    31/35  12/15  4/1    3/10
   ec80130, hard blockage before each mouth      4/5    73/80  2/7    7/11   1/1    2/4    3/14   15/26
   ec80130, routability-driven placement         6/4    1/0    22/17  21/14  56/46  19/11  5/2    12/7
   e6afbc9, hold repair left to the routed       8/25   8/11   1/0    3/3    27/42  6/19   8/3    34/64
   layout
   2e9892f, local tie cells                      4/5    3/3    1/0    2/2    14/13  7/2    6/6    16/14
   f3d89d0, release 3.0                          5/8    4/3    2/0    2/5    19/26  2/1    6/4    13/14
   ============================================  =====  =====  =====  =====  =====  =====  =====  =====

No edge ran beyond the real tracks in any draw. The hard blockage and routability-driven placement moved single
draws both ways. Hold repair at global route was not the cause of the rise at the end of the stage, since the draws
rose without it too. The local tie cells narrowed the spread, but two draws of the release netlist stay within 3
tracks, so the target is missed after three tries and stays in ``tb/pending`` (``grt_overflow_draw``). The gates of
``forward_and_bist_gates`` were therefore not put back. Every released layout routed in detail with no violation.

5. SRAM figure of the sign-off configuration
============================================

The kit's Liberty view charges the macro's input pins their own energy at every transition, 0.23 pJ rising and
0.10 pJ falling on A_DIN and A_BM, apart from the clock edge's read and write energy, and with A_MEN low as well
(specification, section 15.2). ``scripts/macro_energy.py`` now counts them. At 6.667 ns the counted SRAM power of the
peak-load window came to 21.27 mW (16.95 mW of accesses, 4.32 mW of inputs) against the timer's 7.22 mW, so the
configuration adds (21.27 - 7.22) / 12 = 1.17 mW a macro, up from 0.80 mW (commit ``c790de5``). On that pricing the
alternative ``k1`` of Table 26 of the specification ranks about 4% above ``workload``, an estimate from the release
2.1 figures, and the locked ``workload`` stays the stimulus that toggles the most bits.

6. Timed simulation
===================

The timed netlist ran one to five cycles behind the RTL because the bench's ``wait_ready`` reads ``ev_ready`` one
nanosecond after an edge. With the routed delays, ``ev_ready`` changes 1.65 to 4.37 ns after the edge, so the bench
sees it one edge later, and every later step follows a cycle behind. Every register and port of the netlist changes
in the same cycle as without delays until the bench drives ``ev_valid`` a cycle late. At 7.5 ns the lost cycle pushed
the first ring write of ``random`` past a ring edge, five cycles at the frame scan. ``make check-timed-power`` now
places each dump by a whole run of its own kind, and ``make check-timed-ir`` solves both rails at the timed peak load
(specification, section 15.5).

@@RELEASE@@
