Release 1.1: the link epoch ECO (R31 to R36)
============================================

Release 1.0 (7f306ca) left one fault of the link start open: after four restarts in a row whose
INIT flits are all lost, the 2-bit epoch returns to the value that the far end still echoes, and
a cfg and core reset together start it from 0 again. Release 1.1 closes it as a functional ECO
of the released routed top. This record follows the fix from the model to the sign-off.

The fix in the message model (R31)
----------------------------------

We first changed the model as the RTL was meant to change: an epoch that advances only if the
port left INIT, a cfg reset alone that keeps it, and after a cold start an epoch taken from the
far end's first echo plus one. The first two rules closed case 6, with any number of restarts.
The third failed within a minute once cold starts were switched on (model case 8): a cold-started
port took a stale INIT that was still on the line, kept epoch 0 and delivered a data flit sent
before the cold start. No rule on the epoch alone closes that, because the port has lost its
history and an echo that it adopts can itself be old. Both readings of the design review found
the same case from the RTL (rows ER1 and ER2).

The third rule was replaced by a quiet time: after a cold start the port takes nothing from the
line for 1,023 cycles, longer than the line's round trip. With it the model holds at every size
that ``make model`` runs, and fails where it must:

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Result
   * - ``link_any``, ``link_resets4``, ``link_resets5``
     - 1.1, any number, four and five restarts per port
     - no error (876,678, 3,397,005 and 6,440,018 states)
   * - ``link_cold_any``, ``link_cold``
     - 1.1 with cold starts
     - no error (894,822 and 2,263,589 states)
   * - ``link_no_quiet``
     - 1.1 without the quiet time
     - flit lost or reordered (case 8), as required
   * - ``link_1_0_wrap``, ``link_1_0_cold``
     - 1.0
     - flit lost (case 6) and a deadlock (case 7), as required

The sizes, times and what each leaves out are in the notes on the retry protocol models.

The ECO of the routed top (R32 to R34)
--------------------------------------

``make epoch-eco`` synthesizes the patched RTL, finds the changed registers by comparing the two
syntheses, copies their new cones into the released routed database, sweeps the dead gates,
places and routes the new cells with every other cell locked, and repairs what the change breaks.

* R32 ran the stage on the first form of the fix (two new flops). Its layout passed frozen, rtl,
  slack, electrical, routing and clocks, but ``equiv`` against the patched synthesis left 26
  registers of the transmit CRC undecided. The flat re-synthesis had rebuilt that untouched
  logic differently. The ECO's reference netlist is now release 1.0's synthesis with the same
  cone patch, and eqcheck proves it equal to the patched RTL (``make epoch-reference-equiv``,
  which fails on the unpatched synthesis).
* R33 ran the final form (ten new flops of the quiet counter). ``equiv`` and ``rtl`` both found
  12 registers that differ (``epoch_q`` and ``quiet_q``). The patch list had reused a routed net
  whose random signature matched but which also read 14 registers of the AXI block, whose states
  the draw never hit. A candidate net must now read no register or port outside the cone.
* R34 is the layout of release 1.1. Its figures against the plan, which was printed before the
  layout changed and set the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - R34
   * - Cells added
     - 62 (10 flops)
     - 82
     - 74
   * - Cells removed
     - 21
     - 21
     - 21
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 123
     - 205
     - 201

From the ECO's own timing on extracted parasitics (ps)::

  ECO timing final     func   slow   setup  27.5 patch  36.6   hold  39.3 patch  93.5
  ECO timing final     func   fast   setup 212.4 patch 480.3   hold  15.1 patch  16.5
  ECO timing final     shift  slow   setup 2507.8              hold  26.7 patch  93.5
  ECO timing final     shift  fast   setup 3213.8              hold  14.8 patch  36.3

The sign-off's logic checks on R34 (``--only frozen,equiv,rtl,structure,goals``)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 21 changes
        note: clock_tree: frozen.except allows 10 changes
  PASS  rtl          7 of 7 items passed

Own checks on the ECO layout (R34)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 52 chains (lane, top, whole block)
     - pass; chain lengths as in release 1.0, longest 998
   * - Flat timing, func and shift at SS and FF, ports and chain links included
     - pass; setup +28.5 ps (func SS), hold +8.1 ps (shift SS), +15.5 ps (func FF)
   * - Abstract and pin order against release 1.0
     - pass, equal line by line; fails on a moved pin and on two swapped pins
       (``tests/cases/abstract_moved_pin.sed``, ``pin_order_swapped.sed``)
   * - SLVT share
     - 0%

The bench on the patched RTL (R35)
----------------------------------

The bench patch adds the steps of release 1.1 to the runs ``link_start``, ``resets`` and
``lanes``. On the patched RTL every run passes but ``resets`` with seed 5::

  FAIL  bench  25 of 26 items passed
        fail run/test=resets,seed=5: BENCH FAIL at 2431.802 ns: LANE_LOCKED reads 0x60 30 core
        cycles after a core reset alone

The quiet time makes the link start 780 ns later after power-on, so every later core reset of
the run falls at another clock phase. At one of them a core reset alone clears a lane's elastic
buffer read pointer, the write side sees the new pointer within two ``rx_clk`` cycles but its
own reset only after four, a write at pointer 8 then reads as full, and the overflow unlocks the
lane. The fault is in the released lane, which passes the old phases only by chance, and the ECO
does not touch the lanes. The run stays in as a listed miss (``signoff/pending``), and with it
the coverage and mutant checks of the ECO top, which need every run to pass.

Whole sign-off of the ECO top (R36)
-----------------------------------

The first whole run of ``signoff/pcs_top_link_epoch.toml`` (commit 5c3e865) was made with
``--record``, so its figures are the record that later runs are held to::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        6 of 6 items passed
  FAIL  gatesim      22 of 24 items passed
  SIGNOFF FAIL pcs_top_link_epoch (not signed off): 26 passed; failed: gatesim;
    open: bench, coverage, mutants; not applicable: antenna, rebuilt, faults, record

The two gate-level runs that fail are the same ``resets`` run on the synthesized and the final
netlist, with the same LANE_LOCKED miss, and are now listed in ``signoff/pending`` beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (R29)
     - ECO top (R36)
   * - Setup slack (ns)
     - 0.0362
     - 0.0341
   * - Hold slack (ns)
     - 0.0123
     - 0.0102
   * - Placed cells
     - 70,132
     - 70,185
   * - Cell area (um2)
     - 9,665
     - 9,672
   * - Power on the workload (mW)
     - 163.7
     - 163.1
   * - Static IR drop, worse rail
     - 1.68%
     - 1.67%
   * - Clock slew at TT (ps)
     - 42.2
     - 42.4

The release 1.0 top itself was signed off again on this machine's rebuild of 7f306ca's code in
the same session. All its timing figures equalled R29's, but four checks stopped at their time-out
(``sdc``, ``exceptions``, ``clocks``, ``constrained``: "openroad had not finished after 60
minutes") while other runs loaded the machine. Sign-off runs are started alone since.

``make signoff`` on a clean checkout (R37)
------------------------------------------

``make signoff`` ran on a fresh clone of db58b38, placed beside the locked limits, with an empty
build folder and 8 threads. It rebuilt release 1.0 from the RTL, then the ECO, and the sign-off
command gave::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN pcs_top_link_epoch (not signed off): 27 passed; open: bench, coverage, mutants,
    gatesim; not applicable: antenna, rebuilt, faults

The lane's and the released top's figures equal R29's, and the ECO top's equal R36's, so its
record check passed. Of the project's own checks on the ECO layout, the reference netlist's
equivalence and the scan shift through all 52 chains passed, and the four-state ``resets`` run
failed on the same LANE_LOCKED check as the bench. The session ended while the flat timing ran,
so the block checks, shares, IR share, hand-off package, hand-off check and abstract check did
not finish in R37. On the same ECO layout in the working tree (R34), scan shift, flat timing,
Gray buses, clocks, shares, the hand-off package and the abstract check passed; the IR share and
the hand-off check of release 1.1 were not run. ``signoff run --release`` was not run on any of
the three configurations; the ECO top cannot pass it while its bench run is open.

The bench miss was a fault of the released lane, closed by the lane's own ECO (R38 to R40), and
release 1.1 was then signed off by ``make signoff`` under the release bars (R43); both are
recorded in the notes on the elastic buffer reset.
