..
   ===========================================================================
   14_spare_gating.rst
   Gated spare flip-flops and a denser cover of the spine
   ===========================================================================

=====================================================
Run 14: gated spare flip-flops, denser spine cover
=====================================================

Run 14 builds the layout of commit ``01b6e52`` with the spare plan of the Serow-RUE specification, section 17, and
runs the sign-off command's groups structure, crossings, clocks, slack and electrical on it, its power check, and
``make check-spares``, ``make check-scan``, the floorplan check and ``make spare-trial``. It is not a release run.
The layouts compared are the build of commit ``d0024d2`` (the cover and flip-flops of release 1.2 on the same
netlist) and the build of commit ``7e21f74`` (gates beside their flip-flops).

1. Cause and fix
================

In release 1.2 the 52 spare flip-flops hung on the free-running core clock, and the tree that reached them cost
0.67 mW and the flip-flops 0.30 mW of the peak load. The spare stage now puts them behind clock gates with the
enable tied low, made before the clock tree, so the tree builder balances the gated branches. The first layout,
with each gate beside its flip-flops, drew more clock tree than the ungated one and its core clock skew rose from
0.227 to 0.382 ns at the flow's extraction:

::

   4_cts: clock func_slow   core_clk        6673     2.097     2.177     2.458     0.361       0.151         0.683 to 0.696
   late 2.280 g_bank[2].u_hist_bank.write_bin[5]$_DFF_P_/CLK

The gates were moved to the core centre, where the clock tree stage places the root, and the tree then reaches
them in one short branch. The quotas of the scan chains counted each lockup latch as a register, so the first
layout's chains were 908 to 910 registers long and the floorplan check rejected them:

::

   check_floorplan: FAIL chain lengths 909, 910, 909, 909, 908, 909, 909, 909 differ by more than 1

Lockup latches are now left out of the chain lengths, and the chains are 909 registers each.

2. Figures
==========

Table 1 gives the figures of the three layouts. Power is the sign-off command's power check on the peak-load
window. Skew is that of the flow's extraction at the slow corner in the functional mode.

.. table:: Table 1. Spare layouts

   ==========================================  ===============  ===============  ===============
   Figure                                      ``d0024d2``      ``7e21f74``      ``01b6e52``
   ==========================================  ===============  ===============  ===============
   Groups, spares, tie cells                   103, 772, 258    115, 875, 301    115, 875, 301
   Farthest spine cell from a group            133.5 um         107.9 um         107.9 um
   Peak-load power                             25.899 mW        25.750 mW        25.313 mW
   Clock power                                 3.814 mW         3.931 mW         3.475 mW
   Spare flip-flops and clock gates            0.301 mW         0.028 mW         0.029 mW
   Core clock skew, flow                       0.227 ns         0.382 ns         0.241 ns
   Longest scan wire into or out of a spare    957.0 um         166.8 um         167.6 um
   Global route overflow over the adjusted     45 tracks        34 tracks        36 tracks
   capacity
   Setup / hold slack, flow, slow              +0.917 / 0.389   +0.905 / 0.366   +1.013 / 0.390
   Setup / hold slack, sign-off                not run          +0.856 / 0.121   +0.972 / 0.102
   Clock skew, sign-off                        not run          0.553 ns         0.341 ns
   ==========================================  ===============  ===============  ===============

The spare stage and the checks on the layout of ``01b6e52``:

::

   spares: 115 groups, 875 spare cells (inv_1 115, nand2_1 173, nor2_1 172, xor2_1 58, mux2_1 58, sdfrbpq_1 58,
     and2_1 57, or2_1 57, buf_2 57, dlygate4sd3_1 57, slgcp_1 13), 301 tie cells
   spare_chains: 58 spare flip-flops entered the chains, scan wires into and out of them at most 167.6 um
   check_spares: spine farthest standard cell 107.9 um from a group (u_pairing._06159_), 99% within 101.0 um, limit 130 um
   check_spares: mouths farthest standard cell 150.4 um from a group (rebuffer2667), 99% within 145.1 um, limit 155 um
   check_spares: spares_spine_group_removed rejected: clkbuf_leaf_48_u_pairing__00001_ in the spine is 154.0 um ...
   check_scan: PASS 8 chains of 909 to 909 flops, 2048 bits compared
   check_floorplan: PASS, utilization 55.5 %, ... 8 chains of 909, 909, 909, 909, 909, 909, 909, 909
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    10 of 10 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 226 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  clocks       13 of 13 items passed, 343 s
   figures: period_ns=7.5 setup_slack_ns=0.97224 hold_slack_ns=0.1016

3. Not run
==========

The whole sign-off, its IR checks and the design checks other than those above and ``make fault-coverage`` were
not run on this layout, nor ``make check-modes-power``, so the spares' share of the other windows is not known. The
fault coverage ran with a 10-minute solver limit instead of 30, and 78 faults were not tried in that time:

::

   fault_coverage: 82.70% capture, 87.51% with the chain test, test coverage 94.77%, 5687 patterns
   fault_coverage without spare_*: 83.66% capture, 88.49% with the chain test, test coverage 94.76%, 4276 faults of
     1176 cells left out

No layout of this netlist without spares was built, so what the spares still cost is not measured. The overflow of
global routing moves between 34 and 45 tracks on these three layouts and the router ends with no violation on
each.
