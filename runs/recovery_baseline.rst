Release 1.1 baseline by level, unit and class
=============================================

Release 1.1 (R43, commit cbdda02) places the patched lane eight times under the link ECO top.
We counted both routed layouts by class and unit and joined every instance with the workload
power of its sign-off run, as the baseline for later area and power work. The inputs are the
layouts ``pcs_top/results/asap7/pcs_top/link_epoch/6_final.odb`` and
``pcs_lane/results/asap7/pcs_lane/elastic_reset/6_final.odb`` and the power tables and reports
of ``signoff/pcs_top_link_epoch`` and ``signoff/pcs_lane_elastic_reset`` in the build folder.

How it is counted
-----------------

``make breakdown`` (``scripts/breakdown.mk``) runs ``scripts/report_breakdown.tcl`` on each
layout and ``scripts/breakdown.py`` on the two tables. Classes follow
``scripts/report_cell_classes.tcl``, with these changes:

* Synthesized cells are split into registers (the kit's flop masters), clock gates (ICGx) and
  logic. No lock-up latch (DLL, DHL) is placed at either level.
* Macros, fill, and taps and end caps are classes of their own. Like sign-off's
  ``placed_cells``, the totals leave them out.
* The lane's clock input and select buffers (``*_clk_input``, ``mux_select``) count as clock
  tree, its scan port buffers as port buffers.
* Hold cells are split by the mode of the repair that inserted them (next section). The old
  grouping by the pin that a chain ends at is kept beside it.

A cell named after the RTL belongs to the leading instance of its name (``u_tx_framer``). A cell
that the flow named (``_123_``, ``hold*``, ``rebuffer*``, ties) takes the unit that its output
cone reaches first: the named cells, macro pins and output ports at the nearest depth, the most
frequent unit among them winning. Cells that serve a lane's pins belong to ``u_laneN``, and those
that reach an output port first belong to the port (``port pt_out_data``).

Power is the sign-off workload run at TT. The top's table gives the lane rows no power, and
sign-off counts each lane with the 5.364 mW of the lane's own run. Each SRAM row holds its
Liberty power (3.03 mW), and sign-off adds the 6.0 mW per macro of ``power.macro_mw`` in the
limits. The script rebuilds ``power_mw`` in the same way and fails unless cells, area and
power all match both reports within 0.5%. All six figures matched exactly::

  lane   placed_cells        14171.000      14171.000  ok
  lane   power_mw                5.364          5.364  ok
  top    placed_cells        70185.000      70185.000  ok
  top    power_mw              162.862        162.862  ok

The SRAM figures rest on the typical-only macro model and the 6.0 mW allowance, so they are
estimates, and so is the block total.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Power (mW)
     - Leakage (mW)
   * - lane
     - 14,171
     - 2,665.9
     - 5.364
     - 0.0057
   * - lanes x8
     - 113,368
     - 21,326.8
     - 42.909
     - 0.0454
   * - top's own cells
     - 70,185
     - 9,672.1
     - 47.707
     - 0.0255
   * - SRAMs, Liberty (8 macros, estimate)
     -
     - 11,235.8 (outline)
     - 24.246
     - 1.0312
   * - SRAMs, allowance (estimate)
     -
     -
     - 48.000
     -
   * - block
     - 183,553
     - 30,998.9
     - 162.862
     - 1.1021

The block matches the sign-off figure of 183,553 cells (8 x 14,171 + 70,185) and 162.9 mW.
Sign-off's ``leakage_power_mw`` of the top (1.057 mW) holds the top's cells and SRAMs only.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, lane
     - Cells, top
     - Area, lane (um2)
     - Area, top (um2)
     - Power, lane (mW)
     - Power, lanes x8 (mW)
     - Power, top (mW)
   * - registers
     - 4,557
     - 11,997
     - 1,668.7
     - 4,378.7
     - 2.595
     - 20.757
     - 15.638
   * - clock gates
     - 55
     - 5
     - 14.4
     - 1.3
     - 0.027
     - 0.217
     - 0.006
   * - synthesized logic
     - 5,245
     - 23,532
     - 587.5
     - 2,554.8
     - 0.930
     - 7.441
     - 4.393
   * - logic rebuilt by repair
     - 10
     - 1,110
     - 1.0
     - 154.2
     - 0.001
     - 0.007
     - 0.469
   * - placement buffers
     - 497
     - 21,032
     - 44.2
     - 1,543.3
     - 0.401
     - 3.210
     - 17.444
   * - port buffers
     - 311
     - 2,708
     - 30.3
     - 172.4
     - 0.295
     - 2.363
     - 1.508
   * - hold repair, func
     - 554
     - 5,763
     - 51.3
     - 456.6
     - 0.167
     - 1.337
     - 0.775
   * - hold repair, shift
     - 2,436
     - 1,664
     - 180.3
     - 99.3
     - 0.119
     - 0.951
     - 0.300
   * - hold repair, mode not logged
     - 0
     - 1
     - 0.0
     - 0.1
     - 0.000
     - 0.000
     - 0.000
   * - clock tree
     - 353
     - 802
     - 67.8
     - 164.1
     - 0.828
     - 6.625
     - 7.169
   * - scan enable tree
     - 146
     - 1,468
     - 20.1
     - 139.6
     - 0.000
     - 0.000
     - 0.000
   * - ECO cells
     - 1
     - 67
     - 0.1
     - 6.2
     - 0.000
     - 0.000
     - 0.005
   * - ties
     - 6
     - 36
     - 0.3
     - 1.6
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 14,171
     - 70,185
     - 2,665.9
     - 9,672.1
     - 5.364
     - 42.909
     - 47.707

Not in these rows: taps and end caps (1,238 in the lane, 17,234 at the top) and fill (15,454
and 173,686), which carry no power. Registers take 48% of the lane's power and 33% of the top's
own. At the top the placement buffers on the flit and pass-through buses (17.4 mW) draw more
than the registers, and the clock tree draws 7.2 mW.

Hold cells by mode and step
---------------------------

Every repair names its hold cells ``hold<N>`` from one counter, which only grows, also from one
stage session to the next (every stage's new cells are numbered above all earlier ones, and the
script checks it). A hold cell of the final layout therefore belongs to the first stage database
that lists it, and the steps of a stage take its new cells in counter order, each as many as its
log line ``Inserted N hold buffers`` reports. The script also checks that no name leaves a stage
and comes back.

.. list-table::
   :header-rows: 1

   * - Level
     - Step
     - Mode
     - Inserted (log)
     - In the final layout
     - Scan ends (old grouping)
     - Power (mW)
   * - lane
     - tree
     - func
     - 440
     - 439
     - 0
     - 0.143
   * - lane
     - tree
     - shift
     - 2,564
     - 2,436
     - 2,095
     - 0.119
   * - lane
     - global route
     - func
     - 115
     - 115
     - 0
     - 0.024
   * - top
     - tree
     - func
     - 4,256
     - 4,254
     - 0
     - 0.571
   * - top
     - tree
     - shift
     - 1,192
     - 1,192
     - 804
     - 0.202
   * - top
     - global route
     - func
     - 1,509
     - 1,509
     - 0
     - 0.203
   * - top
     - ECO
     - shift
     - 468
     - 468
     - 22
     - 0.099
   * - top
     - link ECO
     - shift
     - 3 + 1
     - 4
     - 0
     - 0.000
   * - top
     - link ECO, slew repair
     - not logged
     - none
     - 1
     - 0
     - 0.000

The assignment is exact for every cell but one:

* In each stage but the top's tree stage and the link ECO, the logged counts add up to the new
  cells of the stage database exactly (lane tree 440 + 2,564 = 3,004), so no cell was inserted
  and taken out within the stage, and the split by counter order is exact.
* The top's tree log has a third line, ``Inserted 1 hold buffers``, inside a setup pass that the
  repair then took back. Its stage database holds 5,448 new cells, 4,256 + 1,192, and the split
  falls on a gap of 3,521 counter values (``hold43199`` to ``hold46721``) that the setup passes
  used, so it is exact as well.
* The link ECO holds five new cells where its log counts four (3 and 1, both shift). The fifth
  (``hold54426``) is numbered between the two rounds and was inserted by the second round's slew
  repair, whose log line names no mode and gives no count. Its chain ends on a functional
  pin, but a shift-mode repair also pads such pins, so its mode stays unknown.

The route stage of the lane removed 129 of the tree's cells (1 func, 128 shift), and the link
ECO removed two of the top's tree cells as dead logic. The old grouping by end pin reads 895
functional and 2,095 scan cells in the lane, and 6,602 and 826 at the top (R28's 6,599 and 826,
three cells later). It differs from the mode because a shift-mode repair also pads D pins and the
lanes' ``phy_rx_data`` pins: 341 of the lane's 2,436 shift cells end on such pins, 388 of the
top's 1,192 from the tree and 446 of its 468 from the ECO.

Biggest units
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Area (um2)
     - Power (mW)
   * - lane
     - ``u_block_lock``
     - 3,074
     - 390.1
     - 1.445
   * - lane
     - ``u_deskew_fifo``
     - 5,486
     - 1,141.5
     - 1.325
   * - lane
     - ``u_tx_fifo``
     - 2,831
     - 608.7
     - 0.945
   * - lane
     - ``u_elastic_buffer``
     - 1,503
     - 329.8
     - 0.563
   * - lane
     - ``u_tx_scrambler``
     - 659
     - 96.9
     - 0.478
   * - top
     - ``u_tx_framer``
     - 22,562
     - 3,555.3
     - 15.768
   * - top
     - ``u_pass_through``
     - 10,081
     - 1,077.7
     - 12.594
   * - top
     - ``u_rx_checker``
     - 10,851
     - 1,904.8
     - 4.535
   * - top
     - ``u_rx_framer``
     - 3,952
     - 586.7
     - 3.807
   * - top
     - ``u_replay_buffer`` (cells, SRAMs apart)
     - 6,203
     - 756.9
     - 3.174
   * - top
     - ``u_rx_crc``
     - 4,897
     - 697.7
     - 2.702

``breakdown.txt`` in the breakdown folder holds the full tables, with leakage and every unit.

What was run and what was not
-----------------------------

* ``make breakdown`` ran with the release files above, one layout session of four threads for
  each stage list and each level.
* The lane's stage databases of R43 (``base/4_1_cts.odb``, ``base/5_1_grt.odb``) were replaced by
  a later build of the lane while this was counted. Their hold lists had been taken before, and
  a list is kept when its database is gone, so the lane's figures rest on those lists and on the
  R43 logs.
* The lane's own ECO log was overwritten by the top's link ECO (both use
  ``apply_patch.tcl.log``). The lane ECO added no hold cell (one ``eco_reset_`` cell in, one cell
  out), which the databases show without its log.
* The script was shown to fail on a bad input: a lane table cut short at a line end, and
  another cut inside a line, both exit 1 (``cut short, the closing count is missing or wrong``).
  A table cut short in its fill rows would otherwise pass, because fill may be missing from
  either side, so the layout script closes each table with its row count.
* No timing was run, so the mode of ``hold54426`` was not checked on its path.
