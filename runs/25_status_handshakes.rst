..
   ===========================================================================
   25_status_handshakes.rst
   Both levels laid out and signed off again with the mended crossings
   ===========================================================================

======================================================
Run 25: both levels with the mended status handshake
======================================================

Run 25 lays out ``serow_rue`` and ``serow_rue_lr`` again after the change of ``cfg_sync`` (specification, section 9;
design review, rows C1 to C3): the status request and the apply acknowledge lose their reset, and the ring loads the
mirror only from a request raised after its own reset. Both levels were built by ``make DESIGN=LEVEL layout`` with
the flow's eight threads on the development build and signed off by ``make DESIGN=LEVEL signoff
SIGNOFF_FLAGS="-j 8 --record"``, which runs the command's whole run, writes its record into ``runs/signoff.csv``, and
then runs the design checks. It was not a fresh clone, and no release run (``--release``) was made.

1. The cause and its test
=========================

On the released RTL a core reset cleared ``status_request`` while the ring had already seen it, which reopened the
status holding register while the ring loaded the mirror. ``make check-handshakes`` (``tb/cfg_sync_tb.sv``) sweeps
core, ring and joint resets across every phase of the status and apply handshakes. On the RTL of release 3.0 it
fails: a mirror load came 0.083 ns after the holding register changed at a 6.666 ns core clock, 56 of 400 core
resets were followed by a fault, requests circulated in excess, an apply was taken twice, and two accepted applies
were never loaded. On the mended RTL it passes at both levels, the least gap between a change of the holding
register and a mirror load being 100.069 ns (``serow_rue``) and 97.567 ns (``serow_rue_lr``); its nine bad cases
are each rejected.

``make equivalence-release`` proves the synthesized netlist of ``serow_rue`` equal to the RTL of release 3.0 with
the change of ``cfg_sync`` applied to it (``tests/cases/release_changes_status_handshakes.patch``): EQUIVALENT in
12 s. Without the patch the same job ends NOT-EQUIVALENT.

2. Layouts that failed, and why
===============================

.. table:: Table 1. Failures on the way, each with its fix

   ==================================  =========================================================  =============
   Failure                             Cause                                                      Fix
   ==================================  =========================================================  =============
   ``serow_rue``, command's clocks     A spare flip-flop's clock pin saw 175.7 ps at typical in   ``2c7322d``
                                       shift mode: the extracted route made its leaf slower than
                                       the tree builder's estimate
   ``serow_rue``, check-floorplan      A spare tie cell 53.9 um from a load at the end of its      ``2c7322d``
                                       group
   ``serow_rue_lr``, check-floorplan   Two reset pins of the SRAM read registers 186 and 217 um   ``2c7322d``
                                       from their tie: global placement had left the registers
                                       inside the mouth of channel B, the tie was planned at the
                                       west end, and legalization took them out by the east end
   ``serow_rue_lr``, check-floorplan   After the loads were moved to the nearer end, one lay      ``2c7322d``
                                       52.8 um from its tie in the crowded end
   ``serow_rue_lr``, timed slow run    ``ev_ready`` unknown at the reset's third edge: the reset  ``eccc506``
                                       reached its register 6.27 ns after the second edge through
                                       eleven buffers that timing repair put on the reset net
   ``serow_rue_lr``, check-spares      A hold buffer at the channel end of the mouth of channel   ``0d4ecd3``
                                       B, 157.3 um from the nearest group
   ``serow_rue``, check-spares         A repair inverter at the channel end of a mouth, 156.3 um   ``401b2cb``
                                       from the nearest group
   ==================================  =========================================================  =============

With the bound of ``eccc506`` the core reset reaches ``ev_ready`` and ``res_valid`` 3.73 and 4.07 ns after the edge
on ``serow_rue_lr`` (bound 6.0 ns) and 4.65 and 4.06 ns on ``serow_rue`` (bound 5.333 ns), by the flow's placement
estimate on the layouts of ``eccc506``, and the timed runs ``workload`` and ``random`` of ``serow_rue_lr`` at the slow
corner passed the bench on that layout.

On the layout of ``eccc506`` the command's whole run of ``serow_rue_lr`` gave SIGNOFF PASS with its record written,
and that of ``serow_rue`` SIGNOFF PASS; their design checks failed only on the two spare distances above and on
the timed simulation (section 4). Both layouts were then built again with the spare clearance fixed.

3. The runs that count
======================

``serow_rue_lr`` was built at ``0d4ecd3`` and ``serow_rue`` at ``401b2cb``; the later commits change neither
layout. Each ``make DESIGN=LEVEL signoff SIGNOFF_FLAGS="-j 8 --record"`` gave:

::

   SIGNOFF PASS serow_rue_lr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=40544 die_area_um2=5.0705e+06 ... cell_area_um2=9.0392e+05 wire_length_um=3.8298e+06
            power_mw=34.4 period_ns=7.5 setup_slack_ns=0.59389 hold_slack_ns=0.13352 ... excepted_endpoints=614
   SIGNOFF PASS serow_rue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=38110 die_area_um2=3.6978e+06 ... cell_area_um2=8.6489e+05 wire_length_um=3.6267e+06
            power_mw=33.314 period_ns=6.666 setup_slack_ns=0.1093 hold_slack_ns=0.12292 ... excepted_endpoints=610

with the record written into ``runs/signoff.csv``. Table 2 gives the figures of both.

.. table:: Table 2. Figures of run 25

   ========================================  ==================================  ==================================
   Figure                                    serow_rue                           serow_rue_lr
   ========================================  ==================================  ==================================
   Setup slack, func, slow                   +0.109 ns (``u_cfg_sync.cfg[178]``  +0.594 ns (bank 8 write bin to
                                             to the filter's ``pair_sum``)       the SRAM's ``A_DIN[3]``)
   Hold slack, fast                          +0.123 ns                           +0.134 ns
   Setup slack, shift, slow                  +23.391 ns                          +23.213 ns
   Clock slew at typical, shift              130.5 ps (a spare flip-flop)        122.1 ps (a spare flip-flop)
   SRAM clock lead, slow (flow)              0.55 to 0.63 ns                     0.90 to 0.92 ns
   Peak load                                 33.31 mW                            34.40 mW
   Static drop at the peak load              VDD 5.11 mV, VSS 6.16 mV (0.51%)    VDD 5.18 mV, VSS 5.60 mV (0.47%)
   Clock-tree cells (check-clock-ir)         VSS 2.54 mV (0.21%), 2,340 cells    VSS 2.95 mV (0.25%), 2,448 cells
   Windows priced alike (check-modes-power)  low_counts 91%, scans 70% and 70%,  low_counts 92%, scans 67% and 67%,
                                             clear 73%, BIST 69%                 clear 77%, BIST 75%
   Clear and BIST (check-window-ir)          VDD 2.07 mV in the clear            VDD 2.25 mV, VSS 2.60 mV in the
                                                                                 clear
   Coverage, lines and branches              99.53% and 98.85%                   99.53% and 98.85%
   Mutants, all and control                  90% and 85%                         90% and 95%
   Scan (check-scan)                         2,053 bits, chains of 916 or 917    2,052 bits, chains of 946 or 947
   Spares (check-spares)                     852 in 112 groups, 1.70%            1,022 in 144 groups, 1.93%
   Tie cells (check-floorplan)               farthest load within the rule       1,965, farthest load 44.6 um
   Global route of the layout                7 tracks first, 8 at the end        15 tracks first, 19 at the end
   Latency, throughput                       19 cycles; 1,000 events a kcycle    19 cycles; 1,000 events a kcycle
   DRC, LVS                                  0 markers; LVS clean                0 markers; LVS clean
   Hand-off read-back                        within 5 ps, 3 bad cases rejected                  within 5 ps, 3 bad cases rejected
   ========================================  ==================================  ==================================

The design checks of ``serow_rue_lr`` all passed but ``check-timed-power`` and ``check-timed-ir`` (section 4).
Those of ``serow_rue`` all passed but ``check-timed-power``, on one notice (section 4), and ``check-timed-ir``,
which needs its windows. ``make handoff`` and ``make check-handoff`` then wrote and read back the views of both
levels: within 5 ps of the routed blocks (worst 4.6 ps, ``ev_ready`` falling in the slow view of ``serow_rue``; 2.5
ps on ``serow_rue_lr``), and each bad case rejected. The bad cases named the files of ``serow_rue``, so on
``serow_rue_lr`` one did not apply until they took the level's name (``732f5de``).


4. Timed simulation
===================

On ``serow_rue`` the timed run ``workload`` at the typical corner gave 34 notices, all explained (the power-up reset
and the synchronizer of ``status_ack``), and ``random`` gave 134, of which one is not explained: a setup notice at
``u_ring_node.ring_out_data[5]`` at 179,863.949 ns, the event 5 ps before the ring clock against a 195 ps limit.
That register's ``SCD`` comes from the core tree through the lockup latch ``scan_lockup_4_1`` and two inverters,
and so moves with core-domain data while ``scan_en`` is low; its ``D`` is ring-domain logic. The notice report does
not name the pin. A probe of the register's pins in the same run (a scratch module beside the bench) shows ``SCD``
changing at 179,863.949 ns, 5 ps before ``CLK`` rises, with ``SCE`` at 0 and ``D`` held at 0, so the notice is on
the scan input, which the scan mux does not select in this mode. The check has no rule for such a notice
(``tb/pending``, ``timed_scan_notices``). The check stopped at
the typical corner, so the slow and fast corners and the windows were not run by it. Run outside the check on the
same SDF and judged by ``scripts/timed_notices.py``, ``workload`` and ``random`` passed the bench at the slow and
fast corners with every notice explained (222 in ``random`` at the slow corner, most at the synchronizer of
``status_ack``).


``make DESIGN=serow_rue_lr check-timed-power`` failed at the typical corner, since the simulator applied 136,977
of the SDF's 136,985 wires, and the check holds an SDF taken in part as a failure. Leaving halves of the SDF out
until the count of wires not applied fell to zero found the eight: the wires from the output buffers to
``scan_out[0]`` to ``scan_out[7]``. On the layout of ``eccc506`` the one wire not applied was that to
``ring_out_first``. The same wires to the ports of ``serow_rue`` are applied, and the cause was not traced
(``tb/pending``, ``lr_timed_port_wires``). Without windows ``check-timed-ir`` does not run.

Outside the check, on the same SDF, the runs ``workload`` and ``random`` passed the bench at the slow, typical and
fast corners. The fast corner gave no notice, so the four setup notices at ``ring_out_first`` of run 23 are gone,
and the slow corner gave three, at the first stages of the synchronizers of ``cfg_sync`` (``u_sync_cfg_request``,
``u_sync_core_running``, ``u_sync_bist_ack``). The glitch shares and the timed peak load of this layout were not
measured.


5. Global routing
=================

``make grt-seeds`` on the netlists of ``eccc506`` (the flow's own placement and seeds 2 to 8, each to the end of
global routing):

.. table:: Table 3. Overflow over the reduced capacity, first route and end of the stage

   ==============  ==========  ======  ======  ======  ======  ======  ======  ======
   Level           Own         2       3       4       5       6       7       8
   ==============  ==========  ======  ======  ======  ======  ======  ======  ======
   serow_rue       11, 17      119,    49, 43  7, 28   24, 47  2, 7    2, 41   7, 13
                               113
   serow_rue_lr    14, 16      4, 4    1, 1    0, 0    0, 0    3, 6    0, 1    33, 33
   ==============  ==========  ======  ======  ======  ======  ======  ======  ======

No draw is short of real tracks. Draw 2 of ``serow_rue`` also misses setup by 0.724 ns at the stage. Four draws of
``serow_rue_lr`` stay within the 3-track target and none of ``serow_rue`` does, so ``grt_overflow_draw`` stays open
for both (``tb/pending``). The layouts that count end global routing at 8 tracks (``serow_rue``) and 19 (``serow_rue_lr``) and route with no violation.

6. Not run
==========

The fault coverage of the new netlists (``make fault-coverage``), the release runs, a fresh clone, and the ECO and
spare trial targets were not run on these layouts, nor the glitch shares and the drop at the timed peak load.
