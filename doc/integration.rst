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
  0.192 um above the height of the lane row, so that the bus crosses the strip above the lanes. The bus belongs to the neighbouring port group and passes through two
  registers without reset.

Clocks and resets
-----------------

* ``cfg_clk`` must be ``core_clk`` divided by two, with rising edges aligned. The two are timed
  together and no synchronizer lies between them.
* ``rx_clk[i]`` and ``tx_clk`` are asynchronous to each other and to ``core_clk``.
* Every reset is active low and may be asserted asynchronously. Each must be held for at least
  50 ns.
* ``scan_mode`` and ``scan_en`` must be 0 in functional operation.

Power
-----

The IR limit is shared as 0.5% inside each lane and 2.5% at the top. The top's grid was
designed for bumps at a 50 um pitch with 16 um pads, with supply entering along the M9 straps
under each pad. That pitch and pad size are an assumption of this block: a coarser bump map needs
the drop to be checked again. Each SRAM is counted at 6 mW.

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

GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and SDC of both levels, the pin orders and
the Gray pointer bus report are built by ``make`` into ``build/handoff``, with a SHA256SUMS file.

* The top's GDS holds the lane's own GDS in each of the eight lane instances.
* Each Liberty view was written from the routed layout and its extracted parasitics, one corner
  in a session of its own, from constraints without the ports' driving cell. The top's views time
  the functional mode only.
* The constraints source the sign-off command's helper for port budgets (``sdc.tcl`` of the
  ``signoff`` installation), which is not part of the package.
* The SRAM has a typical view only, so every figure through it is an estimate.
* The pin order lists each signal pin with its edge, layer and position, in order along each
  edge.
