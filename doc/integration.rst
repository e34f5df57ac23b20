..
   ===========================================================================
   integration.rst
   Integration notes for the receiver die
   ===========================================================================

==============================
Serow-RUE integration notes
==============================

1. Block
========

Serow-RUE (level ``serow_rue``) is one histogram and range-unwrapping slice of the SPAD lidar receiver, and the
die holds sixteen of them, one per four macropixels of the 64-macropixel column. It is a flat hard block in IHP
SG13G2 with twelve SRAMs inside. Its outline is 2:1, long axis west to east, and is fixed at RTL freeze by the
formula of the Serow-RUE specification, section 13.1. Ports, fields and registers are given in the Serow-RUE
interface. These notes give what the die must provide around each slice.

2. Ports and edges
==================

Every data port is registered inside the block. Table 1 gives where each group of ports lies.

.. table:: Table 1. Port placement

   ==============================================  ======  =========  ============================================
   Ports                                           Edge    Layer      Position and neighbour
   ==============================================  ======  =========  ============================================
   ev_valid, ev_data[31:0], ev_ready               West    Metal3     Height of channel B, facing the TDC arbiter
   res_valid, res_data[63:0], res_ready            East    Metal3     Height of channel B, facing the packer
   ring_in_*, ring_out_*, ring_clk, ring_rst_n     North   Metal2     Towards the ring neighbours
   test_clk, test_mode, scan_en, scan_in[7:0],     North   Metal2     Towards the test controller
   scan_out[7:0]
   core_clk, core_rst_n                            South   Metal2     Centre
   VDD, VSS taps                                   North,  TopMetal2  Section 6
                                                   south
   ==============================================  ======  =========  ============================================

Signals inside the block use Metal1 to Metal5 and its grid uses Metal5 to TopMetal2, so die wires must go
around it.

3. Clocks
=========

The die must provide three clocks, each running freely, during reset too.

.. table:: Table 2. Clocks to provide

   ==========  ==========  ===============================================================================
   Clock       Frequency   Source and use
   ==========  ==========  ===============================================================================
   core_clk    133.3 MHz   The 400 MHz TDC reference divided by three, at the south pin
   ring_clk    25 MHz      One clock for the whole ring, asynchronous to core_clk
   test_clk    20 MHz      Scan shift only, with test_mode high
   ==========  ==========  ===============================================================================

The event and result ports are timed against ``core_clk``, which is a divided clock. The die must bring the
divider's output itself to the ``core_clk`` pin, not the 400 MHz reference, and clock the TDC arbiter and the
packer from the same divider output, so that each port sees the phase of the clock that times it. The budgets at
the ports (2.7 ns west, 3.4 ns east, 16 ns ring) count from the mean clock arrival at the block's port registers.
The insertion delay to those registers is in the block's Liberty views, and the die's clock tree must balance the
arbiter's and the packer's registers against it.

4. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a synchronizer on its own clock, so
it may be asserted and released at any time, but it takes effect only while its clock runs. Assertion and release
each take effect on the third edge of the domain's clock (Serow-RUE interface, section 8.1). A reset pulse must
last at least two cycles of its clock.

At power-up both resets must be low together, with both clocks running, for at least four ``ring_clk`` cycles
(160 ns). Only this clears the applied copy's valid flag, so that the slice starts on its reset configuration.
They may be released in either order.

After the core reset is released the slice clears its histograms for 1,536 cycles before ``ev_ready`` rises.
The arbiter needs no other wait, because it only sends on ``ev_ready``. STATE bit 3, read over the ring, shows when
the core is ready. A reset of one domain alone leaves the other running (Serow-RUE interface, Table 8).

5. Ring chaining
================

The sixteen slices form one ring. ``ring_out_*`` of each slice drives ``ring_in_*`` of the next, the ring
controller drives the first slice and receives from the last, and all slices share ``ring_clk`` and
``ring_rst_n``. Each slice delays each byte by one ``ring_clk`` cycle.

A packet for the slice at position k on the ring, counting the first as 0, leaves the controller with hop count k.
The four-bit hop count covers the sixteen slices. A packet returns to the controller 16 cycles after it was sent,
with command code 9 or 10 once its slice has taken it, and a read returns with the register's value (Serow-RUE
interface, section 6).

The ring ports are registered at both ends, so the link between neighbours is a register-to-register path in
``ring_clk``. The die must time each link with both slices' Liberty views, including the hold check across the
``ring_clk`` skew between neighbours.

6. Supply taps
==============

Each rail is fed at five taps on TopMetal2, which are the block's only supply pins. A tap is a 20 um pin, with VDD
and VSS side by side. Table 3 gives their positions along the block's width W.

.. table:: Table 3. Supply taps

   ======  =======================  ======================
   Edge    Positions of the taps    Taps per rail
   ======  =======================  ======================
   North   W/6, W/2, 5W/6           3
   South   W/4, 3W/4                2
   ======  =======================  ======================

The die's core ring must reach all ten taps on TopMetal2. At its peak load one slice draws 26.46 mW, 22.05 mA a rail,
and each tap carries 3.94 to 4.80 mA (Serow-RUE specification, sections 14.4 and 14.5, from the sign-off run at
commit 2dcf1c2). The sixteen slices draw 353 mA a rail, and 441 mA at 1.25 times the peak load. The SRAM part of
these figures, 15.15 mW a slice, is an estimate from counted accesses. During the clear after a core reset and
during a memory BIST, two SRAMs of a slice draw about seven times their peak-load current, while the slice as a
whole draws less than at its peak load.

The drops of the two levels add. The block holds its own drop, measured from its taps at 1.2 V, within 2% per
rail and 1.5% at each clock-tree buffer at 1.25 times its peak load (Serow-RUE specification, section 14.2). The
drop of the die from its supply to the taps is the die's share, and the die must keep that share within what is
left of the chip's total budget after the block's.

7. Scan
=======

Each slice has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by placement and of about equal
length. ``test_mode`` is static, low in functional mode and high for scan, and ``scan_en`` is low in functional
mode. With ``test_mode`` high both clock trees of the slice run from ``test_clk`` and the SRAMs are disabled. The
die may join the slices' chains in series or bring them out in parallel. The SRAMs are tested by the memory BIST,
which is started over the ring (Serow-RUE interface, section 6.4).

8. Hand-off views
=================

Table 4 lists the views handed to the die.

.. table:: Table 4. Hand-off views

   ======================  ==================================================================================
   View                    Content
   ======================  ==================================================================================
   GDS                     Layout of the block
   LEF                     Abstract with the signal pins, the ten supply taps and the obstructions
   Liberty                 Timing of the ports at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
                           (1.32 V, -40 C) corners, written without a driving cell on the clock ports so
                           that the die's clock drivers are counted once
   Netlist                 Verilog of the routed block, with the scan chains stitched
   SPEF                    Extracted parasitics for each corner
   SDC                     Constraints of the modes ``func`` and ``shift``
   Peak-load activity      Activity of the ``workload`` testbench run over its power window
   IR maps                 Static drop per rail at the peak load, with a record of each hot spot found and how
                           it was cleared
   ======================  ==================================================================================
