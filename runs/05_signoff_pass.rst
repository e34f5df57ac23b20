..
   ===========================================================================
   05_signoff_pass.rst
   Whole sign-off run with counted SRAM power
   ===========================================================================

=====================================
Run 05: whole sign-off, SIGNOFF PASS
=====================================

``make signoff`` ran at commit ``2dcf1c2`` (00:16 to 01:16), after the fixes of run 04 and with the access energy
that the timer leaves out of the SRAMs added to each macro. The layout was rebuilt by make with the outline fixed at
RTL freeze, and its DEF is byte-identical to that of run 04 and to a layout built in an empty build folder. The
command ended with ``SIGNOFF PASS``, and every design check passed.

::

   PASS  slack        42 of 42 items passed, 354 s
   PASS  gatesim      22 of 22 items passed, 553 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  lvs          10 of 10 items passed, 968 s
   PASS  drc          3 of 3 items passed, 3261 s
   SIGNOFF PASS serow_rue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_scan: PASS 8 chains of 900 to 901 flops, 2049 bits compared
   check_clock_ir: PASS VDD 1.51 mV (0.13%) at sg13g2_buf_16 clkbuf_leaf_0__03102_ (485.0400, 653.4320);
     VSS 1.53 mV (0.13%) at sg13g2_buf_16 macro_clock_east11722 (2192.4000, 687.5700); 1948 clock-tree cells
   check_modes_power: PASS peak 22.4 mW (cells 7.3, SRAMs 15.1); scan 19.3 mW, 86% of peak; clear 20.1 mW,
     90% of peak; bist 18.7 mW, 83% of peak

Table 1 gives the main figures against their limits.

.. table:: Table 1. Figures of run 05

   ==============================================  ======================  ======================
   Figure                                          Value                   Limit
   ==============================================  ======================  ======================
   Setup slack, func, slow                         +0.518 ns               >= 0
   Setup slack, shift, slow                        +22.36 ns               >= 0
   Hold slack, worst (fast, both modes)            +0.105 ns               >= 0
   Power in the workload window                    26.46 mW                none
   SRAM power in it                                15.15 mW                none
   Static IR drop, VDD and VSS                     1.51 and 2.03 mV        19.2 mV (1.6%)
   IR drop at clock-tree cells, worst              1.53 mV (0.13%)         14.4 mV (1.2%)
   Clock skew, port skew, clock slew               0.416 ns, 0.247 ns,     port skew 0.30 ns,
                                                   94 ps                   slew 150 ps
   Router violations, DRC markers, LVS             0, 0, clean             none allowed
   Mutants, all and control (default draw)         90%, 80%                85%, 70%
   ==============================================  ======================  ======================

At 1.25 times the peak-load power (33.1 mW) the worst rail drop scales to 2.54 mV (0.21%), against the 2% of the
requirements.

The IR maps (``doc/figures/ir_VDD.png`` and ``ir_VSS.png``) show the worst drop of VSS, 2.03 mV, at the west edge
at the height of channel B, where the event port's input buffers sit far from the taps and 30 to 40 um from the
first VSS strap. The same buffers read 1.46 mV on VDD. The worst drop of VDD, 1.51 mV, is at a clock leaf buffer
beside the SRAM clock pins in channel B of the west column, the hot spot that the plan expected, and the SRAM clock
buffers read up to 1.53 mV on VSS. None needed clearing, since each is about a tenth of its limit, and no strap was
added. Section 14.6 of the specification records each hot spot with its cause.
