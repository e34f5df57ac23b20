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
covers the way there, from the release 2.1 RTL placed at the new clock to the sign-off of commit ``0ae188e`` on the
build of a fresh clone of ``b4fdae1``.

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

7. Release runs
===============

Three runs from fresh clones led to the release, each with an empty build folder and an empty HOME, built by ``make
python-env`` and ``make signoff``.

- ``4fe172b``: the layout hashed equal to the development build from which ``runs/signoff.csv`` was recorded. The
  command gave SIGNOFF PASS with 30 checks, ``record`` among them, and CI's script passed on a clone of the same
  commit (``make ci`` 544 s). ``make check-xprop`` then failed on the final netlist: ``ev_ready`` was unknown from
  core edge 1,551 on. The check released the two resets with only one ring edge between them, against the
  power-up sequence of the integration notes, section 5 (verification report, section 5). The run was stopped and
  the check fixed (``b4fdae1``).
- ``b4fdae1``: the command gave SIGNOFF PASS with 30 checks, and every design check before the timed simulation
  passed, ``check-xprop`` with it. ``make check-timed-power`` then stayed over 35 minutes in the SRAM count of its
  first timed window, whose dump holds 10.7 million time steps, because the count copied every macro pin at every
  step. The run was stopped after 74 minutes, and the count now copies only what changed (``0ae188e``), with the
  same figures on the windows without delays and on the first 30 MB of the timed one, 30 times faster.
- ``0ae188e`` changes that script alone, besides documents. In the clone of ``b4fdae1``, checked out at
  ``0ae188e``, ``make checks`` ran every design check again on the same build and the release run (``--release``,
  its own ``--out``) ran the command again: ``make checks`` passed with status 0 in 37 minutes, and the release run gave SIGNOFF PASS with 30 checks in 13
  minutes, with nothing pending.

The GDS, the final netlist and the DEF of the development build and of the fresh clone hash equal
(``scripts/release_hashes.py``):

::

   6b22c79d9b9c5c51341802b409d197...  final.gds
   a4835a2a6429da1cf11bac92cf71b3...  final.v
   919caa1fd2c32ebe4715225268812f...  final.def

The command's report and the design checks gave:

::

   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_events_per_kcycle=1000 bench_latency_cycles=19 synth_cells=38309 power_mw=33.096
     period_ns=6.666 setup_slack_ns=0.17525 hold_slack_ns=0.11099 ...
   PASS  power  4 of 4 items passed   (frame scan of workload)   figures: power_mw=29.184
   PASS  power  4 of 4 items passed   (frame scan of random)     figures: power_mw=29.213
   ir_maps: VDD worst 3.06 mV (0.26%), 12 macros, 5 taps carrying 27.58 mA ...
   ir_maps: VSS worst 3.28 mV (0.27%), 12 macros, 5 taps carrying 27.58 mA ...
   check_modes_power: PASS peak 32.75 mW (cells 11.48, SRAMs 21.28); low_counts 30.26 mW ..., 92% of peak; scan
     22.90 mW ..., 70% of peak; scan_random 23.02 mW ..., 70% of peak; clear 24.12 mW ..., 74% of peak; ...
   check_window_ir: PASS VDD 3.01 mV (0.25%) in peak pass 1, ...; VSS 3.26 mV (0.27%) in peak pass 1, ...
   check_deep_counts: PASS every pin of every count toggles in the workload window, on the RTL and on build/serow_rue/final.v
   check_timed_power: peak all cells: ... cells 11.478 mW zero-delay, 12.375 mW timed, glitch share 7.2%; ...
   check_timed_power: priced peak_zero 32.75 mW (cells 11.48, SRAMs 21.28); peak_timed 35.33 mW (cells 12.37, SRAMs
     22.96), 108% of peak_zero; scan_timed 22.99 mW ..., 70% of peak_zero; scan_random_timed 23.17 mW ..., 71% ...
   check_timed_power: peak_timed draws 35.33 mW, above the sign-off peak-load figure 33.095785694254324 mW
   check_timed_power: PASS
   check_timed_ir: PASS VDD 3.16 mV (0.26%) in peak_timed pass 1, ...; VSS 3.41 mV (0.28%) in peak_timed pass 1, ...
   fault_coverage: 82.50% capture, 88.22% with the chain test, test coverage 94.78%, 5669 patterns
   check_handoff: PASS views of serow_rue agree with the routed block within 5 ps and with its DEF exactly
   release: SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

The timed peak load lies 7% above the command's figure at 150 MHz, because the glitches of the bank datapath also
reach the SRAMs' data and mask pins, which the Liberty charges at each transition. The command's IR check is
therefore not the worst load; ``make check-timed-ir`` solves both rails at the timed load and stays at 0.28%.

Table 3 compares release 2.1 (run 18) with this run. Power is the sign-off command's on the peak-load window.

.. table:: Table 3. Release 2.1 against release 3.0

   ==================================================  ==================================  ==================================
   Figure                                              Release 2.1, run 18, ``f1d9988``    Release 3.0, run 19, ``0ae188e``
   ==================================================  ==================================  ==================================
   Core clock                                          7.5 ns                              6.666 ns
   Cells (command), standard cells placed              37,757, 48,795                      38,309, 50,314
   Peak-load power (command)                           26.28 mW                            33.10 mW
   SRAMs in the command's figure                       16.05 mW (0.80 mW a macro added)    21.27 mW (1.17 mW a macro added)
   Peak load priced alike (make check-modes-power)     24.95 mW                            32.75 mW
   IR drop at the peak load, VDD / VSS                 4.37 / 4.78 mV                      3.06 / 3.28 mV
   IR drop at the clock-tree cells, VDD / VSS          1.96 / 2.22 mV                      3.06 / 3.28 mV
   Frame scans (command), power and drop               22.94 / 23.13 mW, 2.27 / 2.28 mV    29.18 / 29.21 mW, 2.96 mV
   Frame scans, clear, BIST against the peak load      81%, 81%, 85%, 81%                  70%, 70%, 74%, 70%
   Setup slack, func, slow                             +0.592 ns                           +0.175 ns
   Hold slack, worst corner and mode                   +0.111 ns                           +0.111 ns
   Setup slack, shift                                  +23.409 ns                          +23.267 ns
   Coverage, lines and branches                        99.5%, 98.9%                        99.5%, 98.8%
   Mutants caught, all and control                     90%, 85%                            90%, 85%
   Latency, throughput                                 19 cycles, 1,000 and 520            19 cycles, 1,000 and 520
   Stuck-at test coverage                              94.50% (release 2.0)                94.78%
   Global-route overflow, own draw                     2 tracks                            5 tracks, 8 at the end
   DRC markers, LVS                                    0, clean                            0, clean
   ==================================================  ==================================  ==================================

The peak load rises by 6.82 mW in the command's figure. The SRAMs take 5.22 mW of it, from the faster clock and the
configured figure of 1.17 mW a macro in place of 0.80 mW (section 5), and the cells 1.60 mW, of which the faster clock
alone would give 1.28 mW. The worst pins move from the event port's input buffers to clock buffers, and the drop at
the peak falls although the load rises. The cause was not traced.

8. Not run, failed or open
==========================

- Global routing of eight draws misses the 3-track target after three tries (section 4, ``grt_overflow_draw``),
  and the gates of ``forward_and_bist_gates`` were not put back.
- The testbench cannot run 6.667 ns exactly (``bench_period``). The block is signed off at 6.666 ns.
- ``sram_instance_power`` was tried again on this build and stopped with the same message:

  ::

     error run: power.macro_mw: g_bank[0].u_hist_bank.u_sram.u_macro must be a macro of the layout, with a power above zero

- The ``make signoff`` of a fresh clone did not end with status 0 at the released commit: the run of ``4fe172b`` failed
  ``check-xprop``, that of ``b4fdae1`` was stopped in ``check-timed-power``, and the checks of ``0ae188e`` ran again
  on the build of ``b4fdae1`` (section 7).
- Hold delay cells stand on the read-modify-write loop, 1.40 ns on its worst path (section 1).
- The clock pin of ``spare_114_sdfrbpq_1_0`` sees 149.88 ps at typical in the shift mode against 150 ps.
- The spare trial's ECO opens a gate onto a tie-high net 55 um away, beyond the 50 um of the placed tie rule.
- ``k1`` of Table 26 of the specification is ranked by an estimate, since its stimulus was not kept.
- The ECO configuration (``eco/``) was not signed off on this layout. The spare trial ran to its end on it.
- The slower grade's runs of the netlists, coverage and mutants, and the timed simulation at 7.5 ns were not run on
  this release (README, Grades).
