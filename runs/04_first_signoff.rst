..
   ===========================================================================
   04_first_signoff.rst
   First whole sign-off run of the routed block
   ===========================================================================

===================================
Run 04: first whole sign-off run
===================================

``make signoff`` rebuilt the layout from the frozen RTL and ran the sign-off command's whole run, then the design
checks (commit ``a80e1f8``, 23:12 to 00:14). The command ended with ``SIGNOFF FAIL``: 27 checks passed, and
``gatesim`` and ``structure`` failed.

::

   FAIL  structure    4 of 6 items passed, 38 s
           fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_3_0, ...
           fail constant_output: 3 constant outputs not listed ...: res_data[39], res_data[40], res_data[41]
   FAIL  gatesim      0 of 22 items passed, 507 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... cycle 1 ring 0: result word
           ca6870434062bd2e ... with no frame pending
   PASS  drc          3 of 3 items passed, 3260 s
   SIGNOFF FAIL serow_rue (not signed off): 27 passed; failed: gatesim, structure

Both failures were in the project's files, not in the design.

- ``structure``: the three lockup latches that scan stitching puts where a chain passes from the core tree to the
  ring tree, and the three reserved result bits, which the interface specification fixes at zero, were not listed.
  Both are now listed under ``[[allow]]`` with their reasons, and ``structure`` passes (7 of 7).
- ``gatesim``: a netlist starts from random register values, and in the first cycle, before the reset
  synchronizer had asserted, the bench took a random ``res_valid`` as a result word. The bench now takes transfers
  only once the first reset has acted, and ``gatesim`` passes all 22 items (205 s).

The run also showed that the timer prices the SRAMs at 5.5 mW in the workload window, where the counted reads and
writes at the Liberty energies give 15.1 mW. The sign-off configuration now adds the difference, 0.80 mW, to each
macro, so that the IR check sees the counted figure (run 05). Table 1 gives the main figures of this run.

.. table:: Table 1. Figures of run 04

   ==============================================  ======================
   Figure                                          Value
   ==============================================  ======================
   Setup slack, func, slow                         +0.518 ns
   Setup slack, shift, slow                        +22.36 ns
   Hold slack, worst (fast, both modes)            +0.105 ns
   Clock skew, port skew                           0.416 ns, 0.247 ns
   Clock slew at typical                           94 ps
   Power in the workload window                    16.86 mW
   Static IR drop, worst rail (VSS)                1.59 mV (0.13%)
   Router violations, DRC markers, LVS             0, 0, clean
   Cells placed, cell area                         47,834, 0.829 mm2
   Utilization, core                               56.4% (3.456 mm2)
   ==============================================  ======================

The design checks all passed on the same layout: the scan shift through all eight chains (2,049 bits), the
four-state reset check, the floorplan check (55.1%), the IR drop at the 1,948 clock-tree cells (1.12 mV on VDD,
1.09 mV on VSS, against 14.4 mV) and the power of the scan, clear and BIST (86%, 90% and 83% of the peak load).
