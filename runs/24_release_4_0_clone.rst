..
   ===========================================================================
   24_release_4_0_clone.rst
   Both levels from a fresh clone of 53bf8d9
   ===========================================================================

=============================================
Run 24: both levels from a fresh clone
=============================================

Run 24 is the first try at release 4.0: a fresh clone of ``53bf8d9``, in an empty folder beside the specification's
locked limits, with the lock copied in, an empty build folder and an empty HOME, built by ``make python-env`` and
``make signoff``, which takes ``serow_rue`` and then ``serow_rue_lr``. The release runs and the hand-off views were to
follow.

1. serow_rue
============

The layout of ``serow_rue`` came out identical to that of release 3.0 (final netlist, DEF, and GDS with its dates
left out, by ``scripts/release_hashes.py``), and its part of ``make signoff`` passed: the sign-off command gave
SIGNOFF PASS with 30 checks, with the figures of run 19, and every design check passed, among them:

::

   SIGNOFF PASS serow_rue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_deep_counts: PASS every pin of every count toggles in the workload window, on the RTL and on build/serow_rue/final.v
   prove_bank_gating: PASS at 2048 bins, successful proof by k-induction.
   prove_mbist_gating: PASS at 2048 bins, successful proof by k-induction.
   check_timed_power: PASS

2. serow_rue_lr
===============

The layout of ``serow_rue_lr`` came out identical to that of run 23, and the sign-off command passed with its
record, at the figures of run 23:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS serow_rue_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its frame scans, priced by the command over the runs ``workload`` and ``random``, draw 30.33 and 30.50 mW. Of its
design checks, ``check-scan``, ``check-xprop``, ``check-clock-ir``, ``ir-maps``, ``peak-figures``,
``check-modes-power`` and ``check-window-ir`` had passed when the run was stopped at the end of the session, in the
middle of the checks.

3. Outcome
==========

Release 4.0 was not made. The run was stopped before ``make signoff`` ended, and it could not have ended with status
0 at ``53bf8d9``: on the identical layout of run 23 ``make check-deep-counts`` failed on the gated kept count, whose
rule changed only at ``5d1a36c``, and ``make check-timed-power`` failed on four setup notices of the timed run
``random`` at the fast corner (``tb/pending``, ``lr_timed_notices``). The release runs and the hand-off views of this
clone were not reached. The hand-off views of ``serow_rue_lr`` were made on the development build, where ``make
check-handoff`` missed one output arc of the slow view by 5.3 ps (``tb/pending``, ``lr_handoff_readback``).
