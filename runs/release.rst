Release 1.0 (R29, R30)
======================

Release 1.0 is commit 7f306ca. ``make signoff`` ran once on a fresh clone of that commit, placed
beside the locked limits so that the lock is compared, with an empty build folder, in 45 minutes
on 8 threads (R29). It rebuilt both levels from the RTL to GDS, the top's ECO included, and the
layout equalled that of R27 and R28. Every step passed::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: every step passed

Lock, goals (the outline) and record passed at both levels, and the top's ``levels`` check
found the lane's own passing run on the same GDS.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all 52 chains (lane, top, whole block)
     - pass
   * - Four-state runs (resets, line errors, resets from a random start)
     - pass, no unknown control output, latency assertions hold
   * - Flat timing, func and shift at SS and FF, ports and 48,403 chain links included
     - pass; worst setup +29.8 ps (func, SS), worst hold +6.9 ps (shift, SS)
   * - Gray pointer buses, 32 at SS and FF
     - pass; worst delay 301.6 ps and skew 154.0 ps at SS
   * - Clock trees of the whole block
     - pass; core_clk insertion 545.5 ps and skew 38.3 ps at SS
   * - SLVT, utilization and outline
     - 0% SLVT; lane 67.2%, top 54.4% routed; 1:4.50 and 1.70:1
   * - IR share
     - lane 0.29% + top 1.68% = 1.97% (VSS)
   * - Hand-off package and its check alone in OpenSTA
     - 36 files; all eight sessions within 2% of the mode's period of sign-off

Release bars (R30)
------------------

``signoff run --release`` then ran on both levels in the same clone, on the layout of R29.

Both passed with nothing open (``signoff/pending`` is empty)::

  pcs_lane  PASS  lock, bench (17 items), coverage, mutants, goals, record
            SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
            levels, faults
  pcs_top   PASS  lock, bench (26 items), coverage, mutants, levels, goals, record
            SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the mutant bars count the design's own bench alone, which now holds the four reset
runs. The top's draws left the same three surviving mutants as before (28 of 30 and 19 of 20
caught). In the draw over all modules these are mutant 12, which holds lane 4's rx reset status
at 0, and mutant 30, which advances lane 7's tx FIFO write pointer on every cycle. In the
control-logic draw it is mutant 94, which removes the asynchronous clear from the core-side
synchronizer of the tx reset. Each has its reason in the mutant record.

Commits of the release
----------------------

The release is the code of 7f306ca and the records that followed it, whose commit messages name
release 1.0. CI (``make ci``) passed on a clean clone of 7f306ca: 7 passed, 0 failed, in about 13
minutes.
