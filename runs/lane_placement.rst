Lane placement
==============

Run R04 placed the lane on its floorplan of 30.78 x 134.73 um (58.0% at the floorplan, 59.9%
placed after scan flops, buffers and taps) and ran one round of timing repair. It used the
files of commit 33cefc3, built from a clean checkout by the CI target.

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack (ps)
     - TNS (ps)
   * - rx_clk
     - +404.5
     - 0
   * - tx_clk
     - +117.9
     - 0
   * - core_clk
     - +41.2
     - 0
   * - hold (SS)
     - +18.2
     -

The worst core_clk path runs from the deskew FIFO's head register to ``rx_lane_data``, and the
worst tx_clk path from ``tx_lane_start`` to the registered ``phy_tx_data``. The receive
registers sit at a mean height of 28.8 um and the core registers at 83.0 um, as the floorplan
intends. The five scan chains hold 909 or 910 flops. The placed netlist, with its scan flops and
buffers, was proved equivalent to the RTL with scan held off.

The Gray pointer buses, measured on the placed lane, are at most 146 ps long at SS and 67 ps at
FF, with a bit-to-bit skew of at most 41 ps (SS) and 16 ps (FF), against limits of 800 ps and
250 ps. These figures have no clock tree and no routed wires yet.

Not run: clock tree, routing, hold at the fast corner, shift mode.
