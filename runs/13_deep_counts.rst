..
   ===========================================================================
   13_deep_counts.rst
   Peak load with the upper count bits toggling
   ===========================================================================

========================================================
Run 13: the peak load with the upper count bits toggling
========================================================

The peak-load run keeps every count between 205 and 306, so the upper seven bits of the counts never toggle in its
window, and the specification (section 15.2) had estimated by reasoning that they would add about 1 mW. Run 13
measures them. ``make layout`` built the routed layout of commit ``d0024d2`` with four threads, the sign-off
command's power check alone (``--only power``) gave its parasitics and a peak load of 25.899 mW in 219 s, ``make
check-modes-power`` dumped the peak-load window in 10.5 minutes, and ``make check-deep-counts`` of commit
``3bb2802`` ran in 9.9 minutes. Both checks passed.

1. Findings
===========

The check's own testbench top runs on the routed netlist at the peak load's rate, one photon a cycle over all
twelve banks, on counts written into the macro models near 0x7fff (specification, section 15.2). Every pin of the
upper seven bits of every count toggled, and the bad case with the counts held below 512 was rejected::

   check_deep_counts: window from 11816.2 to 46728.8 ns, 4656 photons in 4656 cycles
   check_deep_counts: Macro read data (A_DOUT), upper bits 9 to 15: 336 pins, 336 toggling, 113715 transitions, 0.073 a pin a cycle, 0.87 a pin an event
   check_deep_counts: Increment register (forward_count), upper bits 9 to 15: 84 pins, 84 toggling, 32235 transitions, 0.082 a pin a cycle, 0.99 a pin an event
   check_deep_counts: PASS every pin of the upper seven bits of every count toggles, 0.5 transitions a pin an event or more
   check_deep_counts: deep_counts_upper_held rejected: Macro read data (A_DOUT): 336 of 336 pins of the upper bits never toggle (banks 0, 1, 2, ...
   check_deep_counts: priced: peak 25.68 mW (cells 10.60, SRAMs 15.08); deep 26.32 mW (cells 11.25, SRAMs 15.07), 102% of peak; held 25.59 mW (cells 10.52, SRAMs 15.07), 100% of peak

Table 1 sets the window beside the peak-load window on the same layout. Power is in mW and drop in mV. The SRAMs are charged for
their counted accesses, as ``make check-modes-power`` charges them, except in the rows that name the timer or the
sign-off command, which take the timer's figure and, for the command, 0.80 mW added to each macro.

.. table:: Table 1. Peak-load window against the deep-count window

   ==================================================  =============  =============  ===============
   Figure                                              Peak load      Deep counts    Upper bits held
   ==================================================  =============  =============  ===============
   Events in the window                                4,800          4,656          4,656
   Upper-bit pins toggling, of 1,092                   0              1,092          0
   Clock tree                                          3.81           3.81           3.81
   Registers                                           4.97           5.18           4.81
   Count registers (rd_data, forward_count)            1.06           1.39           1.11
   Logic                                               1.82           2.26           1.90
   SRAMs, counted accesses                             15.08          15.07          15.07
   Total, counted accesses                             25.68          26.32          25.59
   SRAMs by the timer                                  5.52           6.13           5.51
   Total as the sign-off command prices it             25.72          26.98          n/a
   Static drop, VDD / VSS, counted                     n/a            2.30 / 2.44    n/a
   Static drop, VDD / VSS, as the command prices it    2.27 / 2.38    2.32 / 2.47    n/a
   ==================================================  =============  =============  ===============

The upper bits add 0.73 mW to the same stimulus, 0.28 mW in the count registers and 0.36 mW in logic, and the deep
window draws 2.5% more than the peak-load window. The timer also charges the macros' data pins, whose toggles the
counted accesses leave out, and priced so the deep window is 4.9% above the peak load. The drop at its load stays
near 2.5 mV against the limit of 19.2 mV, so no change was made to the peak-load run or to the sign-off
configuration.

2. Failed and unchecked
=======================

The first stimulus alternated the two kinds of word only between the visits of a bank, so consecutive events
carried one word and ``ev_data`` toggled about 3 bits a cycle against about 10 in the peak-load run. It priced at
25.64 mW, 100% of the peak load, and its held twin at 24.91 mW, because its ingress toggled less than the peak
load's. The events then alternated between the kinds as the peak-load run's do, on words whose addresses are
complements in eight bits. Only 97 such pairs lie below bin 900, so the window shrank from 4,800 to 4,656 events.

The layout is not a release, and the sign-off command's own IR check was not run on it. Only the typical corner was
priced and solved, without cell delays, so glitch power is left out. The SRAM figures rest on the macro's Liberty
view and are estimates. The counts are written into the macro models, which no photon stream can do within one
frame. The stimulus is one choice of counts, not a proven maximum. The frame scan that would follow such a frame,
which filters counts near 0x8000, was not run.
