Release 1.3: port fixes (R62 to R67)
====================================

Release 1.3 mends four faults of release 1.2 at the ports. The RTL and testbench changes are the
patches in ``eco/port_fixes``, applied after release 1.1's, and both levels were laid out again
by release 1.2's flow from the synthesis of the patched copy (``flow/port_fixes.mk``). The
outlines, pins and LEF views are those of release 1.0.

Causes and fixes
----------------

* Stale words after a lane disable before the transmit start. The tx FIFOs are read only after
  the common start, so every word that the framer wrote before and during a hold in that window
  stayed in them, the old grid's marker and flits and the hold's filler words, and reached the
  line ahead of the new marker. While every lane is disabled, the transmit path is now held as in
  a tx reset: a registered all-lanes-disabled flag enters ``tx_clk`` through a synchronizer and
  holds the tx reset pipe, so the tx FIFOs are emptied and the start is armed again. A hold
  writes nothing to the lanes and drops the words of the framer's line stages, which also stops
  a flit's second half, loaded into the H stage for the replay buffer, from going to the line as
  a first half.
* MARKER_PERIOD at start-up. The transmitter copied the period in every hold, core and tx resets
  included, and each receiver only while its synchronized enable was low, which the documented
  start-up never gives. The framer now takes the period while every lane is disabled or the core
  is in reset, and passes its copy to the lanes. Each receiver copies that value while it is not
  running: its enable low, or the rx side of its elastic buffer held by an rx or core reset. The
  framer's copy changes only when every receiver copies, so the two sides never run on different
  periods.
* REPLAY_TIMEOUT of 0 or 1. The timer restarted at each rollback and fired again before the
  replay's first flit could start, three cycles after the rollback, and each rollback freed the
  replay rows again. The timer is now held from a rollback until the first replayed flit starts,
  or until nothing is left unacknowledged.
* Ports closed by the asynchronous reset edge. The flit and register ports were gated by the
  reset synchronizers' outputs, which fall as soon as a pin does, between clock edges, and were
  sampled by the switch core and by the logic behind the port at different places. Each port is
  now closed by a register in its own clock, cleared at the first edge after the pin falls, and
  both sides sample that register.

The top's reset crossing entries name the synchronizers they reach, as their reasons say, and so
does the lane's rx reset entry. The crossing check ends each path at the first register, so on
release 1.2 the narrowed entries also pass (8 crossings into the clears of
``u_core_reset_sync``, ``u_cfg_reset_sync``, ``u_tx_reset_sync`` and ``u_tx_pin_core_sync``, run
on release 1.2's routed top): it does not follow a clear through its synchronizer into the port
gates, and the command's help lists reset-domain crossings among what it does not judge. The
bench's check that the handshake outputs change only at their clock's edges stands in for the
port gates instead, and fails on release 1.2.

Runs
----

* R62, both levels, on the working files before 02f3992. The lane's copy of the marker period
  took its load from two terms (lane disabled, or the elastic buffer's rx side held), which
  synthesis built as an AO32 in front of each copy flop: 3.07 ps of slack on the
  ``cfg_marker_period`` crossing in the flow's final report, against 10.56 ps for release 1.2's
  lane rebuilt on the same machine. The load is now registered, so the flop's enable again comes
  from a single flop: 10.23 ps in the flow, +17.4 ps at sign-off. The top's first sign-off
  failed crossings: the new synchronizer, named ``u_lanes_off_sync``, fell outside the name
  pattern (``u_sync_*``) by which the chain scripts keep a synchronizer's first stage off a
  chain's end, and its first stage ended chain 51. It was renamed ``u_sync_lanes_off``.
* R63, top (02f3992). Crossings passed, and clocks failed on slew at TT: 72.2 ps against 60 on
  39 register clock pins, ``u_axil_regs.g_counter[10].count[22]`` the worst. Their leaf buffer,
  a BUFx4, also drove the clock pin of ``u_replay_buffer.g_column[0].u_row1`` (25 fF), which
  the tree stage joins to the leaf of the nearest register after the tree is built. This is the
  cause that release 1.2 left open at 53.2 ps. Each leaf buffer that takes an SRAM clock pin is
  now sized to BUFx12, the tree's largest cell (eight leaves).
* R64, top (c7a4111, the layout of R65). Clock slew 41.7 ps at TT, setup +28.3 ps at SS, hold
  +12.9 ps in shift mode at FF.
* R65, both levels (c7a4111 and the record of 5b64dfc). ``make function-fixes``: design, bench,
  coverage and mutants pass on the patched copy (top 29 of 30 and 19 of 20). The lane's first
  full sign-off on this layout failed gatesim in 20 of 24 runs: from all ones and from random
  seed 2 the ports' registers were open at the first clock edge, before the reset had reached
  them, and the bench took a random handshake there (``rx_flit: a second half arrived with no
  first half`` at 0.941 ns, and a bench master that never finished its first write). Release 1.2
  closed the ports asynchronously from time 0. The interface now says that nothing may be taken
  at the ports before that first edge at power-up, and the bench offers and takes nothing in
  the first two ``cfg_clk`` cycles of its start-up reset. Both levels then gave SIGNOFF PASS and
  their figures were recorded (``--record``).
* R66, both levels: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` on a clean checkout of
  5b64dfc, with an empty build folder, stopped in the top's sign-off after the lane's SIGNOFF
  PASS. CI's early sign-off of release 1.0's top had failed on the new synchronizer's bound in
  the top's crossing constraints, which releases 1.0 and 1.1 read too (``instance
  'u_sync_lanes_off.first_stage*' not found``), and so would the build of release 1.0's views
  for the abstract check. The bound is now set only where the netlist has that synchronizer.
* R67, both levels: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` on a clean checkout of
  4790271, with an empty build folder. SIGNOFF PASS for the lane (28 checks) and the top (30),
  with every figure as recorded in R65. Scan shift through every chain, the four-state runs,
  Gray buses, clocks, the shares, the hand-off and its check passed, and flat timing failed:

  ::

    check_flat_timing: FAIL func slow (2) port group rx_flit: setup slack -45.0 ps
       -45.0  top                      u_rx_checker.out_valid$_DFFE_PP_/QN -> rx_flit_valid
        17.0  top                      rx_flit_ready -> u_rx_checker.u_out_gate.u_icg/ENA

  Flat timing counts the rx_flit budgets from the mean core clock arrival over the whole block,
  where the top's sign-off counts them from the top's port registers and reads the path as met.
  ``out_valid`` is an SDFHx1 whose QN drives, besides its port gate, a BUFx4 60 um away
  (``eco_enable_buffer36501``) that the closing ECO puts halfway to the rebuilt output gate
  enable, so the flop's output has 19 fF and 305 ps of slew and takes 211 ps from its clock. The
  miss is listed in ``tb/pending``. Placing that buffer next to its driver, or giving the flop a
  larger size, needs a new layout, which was not run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R60)
     - Release 1.3 (R67)
   * - Lane cells, area, power
     - 11,857, 2,479.4 um2, 5.062 mW
     - 12,008, 2,482.2 um2, 5.097 mW
   * - Lane setup, hold
     - +16.6 ps, +13.1 ps
     - +17.4 ps, +11.1 ps
   * - Top cells, area
     - 59,240, 8,962.5 um2
     - 60,298, 9,076.7 um2
   * - Top setup, hold
     - +36.3 ps, +10.3 ps
     - +28.3 ps, +12.9 ps
   * - Top clock slew at TT
     - 53.2 ps
     - 41.7 ps
   * - Hold cells, lane and top
     - 523 and 5,379
     - 485 and 6,148
   * - Block cells, power
     - 154,096, 158.10 mW
     - 156,362, 159.10 mW
   * - Flat timing, setup (func, SS) and hold
     - +28.0 ps, +13.7 ps
     - -45.0 ps, +14.3 ps
   * - Mutants caught, top and lane
     - 28 and 19, 26 and 17
     - 29 and 19, 26 and 17

Not run or not checked
----------------------

* No layout with the flat timing miss mended was made in these runs. The mend and its runs are
  in ``runs/port_timing.rst`` (R68, R69).
* The sign-off of releases 1.0 and 1.1 (``make signoff-release-1.1``) was not run again. Its
  files changed only where release 1.3's settings switch the new steps on, in comments, and in
  the pending list, and CI's early sign-off of release 1.0's top passed on 4790271.
* The crossing check does not judge the port gates (above); the bench's edge check stands in.
* ``make cell-classes-recovery`` stopped on the lane of R65, whose tree stage logs a third hold
  repair (one cell, inside the setup repair) that the report's step list did not name. The list
  now names it, and on R67's layouts the report counts 485 hold cells in the lane (184, 1 and
  172 at the tree, 128 at global routing) and 6,148 at the top.
