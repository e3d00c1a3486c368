Sign-off with the outline goals (R20)
=====================================

The limits of both levels gained a goal on ``die_area_um2`` at RTL freeze: at most 4,147.0 um2
for the lane and 105,030.0 um2 for the top. We took them into ``signoff/`` and ``signoff lock``
reported that nothing else had changed. ``make signoff`` then ran in a fresh clone of commit
d3bcb77 placed beside the project's own checkout, where the lock is compared, with an empty
build folder, in 47 minutes on 8 threads.

The rebuilt layout was the same as that of R18 and R19, and every figure equalled theirs. The
lane passed, lock and goals included::

  PASS  lock         2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top failed on its new goal alone::

  PASS  lock         2 of 2 items passed
  FAIL  goals        1 of 2 items passed
        die_area_um2: 1.0503e+05 (at most 1.0503e+05)
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL pcs_top (not signed off): 29 passed; failed: goals

Every project check passed (scan shift on the routed netlists, four-state runs, flat timing,
Gray buses, clocks, shares, IR share and the hand-off).

Cause and fix
-------------

The die was 419.634 x 250.29 um, or 105,030.19 um2. The outline that the documents give, and from
which the goal was taken, is 419.63 x 250.29 um (105,029.2 um2): the flow's die was 4 nm wider on
the east side, where the core ends at x = 415.314 um. The die now ends at x = 419.63 um, which
leaves 4.316 um east of the core and moves only the east pins, by 4 nm. The layout that follows
is in the closure record (R21 to R27).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - pcs_lane
     - 30.78 x 134.73
     - 4,146.99
     - 4,147.0
   * - pcs_top, R20
     - 419.634 x 250.29
     - 105,030.19
     - 105,030.0
   * - pcs_top, from a789bb4
     - 419.63 x 250.29
     - 105,029.18
     - 105,030.0
