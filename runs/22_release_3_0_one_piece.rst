..
   ===========================================================================
   22_release_3_0_one_piece.rst
   Release 3.0 built and signed off in one piece
   ===========================================================================

===================================================
Run 22: release 3.0 built and signed off in one run
===================================================

Run 19 signed off release 3.0 in parts: ``make signoff`` of a fresh clone of ``b4fdae1`` was stopped in the timed
simulation, and the checks and the release run of ``0ae188e`` were run again on that clone's build. Run 22 builds
the released commit ``0ae188e`` from a fresh clone and signs it off in one piece.

1. What was run
===============

The repository was cloned into an empty folder beside the specification's locked limits and checked out at
``0ae188e``. The lock was copied in as usual, which added only the limits of ``serow_rue_lr``, a file that
``serow_rue`` does not read. The build folder and HOME were empty. The commands were ``make python-env``, ``make
signoff`` (the flow with eight threads and the command with ``-j 8``), and the release run ``signoff run
signoff/serow_rue.toml --release --out build/signoff/release -j 8``.

.. table:: Table 1. Steps of run 22

   ============================  ========  ==========  ===============================================
   Step                          Status    Minutes     Result
   ============================  ========  ==========  ===============================================
   make python-env               0         1
   make signoff                  0         65          SIGNOFF PASS, 30 checks, and every design check
   Release run                   0         15          SIGNOFF PASS, 30 checks, nothing pending
   ============================  ========  ==========  ===============================================

The command's verdict lines:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

The final netlist and DEF hash equal to those of run 19's build, and so does the GDS with its dates left out
(``scripts/release_hashes.py``: ``6b22c79d...``, ``a4835a2a...`` and ``919caa1f...``). Every figure of run 19 was
made again: the command's peak load 33.096 mW, setup slack +0.175 ns and hold slack +0.111 ns at 6.666 ns, 38,309
cells, latency 19 cycles and 1,000 events per 1,000 cycles, and the frame scans at 29.18 and 29.21 mW. The design
checks gave the same lines as in run 19, among them:

::

   check_scan: PASS 8 chains of 916 to 917 flops, 2052 bits compared
   check_clock_ir: PASS VDD 3.06 mV (0.26%) ...; VSS 3.28 mV (0.27%) ...; 2371 clock-tree cells
   check_modes_power: PASS peak 32.75 mW (cells 11.48, SRAMs 21.28); ...; clear 24.12 mW ..., 74% of peak
   check_window_ir: PASS VDD 3.01 mV (0.25%) ...; VSS 3.26 mV (0.27%) ...
   check_timed_ir: PASS VDD 3.16 mV (0.26%) ...; VSS 3.41 mV (0.28%) ...

3. What was not run
===================

The hand-off views, the fault coverage and the spare trial are not part of ``make signoff`` and were not run again,
since the layout is that of run 19, whose views were made and read back.
