..
   ===========================================================================
   runs.rst
   Table of the runs of serow_rue
   ===========================================================================

================
Serow-RUE runs
================

Table 1 lists every run that decided something, with the stage it reached. Slack is in ns at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, hold the worst of both corners and modes. Runs 01 to 18 time the core clock at 7.5 ns and run 19 at 6.666 ns. Overflow is the
global router's count of tracks over the reduced capacity. DRC counts the router's markers and, where run, those
of the kit's deck. Area is the standard-cell area without the macros. Each run has a record of its own in this
folder.

.. table:: Table 1. Runs

   ===  =======  =====================  =======  ====  ======  ========  =========  ==========
   Run  Commit   Stage reached          WNS      TNS   Hold    Overflow  DRC        Cell area
   ===  =======  =====================  =======  ====  ======  ========  =========  ==========
   01   ebbc6cb  Synthesis, LANES 1, 2  +0.11    0     n/a     n/a       n/a        0.640 mm2
   02   e25ec09  Placement              +0.829   0     n/a     n/a       n/a        n/a
   03   1db4de5  GDS, partial sign-off  +0.52    0     +0.105  846       0          0.829 mm2
   04   a80e1f8  Whole sign-off, FAIL   +0.518   0     +0.105  846       0          0.829 mm2
   05   2dcf1c2  Whole sign-off, PASS   +0.518   0     +0.105  846       0          0.829 mm2
   06   70bbcce  GDS, partial sign-off  +0.378   0     +0.120  7         0          0.832 mm2
   07   64a3598  Whole sign-off, PASS   +0.634   0     +0.108  17        0          0.830 mm2
   08   21e71b3  Whole sign-off, PASS   +0.634   0     +0.108  17        0          0.830 mm2
   09   7dd843b  Whole sign-off, PASS   +0.753   0     +0.113  3         0          0.822 mm2
   10   67a4959  Whole sign-off, PASS   +0.720   0     +0.107  3         0          0.841 mm2
   11   b46e6c3  ECO, sign-off PASS     +0.514   0     +0.108  3         0          0.841 mm2
   12   5499ee4  Global route           +0.920   0     +0.100  2         n/a        0.845 mm2
   13   3bb2802  GDS, power checks      n/a      n/a   n/a     45        0          0.843 mm2
   14   01b6e52  GDS, partial sign-off  +0.972   0     +0.102  36        0          0.845 mm2
   15   16953de  Whole sign-off, PASS   +0.592   0     +0.111  2         0          0.854 mm2
   16   3f2f532  Timed simulation       n/a      n/a   n/a     n/a       n/a        n/a
   17   d2922a5  Spare trial, dry run   +0.794   0     +0.139  2         0          0.854 mm2
   18   f1d9988  Whole sign-off, PASS   +0.592   0     +0.111  2         0          0.854 mm2
   19   0ae188e  Whole sign-off, PASS   +0.175   0     +0.111  5         0          0.868 mm2
   20   75a43c7  GDS, partial sign-off  +0.433   0     +0.117  0         0          0.895 mm2
   21   f1d9988  Power and IR, draws    n/a      n/a   n/a     n/a       n/a        n/a
   22   0ae188e  Whole sign-off, PASS   +0.175   0     +0.111  5         0          0.868 mm2
   23   53bf8d9  Whole sign-off, PASS   +0.583   0     +0.125  0         0          0.906 mm2
   24   53bf8d9  Two levels, stopped    +0.583   0     +0.125  0         0          0.906 mm2
   25   401b2cb  Whole sign-off, PASS   +0.109   0     +0.123  8         0          0.865 mm2
   26   4e48de4  Fresh clone, PASS      +0.226   0     +0.103  12        0          0.871 mm2
   ===  =======  =====================  =======  ====  ======  ========  =========  ==========

The slack of run 01 is synthesis's own estimate of the layout. Run 03 first routed with 378 markers at the supply taps, which the same run's fix removed. Its slack is the sign-off
command's. The cell area of run 03 is that of the routed block, with scan flops, clock tree and repair buffers. Run 06 ran
the sign-off command's timing group and its power and ir checks alone, and its cell area is the flow's own report
of the final layout. Run 07 was the first release run, rebuilt from a fresh clone by ``make signoff``. Run 08 is the release, made again
in the same way after the testbench and the design checks changed, with a layout identical to run 07's. Run 09 is
release 1.1, with the clock gates of the frame-scan datapath, made from a fresh clone in the same way. Run 10 is
release 1.2, with spare cells in the base layers, and run 11 is release 1.3, the functional ECO of result bit 41 on
those spares, each made from a fresh clone in the same way. The ECO's overflow is that of the base layout's global
route, and its cell area that of the base, since the ECO adds no cell. Run 12 judged the bank datapath gates at
global route alone, so its slack and hold are the flow's own, with estimated parasitics, and no router DRC exists. Run 13 built the layout of ``d0024d2``, ran the sign-off
command's power check alone and the project's power checks on it, to measure the peak load with the upper count
bits toggling. Its overflow and its cell area, the routed block without the twelve SRAMs, are the flow's own reports. Run 14 built the gated spare
flip-flops and the denser cover of the spine and ran five groups of the sign-off command on them, with the flow's
cell area and the router's count of violations. Run 15 is release 2.0, made
from a fresh clone in the same way, after fourteen layouts judged at global route. Run 16 made no layout. It simulated the routed
netlist of run 15 with its delays, measured the glitch share of the power windows and failed at the slow corner. Run 17
ran the spare trial on the layout of release 2.0 with a net split through a spare buffer, and a dry run of the ECO's
layout step, whose slack is the flow's own extraction and whose overflow and cell area are those of the base layout.
Run 18 is release 2.1, the layout of release 2.0 with the new peak-load run, made from a fresh clone in the same way. Run
19 is release 3.0 at 150 MHz, made from a fresh clone in the same way, with the core clock at 6.666 ns. Its overflow
is that of the flow's own placement at the first global route, which ends the stage at 8 tracks.

Run 20 gives the fourth and last layout of its record, the first of the long-range level ``serow_rue_lr`` at 7.5 ns
that passes the spare check, with its slack from the sign-off command's timing groups, its DRC count from the kit's
deck and the flow's cell area. Run 21 built release 2.1
again from its commit, ran the sign-off command's power and IR checks alone on it, and placed eight draws of the
release 3.0 flow, of which draw 8 was routed and given the same two checks. It traced the change of the static drop
between releases 2.1 and 3.0 and made no timing figures. Run 22 is release 3.0 again, built from a fresh clone of its commit and signed
off by ``make signoff`` in one piece, with a layout identical to run 19's. Run 23 is the sign-off of ``serow_rue_lr`` on the development
build, with its overflow from the flow's own global route. Run 24 is a fresh clone of the same commit, whose ``make signoff``
passed for ``serow_rue`` and was stopped in the design checks of ``serow_rue_lr``, after the sign-off command's
SIGNOFF PASS on both levels; its figures are those of ``serow_rue_lr``. Run 25 lays out and signs off both levels again after the mend of the
crossings, on the development build; its row gives the figures of ``serow_rue``, with the overflow of its flow's own
global route, and its record those of ``serow_rue_lr`` as well. Run 26 gates the handshake outputs with the
synchronized reset and builds both levels from a fresh clone by ``make signoff``, whose sign-off runs passed and
whose status was 2 on one bad case of a design check; its row gives ``serow_rue`` as run 25's does.
