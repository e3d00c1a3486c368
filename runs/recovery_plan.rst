Release 1.2 plan: area and power recovery
=========================================

Release 1.2 lays out both levels again with release 1.1's function (the RTL with the patches in
``eco/``), in the same outlines and with the same pins, pin order and LEF. It removes cells and
power where the repair put them in for a cause that the layout can avoid. The baseline is
release 1.1 as signed off in R43 (`release 1.1 baseline <recovery_baseline.rst>`__).

.. list-table:: Baseline (R43)
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Workload power (mW)
     - Hold cells, func
     - Hold cells, shift
     - Placement buffers
   * - lane
     - 14,171
     - 2,665.9
     - 5.364
     - 554
     - 2,436
     - 497
   * - top's own cells
     - 70,185
     - 9,672.1
     - 47.707
     - 5,763
     - 1,664
     - 21,032
   * - block
     - 183,553
     - 30,998.9
     - 162.862 (SRAMs estimated)
     - 10,195
     - 21,152
     - 25,008

Hold cells are counted by the project's own classification (``make breakdown``): by the mode of
the repair step that inserted them. The block's power is the top's sign-off figure, which counts
each lane with its own run and each SRAM at its Liberty power plus the 6 mW allowance.

Causes and fixes
----------------

Each fix is in release 1.2's own settings and scripts (``flow/recovery``), so the released
builds are unchanged. The savings are the plan's estimates, from the baseline's counts and the
causes below.

Lane shift hold
~~~~~~~~~~~~~~~

Cause. The lane's 4,547 scan flops are stitched after the first placement, in row bands domain
by domain, and never again. After the tree a link joins flops on different leaves, behind
different clock gates (30 deskew entries, 8 elastic buffer entries and 16 transmit FIFO entries
each have one) or on different trees. In shift mode scan_clk also reaches the rx and tx muxes at
the south edge over an unbuffered wire the height of the lane (141 ps of slew at FF in R43), so
the rx tree runs 67 ps behind the core tree. The shift repair then padded every such link, and
the D pins of the rx port registers, which shift mode times against the mean scan clock.

Fix.

* After the tree the chains are stitched again by domain, clock gate and leaf, as the top's
  already are (``flow/recovery/scan_restitch.tcl``).
* Where a link leaves its clock gate's branch or domain, or jumps more than 40 um between
  leaves, the bit passes a lock-up latch (DLLx1, transparent while its clock is low) clocked by
  the launching flop's leaf. The capturing flop then sees the new bit half a scan period
  (2.5 ns) after the launching edge, which covers any skew between the branches. A link from or
  to a synchronizer stage gets no latch, because such a stage may feed nothing but its next
  stage and the chain.
* The scan_clk feed is routed on M5 and M6, and a BUFx12f between the two south muxes drives
  their scan inputs.

Plan: about 64 latches a lane, and the shift hold cells fall from 2,436 to about 250, which are
left at the scan inputs and at links inside a branch. Saving about 2,100 cells, 160 um2 and
0.1 mW a lane, 17,000 cells in the block.

Lane functional hold
~~~~~~~~~~~~~~~~~~~~

Cause. The lane's hold repair used only BUFx2 and BUFx4 (12 to 17 ps at FF), because the
platform's ``*xp*`` pattern bars the kit's delay cells with the weak cells. The top already
frees them from the tree on.

Fix. From the tree on the lane may use HB1xp67 to HB4xp67 (13 to 42 ps at FF for the area of a
BUFx2 to BUFx4). The port buffers of ``phy_rx_data`` and ``tx_lane_data``, which drive their
capture registers alone, become HB4xp67 before the hold repair. Plan: functional hold cells from
554 to about 450.

Top shift links
~~~~~~~~~~~~~~~

Cause. The top's chains are stitched by leaf after the tree, but links still cross between
clock gate branches and between distant leaves, most of them between the pass-through's two
stages, which stand 330 um apart (453 cells at scan inputs of ``u_pass_through`` in R43).

Fix. The same lock-up latches as in the lane, at branch changes and at jumps over 40 um. Plan:
about 60 latches, and the hold cells at scan inputs from about 800 to about 150.

Top inputs with a minimum delay of 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. The flit and pass-through inputs change at the mean clock arrival of their registers and
reach them through one port buffer. Each bit needs about 60 ps at FF against the capture clock's
skew and derates, which took three cells a bit (the port buffer, resized to HB1xp67, and two
delay cells). The budgets are locked.

Fix. Where a port buffer drives its capture register's D pin alone, it becomes HB4xp67 before
the hold repair (``flow/recovery/port_delay_cells.tcl``), if its wire spans 40 um or less, since
a delay cell reaches the slew limit at about 80 um. The cell costs 70 to 120 ps at SS, within
the setup budgets of these inputs. The PHY data, captured behind the lanes' pins, is treated the
same way at the top. Plan: about 750 of the 1,027 flit and pass-through ports qualify, one hold
cell fewer on each.

Pass-through repeater plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. Each of the 513 bits crosses about 334 um from the middle of the west stage region to
the inverter in the east stage region. The timing-driven placement and the placement repair
estimate every signal wire at 32.3 ohm/um and 0.173 fF/um, an M2 and M3 figure, while the
crossing routes on M4 and M6 (20.3 and 11.9 ohm/um, about 0.18 fF/um). The repair buffered it
about 13 times a bit (6,812 placement buffers in the pass-through, R43), and on the slowest
bits the chain wandered (the placement of R46 missed setup by 149 ps on ``east_data``).

Plan. Three BUFx4f_ASAP7_75t_R a bit: one in the first stage's own region, at its east side,
and two in columns 10 um wide in the channels between SRAMs nearest to a third and two thirds of
the crossing (x = 170 and 250 um), all at the bit's own height. The segments from the first
repeater are 115, 80 and 123 um. The first stage's flop can't drive the 120 um to the first
channel itself: with 24 fF its slew reaches 288 to 353 ps at SS against the kit's 320 ps. With a drive of about 1.4 to 2 kOhm at SS, a 123 um segment on
M6 has an Elmore delay of about 2 x 24 + 1.5 x 12.5 = 67 ps plus 25 ps in the cell (118 ps under
the placement estimate), so the crossing takes about 300 ps of the 750 ps that the
stage-to-stage path has. The repeaters and their wires are kept from the placement and tree
repairs (dont_touch), so every bit keeps the plan, and the ECO may size them where a segment
breaks the slew limit on extracted parasitics. The bus takes no M7: it runs on M4 above the SRAMs and on M6 over them, as in the
floorplan's track count, and M7 stays with the straps over the lanes.

Saving: about 5,000 cells net of the 1,539 repeaters, and a share of the pass-through's
12.6 mW, most of which the placement buffers drew.

Not in this plan
~~~~~~~~~~~~~~~~

* The checker's transfers between its clock gates' branches and the lanes' ``rx_lane_data``
  into the framer (about 2,900 hold cells in R28). The tree builder already balances gated
  branches against the tree that feeds them. A trial that let it copy clock gates next to their
  registers (R47) gave the same 4,737 hold cells after the tree, so this release has no fix.
* The flit buses. ``tx_flit_data`` fans out from the framer's input buffer to eight lanes and
  the CRC slices, and the framer's 5,480 placement buffers are left as they are.
* The SRAM data inputs (about 270 hold cells), whose hold rests on the typical-only model.

Goals
-----

The review of the plan (design review, section on release 1.2) found that the top's savings
above add up to about 63,300 cells, not the 60,500 first written here, and the lane's latches
add 14 um2 and about 0.045 mW. The goals were set before R50 from this plan and checked against
the routed layouts of R49. They stand in release 1.2's sign-off configurations (``signoff/pcs_lane_recovery.toml``
and ``signoff/pcs_top_recovery.toml``), each with its plan figure in a comment. The top's power
goal is the block's power, which sign-off reports at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Plan
     - Goal (at most)
   * - lane cells
     - 14,171
     - 11,900
     - 12,200
   * - lane cell area (um2)
     - 2,665.9
     - 2,480
     - 2,550
   * - lane workload power (mW)
     - 5.364
     - 5.2
     - 5.36
   * - top cells
     - 70,185
     - 60,500
     - 62,500
   * - top cell area (um2)
     - 9,672.1
     - 8,950
     - 9,300
   * - block workload power (mW)
     - 162.86
     - 155.0
     - 162.8

The aims of the release are hold cells at most half of release 1.1's at each level (1,495 in
the lane, 3,714 at the top), and block cells and power below 183,553 and 162.9 mW. The plan
meets the lane's hold aim and both block aims. It does not reach the top's hold aim: the fixes
above remove about 1,400 of its 7,428 hold cells, and the rest sit at the causes that this
release leaves open.

Margins
-------

Setup and hold at each level are to stay at or above release 1.1's (lane +21.6 and +9.3 ps,
top +34.1 and +10.2 ps). The repeaters are dont_touch, so the top's ECO can't speed up a slow
crossing. Any margin that the new layouts give up is named in the run record with what it
bought.

The top gives up 6.4 ps of setup slack (+27.7 ps against +34.1 ps) for the hold repair of misses
only at its tree and route stages (R53), which took 2,254 hold cells out of the routed top
(7,736 to 5,482) and the block's workload power from 157.88 to 157.79 mW. With fewer hold cells
placed early, the ECO repairs more ends on extracted parasitics, and on the worst path, the
pass-through crossing from ``west_data[56]`` to ``east_data[56]``, it sized one repeater into a
delay cell. This paragraph was written after R53 and R54 had shown the loss; the plan did not
foresee it. The top of the final release run (R60), built with the final lane's views, holds
+36.3 ps and +10.3 ps, at or above release 1.1's.

The lane gives up 5.0 ps of setup slack (+16.6 ps against +21.6 ps) on the ``cfg_marker_period``
crossing, for its clock power. That crossing is bounded from the core clock's mean arrival, and
its port buffer, load mux and register are at their fastest sizes, so only a faster core tree
wins the 5.0 ps back. The one that did (a BUFx16f root with BUFx16f leaves, R58) drew 0.28 mW
more a lane on the workload, 2.3 mW over the block. Release 1.2 keeps the released tree and its
0.28 mW a lane. The two delay cells that the lane's hold repair had put on the ``rx_lane_read``
input (R56) are gone, since the lane's repairs keep 25 ps of setup in hand. This was written
after R56 and R58.
