Top first route
===============

This run took ``pcs_top`` from its placed database through the clock tree, the timing repair
after the tree and global routing. Detailed routing was not run, because global routing still
ends with 42 tracks of overflow. The back end of the top is in ``flow/pcs_top/backend.mk``,
``cts.tcl``, ``cts_repair.tcl`` and ``route.tcl``, and ``make route-top`` runs it from the placed
top. Timing figures are placement or global-route estimates at SS and FF in func mode.

Overflow at the lane row
------------------------

The trial global route of the placed top had 198 tracks of overflow, 192 of them just north of
the lane row. The nets on those edges showed the cause. The placer had filled the 9 um channels
between the lanes with framer and CRC logic (the ``tx_lane_data`` drivers of lane 4 stood at
x = 248 um, y = 106 to 127 um, deep in the channel between lanes 4 and 5). Every net of that
logic left its channel through the mouth at the lane tops, and nets between two channels had to
go round the lane in between, since the lanes leave the top only M7, which is vertical::

    V 17 22 5 253.65 143.07   chan4-5 mouth, capacity 17, usage 22
    V 27 30 3 210.33 142.50   chan3-4 mouth
    H  9 12 3 125.40 143.07   lane 1 north-east corner

A hard placement blockage now covers each channel from the lane bottoms to the lane tops. It
starts 0.2 um beyond the row cut beside each lane, because the end caps there must not lie under
it. That removed all vertical overflow.

Two further faults came out once the channels were empty:

* The pass-through missed by 255 ps at placement and by 630 ps at global route. Synthesis puts an
  inverter between the two stages of every bit (the scan flops give QN only), and these 513
  inverters were placed anywhere. One bit ran from the west stage to x = 233 um, back to
  x = 55 um and up to y = 242 um before it reached the east stage. The inverters now join the
  east stage's region.
* The pass-through pins were spread over the whole core height, so that bits with pins beside
  the lanes had to climb to the strip above the lanes and come down again. The pins now stand
  above the lane row only, on M4 every 0.192 um, as the specification's floorplan has the bus
  cross the strip and the SRAMs.

The rest of the overflow lies on the horizontal layers of the strip between the lane tops and
the SRAMs (7.8 um), one to three tracks over on each edge, with free tracks on every edge. The
top's global routing keeps 15% of M2, M4 and M6 in reserve there in place of the platform's 25%.

.. list-table:: Placed top, trial global route with the platform's 25% reserve
   :header-rows: 1

   * - Step
     - Overflow (tracks)
     - Vertical
     - core_clk at placement (ps)
   * - as placed before
     - 198
     - 152
     - +20.9
   * - channels blocked
     - 249
     - 0
     - -255.4 (pass-through)
   * - inverters with the east stage, pins above the lanes
     - 200 (M2 59, M4 42, M6 99)
     - 0
     - +16.4

Clock tree
----------

The top's tree is built in one call with the lanes' clock pins as sinks. The lanes come in as
views of the routed lane with propagated clocks (``make lane-routed-views``), whose clock pins
carry the lane's insertion delay (core_clk 281 to 313 ps at SS, 166 to 202 ps at FF). The tree
builder puts the lane pins that much earlier than the top's own registers. The SRAM clock pins
are taken off the clock before the tree is built and joined to the leaf net of the nearest
register on the same clock afterwards. The tree uses BUFx4, BUFx8 and BUFx12 in LVT with a skew
bound of 30 ps and the clock wire values of M5.

.. list-table:: After the tree, placement estimate
   :header-rows: 1

   * - Clock
     - Top registers SS / FF (ps)
     - Top skew SS / FF (ps)
     - Lane pins SS / FF (ps)
     - Latest top register SS (ps)
   * - core_clk
     - 458.6 to 492.6 / 263.1 to 293.8
     - 34.0 / 30.7
     - 171 to 203 / 102 to 124
     - 527.3
   * - tx_clk
     - 442.5 / 270.1
     - 0.9 / 0.9
     - 226 to 267 / 131 to 160
     - 473.0
   * - cfg_clk
     - 227.7 / 127.1
     - 1.1 / 1.1
     -
     - 246.4

With the lane's own insertion added, the lane registers on core_clk sit at about 480 to 515 ps at
SS, within about 30 ps of the top's mean of 466 ps. rx_clk reaches the lane pins at 29 to 36 ps,
about 250 ps at the lane registers against the 350 ps limit.

Timing repair
-------------

After the tree the constraints are read again with propagated clocks, and the repair runs at SS
and FF together, then hold in shift mode in scenes of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk SS (ps)
     - Setup cfg / tx / rx SS (ps)
     - Hold SS / FF (ps)
     - Overflow (tracks)
     - Hold buffers
   * - tree and repair
     - +6.4
     - +91.7 / +193.4 / +357.2
     - +52.0 / +15.5
     -
     - 10,221 func, 4,222 shift
   * - global route and its repairs
     - +13.5 (flow), -156.3 (read alone)
     - +98.6 / +122.3 / +353.7
     - +45.6 / +9.0
     - 42 (25 after the first pass: M2 7, M4 9, M6 9)
     - 5,799

At global route the top's core_clk registers spread from 485.8 to 544.5 ps at SS (58.7 ps) and
from 278.1 to 326.5 ps at FF (48.5 ps), and the latest reaches 584.2 ps at SS.

The flow's last setup figure at global route counts on the routes held in that session. Read
alone from the saved database, the same layout gives -156.3 ps on 66 endpoints, all on the
pass-through (bits 112 and 344) and on the TX CRC sum (``p_sum_low_q`` to ``first_crc_q``).

The repair of global routing first inserted 21,326 buffers on 16,782 nets (its report counts
9,491 nets into or over the lanes as needing sharper edges against crosstalk), which raised the
overflow to 1,616 tracks, and the timing repair then took 11,733 buffers out. The 42 tracks that
are left lie between x = 125 and 151 um and y = 144 and 201 um, in the gap between the first two
SRAM columns and over the row 0 SRAM of the second column.

Attempts that failed
--------------------

* A blockage of 40% density over the strip above the lanes stopped detailed placement twice:
  the deskew release cells did not fit, and without that region every tap cell and end cap
  under the blockage failed the placement check.
* Hard blockages over the three gaps between SRAM columns gave -48.7 ps at placement, and the
  repair of global routing then inserted 232,600 buffers before global routing stopped on
  congestion.
* The SRAMs one grid step higher (a strip of 12.15 um) met at placement (+33.8 ps) and after the
  tree (+17.2 ps) and left 22 tracks after the first global route, but the repair of global
  routing then inserted 326,035 buffers and detailed placement stopped at over 100%
  utilization. This is the same runaway as with the gap blockages, so its cause may lie in that
  repair rather than in either change. Both were taken back without a diagnosis.
* A reserve of 15% on every layer left 170 tracks after the repairs of global routing, against
  42 with the vertical layers at 25%.
* With crosstalk taken out of the timing aim, the repair still buffered 9,509 nets over the
  lanes, setup ended at -101.6 ps and 57 tracks were left.

Not done or not checked
-----------------------

* Global routing is not clean (42 tracks), so detailed routing, fill and the DRC count were not
  run.
* cfg_clk reaches its registers about 240 ps before core_clk, although the two are timed as
  related clocks. Setup and hold pass, but the trees are not balanced against each other.
* Insertion of core_clk at global route reaches 584 ps at SS against the 600 ps limit.
* The clock figures come from a session of our own, because ``scripts/report_clocks.tcl`` names
  the lane's clocks. Lane register arrivals are pin arrivals plus the view's insertion delay,
  which makes them estimates. No sign-off check was run on the top.
* The lane views rest on a routed lane built from the lane flow as it stood in the working tree,
  with wires estimated from placement.
