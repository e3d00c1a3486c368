Integration notes
=================

These notes are for the team that places ``pcs_top`` in the switch. The ports and registers are
in the Cicada-PCS interface note, and the budgets in the specification, section Port budgets.

Placement and pins
------------------

* The block is a rectangle of 419.63 x 250.29 um. Its north and south pins are on M5 and its
  west and east pins on M4, and its power is on M8 and M9.
* The PHY pins (``phy_rx_data``, ``phy_tx_data``, ``rx_clk``, ``rx_rst_n``, ``tx_clk``,
  ``tx_rst_n``) are on the south edge, each lane's group above the lane that uses it, in PHY
  lane order with lane 0 at the west.
* The flit streams are on the north edge above their lane slices. The AXI4-Lite port, the core
  and cfg clocks and resets, and the test pins are at the middle of the north edge.
* ``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge, on M4 every
  0.192 um above the height of the lane row, so that the bus crosses the strip above the lanes.
  The bus belongs to the neighbouring port group and passes through two registers without reset.

Clocks
------

* ``cfg_clk`` must be ``core_clk`` divided by two, with rising edges aligned at the block's pins.
  The two are related clocks: they are timed together and no synchronizer lies between them.
* ``rx_clk[i]`` and ``tx_clk`` are asynchronous to each other and to ``core_clk``.
* ``scan_clk`` runs at up to 200 MHz in shift mode only and is stopped (held at 0) in functional
  operation.

Each clock's tree inside the block starts at its pin. The chip's tree must deliver each clock to
the pin early by the block's own latency below, so that the port budgets, which count from the
mean arrival at the port registers, line up with the chip's registers. Figures are from the
routed block, flat, with each lane's routed netlist and parasitics (``make block-checks``).

.. list-table:: Clock latency inside the block (ps, from the block pin, release layout, R29)
   :header-rows: 1

   * - Clock
     - Mean at SS
     - Latest at SS
     - Mean at FF
     - Latest at FF
     - Limit on the latest
   * - ``rx_clk[i]``
     - 243
     - 269
     - 137
     - 152
     - 350
   * - ``tx_clk``
     - 388
     - 447
     - 238
     - 285
     - 600
   * - ``core_clk``
     - 487
     - 546
     - 285
     - 323
     - 600
   * - ``cfg_clk``
     - 318
     - 342
     - 186
     - 200
     -

Skew over the whole block is 38 ps on ``core_clk`` at SS (100 ps allowed across partitions), and
the port registers of each clock lie within 20 ps of their mean. ``scan_clk`` reaches the top's
flops through the top's clock muxes and the lanes' flops through a tree of its own that is
balanced on the lanes' insertion delay.

Resets
------

The four reset domains are ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n`` and ``rx_rst_n[7:0]``,
each active low. A reset may be asserted asynchronously, alone or together with others, in any
order, and must be held for at least 50 ns (four periods of the slowest clock that it reaches,
plus the far side of each FIFO). A typical start-up is:

#. Hold every reset low with all clocks running for at least 50 ns.
#. Release ``cfg_rst_n`` and program the registers (the lane enables, MARKER_PERIOD and the
   timeouts) while the others are held.
#. Release ``tx_rst_n``, ``rx_rst_n[7:0]`` and ``core_rst_n``. The port starts the link from
   INIT on its own.

Step 1 is a cold start, since ``core_rst_n`` and ``cfg_rst_n`` are low together for at least one
whole ``core_clk`` cycle. Power-on must always be one, and so must the return to functional mode
after scan shift. In release 1.1 a cold start sets the link epoch to 0, and the port then takes
nothing from the line for 1,023 ``core_clk`` cycles (963 ns) after the core reset's release, so
that no flit sent before the cold start is taken after it. The line's round trip, through both
ports, both PHYs and the channel, must stay below that. A port of this design takes about 70 ns
of it each way round, so about 800 ns are left for both PHYs and the channel in both directions.
A cfg reset released at least 6 ``core_clk`` cycles before ``core_rst_n`` falls, or a core reset
released at least one cycle before ``cfg_rst_n`` falls, are two separate resets and keep the
epoch.

What one domain's reset alone does at the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - ``core_rst_n``
     - ``tx_flit_ready`` and ``rx_flit_valid`` are low. ``phy_tx_data`` is zero from 16
       ``tx_clk`` cycles in, so the far end loses lock, and the link starts from INIT after
       release. The AXI4-Lite port and the pass-through carry on.
   * - ``cfg_rst_n``
     - The AXI channels are neither ready nor valid, and the registers return to their defaults.
       The lanes see themselves disabled, so ``tx_flit_ready`` is low, the link goes down and
       comes back, and lost data flits are replayed. The pass-through carries on.
   * - ``tx_rst_n``
     - ``tx_flit_ready`` is low and ``phy_tx_data`` is zero from 16 ``tx_clk`` cycles in. After release each lane sends its
       marker first, the far end relocks and the lost flits are replayed.
   * - ``rx_rst_n[i]``
     - Lane i hunts again and the flit in progress is discarded. After it relocks, the lost flits
       are replayed. Other lanes and ports are not affected beyond the retry.

The pass-through (``pt_in`` to ``pt_out``) has no reset at all. It delays its bus by exactly two
``core_clk`` cycles in every cycle, also during every reset. The specification, section Resets,
gives the full effect inside the block.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 52: 5 in each lane (``scan_in[0:39]``, ``scan_out[0:39]``, lane i on ports 5i to 5i+4)
       and 12 at the top (``scan_in[40:51]``, ``scan_out[40:51]``)
   * - Chain lengths
     - 909 to 910 flops in a lane, 997 to 998 at the top
   * - Shift clock
     - ``scan_clk``, 200 MHz at most, with the tester's inputs and outputs at 0 to 1 ns of its
       mean arrival at the chain ends
   * - Shift mode
     - ``scan_mode`` = 1 and ``scan_en`` = 1; ``scan_mode`` puts ``scan_clk`` on every
       functional clock through each level's clock muxes
   * - Functional mode
     - ``scan_mode`` = 0 and ``scan_en`` = 0, ``scan_clk`` = 0

Release 1.1 adds the ten flops of the link start's quiet counter as plain flops off the chains,
so that the chains, their lengths and their ports stay as in release 1.0. The counter is loaded
at the cold start that must follow scan shift.

The chains invert (the scan flops have only QN). ``make scan-shift`` flushes every chain through
the routed netlists and lists each chain's length and inversion. Capture mode, the reset
synchronizers (which stay off the chains) and test patterns are not part of this delivery.

Power
-----

The static IR limit of 3% per rail is shared as 0.5% inside each lane and 2.5% at the top, since
the drops add. The routed block reads 0.29% in the lane and 1.68% at the top (the worse rail),
so 1.97% together (release run R29). The sign-off's power on the workload run is 5.39 mW for a
lane and 163.7 mW for the whole block, of which 115.4 mW is in the eight lanes and the eight
SRAMs. Each SRAM is budgeted at 6 mW for IR drop. The SRAM's figures come from its typical-only
model and are estimates.

The top's grid was designed for bumps at a 50 um pitch with 16 um pads, with supply entering
along the M9 straps under each pad. That pitch and pad size are an assumption of this block: a
coarser bump map needs the drop to be checked again.

The M9 straps run north to south, 2 um wide, one of each rail every 10 um, with VSS from
x = 9.32 um and VDD from x = 14.32 um (from the die's south-west corner). The bump map that the
sign-off assumes is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres x (um)
     - Bump centres y (um)
     - Bumps
   * - VDD
     - 19.32 + 50 i, i = 0 to 7
     - 25 + 50 j, j = 0 to 4
     - 40
   * - VSS
     - 44.32 + 50 i, i = 0 to 7
     - 50 + 50 j, j = 0 to 3
     - 32

Each pad is centred on a strap of the other rail, so it covers two straps of its own rail, and
feeds them at points every 2 um over the pad's 16 um (``signoff/pcs_top_bumps.toml``, written by
``scripts/bump_sources.tcl``).

Deliverables
------------

``make`` builds the package into ``build/handoff`` with a SHA256SUMS file. Each level's folder
holds its GDS, LEF, netlist, SPEF, pin order, timing views and constraints, and the Gray pointer
bus report of the whole block stands beside the two folders.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corners
     - Use
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - func
     - SS, TT, FF
     - functional timing of the level as a block
   * - ``NAME_shift_slow.lib`` and the same for TT and FF
     - shift
     - SS, TT, FF
     - scan shift timing, with every ``scan_clk`` arc
   * - ``constraints/NAME_MODE_CORNER.sdc``
     - func, shift
     - SS, TT, FF
     - the level's own constraints as numbers, for the corner's Liberty

* The top's GDS holds the lane's own GDS in each of the eight lane instances.
* Each Liberty view was written from the routed layout and its extracted parasitics, one corner
  in a session of its own, from constraints without the ports' driving cell.
* The constraints were written by the timer from the routed database with the project's
  constraints applied and the clocks propagated, so every port delay already holds the clock's
  arrival at the port registers. They need no other file, and each corner has its own.
* ``make handoff-check`` reads the package alone in OpenSTA and compares worst setup and hold with
  the sign-off's, within 2% of the mode's shortest period. The package's SPEF is the router's
  extraction, which reads the top's worst setup path a few picoseconds worse than the sign-off's
  own extraction. The open timer passes no clock through the kit's clock gates when their test
  enable is held at 1, as in shift mode, so the check reads a run-time copy of the gates' Liberty
  without the conditions on their arcs. A chip team that times shift mode in that timer needs the
  same edit. The record is in the run notes on the hand-off package.
* In shift mode at the top, the lanes' functional clock pins are held at 0, so the paths that
  end inside a lane are timed by the lane's own shift sign-off and not at the top.
* The SRAM has a typical view only, so every figure through it is an estimate.
* The pin order lists each signal pin with its edge, layer and position, in order along each
  edge, and the CI floorplan check holds every pin to its edge and layer.

Changes in release 1.1
----------------------

Release 1.1 is made of two functional ECOs on the routed databases of release 1.0: one of the
top, for the link epoch, and one of the lane, for the elastic buffer's overflow at a core reset
alone. The SRAMs are the same, and so are the outlines, pins, LEFs and pin orders of both levels
(``make abstract-check-epoch`` compares them line by line). ``make handoff-epoch`` builds the
package into ``build/link_epoch/handoff`` with the same files as release 1.0.

.. list-table::
   :header-rows: 1

   * - Area
     - Change from release 1.0
   * - Ports
     - none
   * - Registers
     - no field is added or moved; CTRL.LINK_RESTART and the link start behave as the interface
       note gives for release 1.1, and a cfg reset alone no longer clears the link epoch
   * - Link start
     - a restart in INIT keeps the epoch; a cold start sets it to 0 and starts a quiet time of
       1,023 ``core_clk`` cycles; the link comes up that much later after power-on
   * - Lanes
     - a core reset alone no longer makes a lane raise a false overflow, hunt and relock; the
       lane's flags and counters are otherwise unchanged
   * - Cells
     - top: 74 added (10 of them flops off the scan chains), 21 removed, none moved; lane: one
       gate added and one removed in each lane, none moved
   * - Timing views
     - written again from the ECO layouts of both levels, one corner in a session of its own.
       Sign-off's worst func setup at SS is +34.1 ps at the top (release 1.0: +36.2 ps) and
       +21.6 ps in the lane (+22.6 ps); worst hold is +10.2 ps at the top (+12.3 ps) and +9.3 ps
       in the lane (unchanged). Flat timing of the whole block reads +27.5 ps of setup (func, SS;
       release 1.0: +29.8 ps). The hand-off check reads the new package alone within 2% of the
       mode's period of sign-off
   * - Power
     - on the workload run, 5.36 mW a lane (release 1.0: 5.39 mW) and 162.9 mW for the block
       (163.7 mW). The workload run of release 1.1 starts the link 1,023 cycles later and carries
       396.7 Gb/s against 397.1, so its activity differs; the difference was not split by
       cause

Changes in release 1.2
----------------------

Release 1.2 is a new layout of both levels with release 1.1's function, handed off from the
release run R60 (commit 782e2ac) by ``make handoff-recovery`` in ``build/recovery/handoff``:
GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF and stand-alone constraints of
both levels, with the pin orders, the Gray pointer bus report and checksums (36 files).
The hand-off check (``make handoff-check-recovery``) reads the package alone and agrees with
sign-off at every level, mode and corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.1
   * - LEF and pins
     - unchanged: the abstracts and pin orders of both levels equal release 1.0's line by line
   * - Scan chains
     - stitched again by clock leaf after the tree. The lane's five chains hold 909 or 910 flops
       and 63 lock-up latches (DLLx1, on the launching flop's leaf, transparent while its clock
       is low); the top's twelve hold 998 or 999 flops and 46 latches. The ten quiet-time
       flops of release 1.1 are now on the top's chains (11,985 scan flops). A latch adds no
       shift cycle, and the chains keep their lengths in flops
   * - Timing views
     - written again from the new layouts, one corner a session. Worst func setup at SS is
       +36.3 ps at the top and +16.6 ps in the lane; worst hold +10.3 ps and +13.1 ps. The lane's
       hold arcs at ``phy_rx_data`` are about 35 ps larger at FF than in release 1.1, because the
       lane keeps less of the PHY data's hold delay inside; the top holds the rest
   * - Power
     - on the workload run, 5.06 mW a lane (5.36 mW in release 1.1) and 158.1 mW for the block
       (162.9 mW), SRAMs estimated
   * - Cells
     - 11,857 a lane (14,171) and 59,240 at the top (70,185): 154,096 in the block (183,553)

Changes in release 1.3
----------------------

Release 1.3 mends four faults of release 1.2 at the ports and is a new layout of both levels,
handed off from the release run R69 (commit df6bec0) by ``make handoff-recovery`` in
``build/recovery/handoff``, with the same files as release 1.2's package. The hand-off check
reads the package alone and agrees with sign-off at every level, mode and corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.2
   * - Ports in reset
     - each flit and register port is closed by a register in its own clock at the first rising
       edge after its reset pin falls, and nothing may be taken at the ports before that edge at
       power-up (interface note, Clocks and resets)
   * - Lanes disabled
     - while every lane is disabled, a cfg reset included, the transmit path is held as in a tx
       reset: ``tx_flit_ready`` is low and the line restarts with a marker of count 0 about 70
       ``tx_clk`` cycles after a lane is enabled again
   * - MARKER_PERIOD
     - taken by the transmitter and every receiver together, while every lane is disabled or
       the core is in reset, so the typical start-up above brings the link up at the programmed
       period. A value written while the link runs is taken at the next core reset
   * - Replay timer
     - held from a rollback until the first replayed flit starts, so any REPLAY_TIMEOUT resends
       the oldest flit
   * - LEF and pins
     - unchanged: the abstracts and pin orders of both levels equal release 1.0's line by line
   * - Timing views
     - written again from the new layouts, one corner a session. Worst func setup at SS is
       +23.1 ps at the top and +17.4 ps in the lane; worst hold +12.9 ps and +11.1 ps. Flat
       timing of the whole block meets setup by 15.9 ps at SS
   * - Power
     - on the workload run, 5.10 mW a lane (5.06 mW in release 1.2) and 159.1 mW for the block
       (158.1 mW), SRAMs estimated
   * - Cells
     - 12,008 a lane (11,857) and 60,294 at the top (59,240): 156,358 in the block (154,096)

Estimated or not checked
------------------------

* Timing and power through the SRAMs rest on their typical-only model with doubled derates.
* IR drop assumes the bump map above. Dynamic drop, electromigration and crosstalk are not
  analysed.
* Capture mode, test patterns and the reset synchronizers' own test are not part of this
  delivery.
* Release 1.0 tops keep the epoch wrap (four link restarts in a row, each with every INIT lost)
  and have no quiet time, also when the far end is a release 1.1 top. A mixed link was not
  model-checked.
* Release 1.0 lanes can report a false overflow at a core reset alone, and then relock.
* The line's round trip against the quiet time is the integrator's to check.
