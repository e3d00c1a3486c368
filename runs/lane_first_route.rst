Lane first route
================

This run took ``pcs_lane`` from a fresh synthesis and placement through the clock tree, timing
repair after the tree, global and detailed routing, filler cells and the GDS, and then ran the
whole sign-off once on the routed layout. It used the placement settings and back-end hooks
that commit 7721448 holds (``flow/pcs_lane/backend.mk``, ``cts.tcl``,
``cts_repair.tcl`` and ``route.tcl``), and ``make route-lane`` rebuilds it from the placed lane.
Timing figures in the tables are from the router's own extraction at SS and FF in func mode,
unless a line says sign-off.

A rebuild from the committed files in a fresh build folder reached GDS in about a minute on four
threads, with no router violations, 6 tracks of global-route overflow on 5 edges at the end of
global routing, and a worst setup slack of -60.5 ps (TNS -221 ps), all of it on the reset clears
described below.

Clock tree
----------

The clock muxes had been placed at the north edge, where the scan pins pull them, so rx_clk ran
126 um from its south pin to its mux before any tree began. The hook moves each mux next to its
own clock pin before the tree is built.

We first built one tree per domain, each with its own buffers and skew bound. The tree builder
then treats the clock gates as sinks and does not balance the branches behind them, which gave
164 ps of spread on rx_clk and 196 ps on core_clk. Built in one call, the same trees spread by
43 ps and 56 ps (derates included), so the buffers (BUFx4, BUFx8 and BUFx12 in LVT) and the
30 ps skew bound are common to all three domains. What stays per domain is the wire layer
(rx_clk on M4 and M5, tx_clk on M5 and M6, core_clk on M4 to M6).

The first tree also put two buffers on the short net between each clock pin and its mux, one
for each mux input. That cost about 50 ps of latency and split the launch and capture paths
ahead of the mux, where the timer gives no common-path credit. The trees now start at the mux
outputs, and one buffer at each pin drives both mux inputs.

Timing repair after the tree
----------------------------

After the tree the constraints are read again, so that the port budgets count from the mean
clock arrival. The registered core outputs (``rx_lane_data``, ``rx_lane_marker`` and the other
flags) then missed by 6 to 9 ps::

    -5.9  u_deskew_fifo.head_data[13]$_DFF_P_/QN -> rx_lane_data[13]
    -5.5  u_deskew_fifo.overflow$_SDFF_PP0_/QN -> rx_lane_overflow

Their budget leaves 160 ps from the clock to the pin, and the scan flops were held at SDFHx1
(95 ps clock to output at SS) because every SDF cell is barred, so that only the scan swap
places one. A bounded useful skew (``repair_clock_tree -useful_skew 20``) closed these paths
on a repaired database, but not in the flow, where hold still failed when it ran. Letting the
repair size the SDFH flops after the tree closed all of them. In the final layout 141 of the
4,547 scan flops have another size or threshold.

The routing stage sets each domain's layers again on every net of its tree, because the range
given at the tree stage is not kept in the database. Before this the rx tree had leaves on M2
and M3 and some wire on M6. It now has no M6 wire.

.. list-table::
   :header-rows: 1

   * - Step (SS)
     - rx_clk insertion (ps)
     - core_clk insertion (ps)
     - core_clk worst setup (ps)
     - Failing endpoints
   * - first tree, mux moved
     - 284
     - 331
     - -5.9
     - 75
   * - tree from the mux outputs
     - 220
     - 293
     - -8.9
     - 70
   * - scan flops sized
     - 220
     - 293
     - met
     - 8
   * - routed, pin buffers added
     - 231
     - 300
     - +15.7
     - 8

The eight failing endpoints are all asynchronous clears of the reset synchronizers, described
below.

Routed result
-------------

Global routing had 146 overflowed tracks after its first pass and none at the end. The detailed
router ended with no violations. Cell area is 2,526 um^2 (64% of the core), with 554 hold
buffers added after the tree and 91 at global routing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Limit (ps)
     - Skew SS / FF (ps)
     - Worst port register from the mean SS / FF (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - rx_clk
     - 230.9 / 137.4
     - 350
     - 10.3 / 13.7
     - -4.1 / -1.7
     - +365.1
     - +22.9 (worst of both)
   * - tx_clk
     - 202.7 / 125.2
     - 600
     - 1.7 / 1.7
     - -1.0 / -1.0
     - +76.2
     - +23.4 (worst of both)
   * - core_clk
     - 299.7 / 176.4
     - 600
     - 10.9 / 11.1
     - -5.7 / +6.9
     - +15.7
     - +19.5 (worst of both)

The clock figures come from ``scripts/report_clocks.tcl``, which fails when a limit is broken.
On the placed database without a tree it failed as it should (rx_clk insertion 2,385 ps, skew
1,492 ps). The Gray pointer buses are at most 147 ps long with 45 ps of bit-to-bit skew at SS,
and 68 ps with 19 ps at FF.

The abstract and the slow, typical and fast timing views were written from the routed
database, each corner in a session of its own, with propagated clocks (clock to output of
``rx_lane_data[0]`` 324 ps at SS and 188 ps at FF). Their wires are placement estimates, so
the views are estimates.

Sign-off
--------

The whole sign-off ran once, on the routed layout before the pin buffers were added, and ended
``SIGNOFF FAIL``. Placement, structure, design, lvs, grid, equiv, rtl, parasitics, corners,
routing, exceptions, constrained, clocks, sdc and drc passed. The failures were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - bench, coverage, mutants, gatesim, power, ir
     - the bench does not build
     - ``fakeram_256x128`` is missing: the lane's bench takes ``sram_256x128`` and the lane's
       configuration names no macro for it
   * - crossings
     - 6 unlisted crossings, one qualified crossing seen at ``scan_out[3]``, reset structure
     - lock, lane number error and underflow into their synchronizers, and the rx reset pipe
       into the elastic buffer, have no crossing entry
   * - slack, recovery/func/SS
     - -0.2 ps, 2 of 10 endpoints
     - ``tx_rst_n`` to ``u_tx_fifo.u_read_reset_sync``, see below
   * - slack, hold/shift
     - -67 ps (SS, 26 endpoints), -61 ps (TT), -60 ps (FF, 71 endpoints)
     - ``scan_in``, ``cfg_lane_enable`` and ``cfg_marker_period`` into their first flops, which
       the repair never sees because it runs in func mode only
   * - electrical, slew
     - 382 ps against 320 ps at the scan inputs of the rx and tx muxes
     - the unbuffered scan_clk net ran the height of the lane once the muxes moved south
   * - electrical, port_buffers
     - 8 ports
     - three clock pins and five scan inputs met logic directly
   * - record
     - no row in ``runs/signoff.csv``
     -

The two electrical failures were mended after the sign-off run: scan_clk now has a BUFx12f at
its pin (123 ps at the far muxes) and every clock pin and scan input has its own buffer. The
layout was then routed again (no overflow, no router violations). That layout has not been
through sign-off.

The reset clears fail by construction. Each reset synchronizer clear is bounded at 800 ps with
``-ignore_clock_latency``, but the port's input delay (602 ps for ``tx_rst_n``, 470 ps for
``core_rst_n``) counts from the mean clock arrival, which the bound does not leave out. Once the
tree exists that arrival is 186 ps on tx_clk and 269 ps on core_clk at SS, which leaves 12 ps and
61 ps, before the recovery time, for a path that holds an input buffer and an OR gate. On the
final layout the router's timing gives -60 ps (recovery) and -23 ps (bound) for ``tx_rst_n`` and
-23 ps for ``core_rst_n``, and the pin buffers made it 20 ps worse. The bound needs to allow for
the input delay's reference latency.

Not run or not checked
----------------------

* Sign-off on the final layout with the pin buffers.
* Hold repair in shift mode.
* Timing views from extracted wires.
