..
   ===========================================================================
   17_spare_split.rst
   Spare trial with a net split through a spare buffer
   ===========================================================================

=================================================
Run 17: spare trial with a split net, release 2.0
=================================================

Run 17 maps the compares of release 1.3 onto the spare cells of the release 2.0 layout (the build of commit
``16953de``) with ``make spare-trial`` at commit ``d2922a5``, and runs the ECO's layout step on the result as a dry
run. Nothing of it is applied to a release, and the dry run's layout is not kept.

1. Cause and fix
================

In run 15 the trial stopped in the assignment step:

::

   assign: every net of u_scan_seq.state[1]$_DFFE_PP0P_ is at the fanout limit of 8

The register and its buffered copy already drive eight loads each, the Liberty fanout limit, so no net of that
signal had room for the patch's new load. The assignment step now splits such a net through a free spare buffer
among the six nearest to the new loads. The buffer's input joins the net, and the loads nearest to the new loads
move to its output until the net and the buffer each hold eight loads or fewer. A load moves only if it keeps
0.3 ns of setup slack after a bound on its added delay, and the loads left on the net must keep 0.3 ns of setup
slack and 0.05 ns of hold slack. The slack comes from a table that ``eco/slack.tcl`` writes from the routed database
and the sign-off command's parasitics, worst over both modes and both corners. It gives the command's worst setup
and hold slack, +0.591 and +0.112 ns, and stops when a loaded driver has no parasitics in either corner's file.
The added delay is bounded by the trial's own wire model, every wire at 1.6 times its half perimeter under the late
derate of 1.05. It is an estimate with a margin, not a guaranteed bound.

The trial now runs to its end:

::

   _02234_ of u_scan_seq.state[1]$_DFFE_PP0P_, 8 loads, split by spare_041_buf_2_0 183.2 um from the nearest new load
       moved u_scan_seq._567_/B1   setup slack 5.672 ns, added at most 0.527 ns, left 5.145 ns
   trial: lane 0, cells spread over 532 um, longest reach 513 um
   trial: lane 1, cells spread over 825 um, longest reach 834 um

2. Results
==========

The table gives the trial against release 1.3 (run 11) and the build of commit ``01b6e52`` (run 14).

.. table:: Table 1. Spare trial on three layouts

   ===============================  ============  ==============  ============
   Figure                           Release 1.3   ``01b6e52``     Release 2.0
   ===============================  ============  ==============  ============
   Spread, lane 0 / lane 1          about 500 um  492 / 678 um    532 / 825 um
   Longest reach in the compares    not listed    375 / 450 um    513 / 834 um
   Longest patch net                879 um        1,056 um        1,439 um
   Spare clock gates opened         none          2               4
   Spare flip-flops clocked         none          7               16, 5 taken
   ===============================  ============  ==============  ============

The four gates open by moving their test enables to the tie-high net ``spare_044_high_2``, which then drives five
loads. The longest patch net, ``eco_net_135``, comes from a buffer that the long-net step adds on the egress side;
the split's own wires are not among the longest, and the split touches no compare. The patch takes 146 spares.

The dry run of ``eco/eco.tcl`` on these connections, without the port connection of bit 41 (release 2.0 drives
``res_data[41]`` from its own register), applied the split and touched 305 nets. It added, moved and resized no
cell and ended with no routing or antenna violation. At the flow's extraction the worst setup slack went from
+0.789 to +0.794 ns at the slow corner and the worst hold stayed at +0.139 ns at the fast corner. The moved load
lost 0.370 ns against its bound of 0.527 ns, and the loads left on the net 0.063 to 0.072 ns against +0.090 ns.
Its wires routed at 118 um in and 257 um out, against 102 and 245 um estimated.

The rule of ``make spare-trial`` must see six bad cases refused: a split that would leave 16 loads, loads without
slack to move, a scan net overfilled by the change (``u_egress.saturated_flag[2]`` would drive 14 loads), the
slack table over parasitics with a hundred nets dropped in either corner, and the gate renamed. It refuses all six.

3. Not checked
==============

- The dry run's layout got no sign-off, equivalence, DRC or LVS run. The trial's patch is not a real ECO of
  release 2.0, which has bit 41 in its RTL.
- The compares spread further than on ``01b6e52``, since the annealing still weighs slack above wire length.
- Four gates were opened where two would serve, all on one tie-high net.
- The buffer is taken only among the six nearest to the new loads, so a buffer beside the driver is never
  considered, and a net is split once, only when every net of both polarities is full.
- The slack table catches parasitics of another layout only when nets are missing.
