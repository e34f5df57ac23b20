..
   ===========================================================================
   02_first_placement.rst
   First placement of the full-size slice
   ===========================================================================

=========================
Run 02: first placement
=========================

The first full-size netlist (45,042 cells, an early state of the pairing unit) was floorplanned, swapped to scan
flops, stitched into eight chains and placed at commit ``e25ec09``. Table 1 gives its figures at the slow corner
with 5% OCV and 0.25 ns setup uncertainty, before any clock tree.

.. table:: Table 1. First placement

   =============================  ================================
   Figure                         Value
   =============================  ================================
   Core                           2,674.56 x 1,338.12 um
   Utilization, floorplan         53.96%
   Utilization, placed            55.3%
   Scan chains                    8 of 916 or 917 flops
   Lockup latches                 3 (core to ring tree)
   Setup WNS, func, slow          +0.829 ns
   Setup TNS                      0
   =============================  ================================

The target for placement was a WNS no worse than -0.375 ns, so it was met with margin and no RTL change was needed
for timing. Two faults came out of the run and were fixed before the next one.

- The banks read in the same cycle at ``LANES = 2`` (2s and 2s + 1) sat in one channel and shared its mouth
  register. The macros were re-paired so that banks 3m + p and 3(m + 1) + p face channel p, and the floorplan
  check now rejects a read pair in one channel (commit ``75ac5ba``).
- The flow's own constraint check listed 18 functional-mode endpoints as unconstrained: the reset synchronizers'
  first stages and the first flop of each scan chain. All of them carry a ``set_max_delay``. The check now fails
  only endpoints with no timed path, and was seen to reject an SDC without the event-port input delays
  (32 endpoints, commit ``28084d0``).

Three slew misses (``A_ADDR[4]`` of bank 10 at 0.91 ns against 0.60 ns) and capacitance misses on every
``A_DOUT`` pin remained. The second came from the SRAM's Liberty, which states its limit in the wrong unit
(6.4e-14 in a library whose unit is pF). The flow reads a run-time copy with 0.064 pF, and the sign-off
electrical check, which reads the kit's file, passed without an entry (run 03).
