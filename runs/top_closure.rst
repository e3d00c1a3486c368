Top closure: repair load and margins (R21 to R27)
=================================================

The signed-off top of R18 and R19 synthesized to 36,360 cells and placed 88,583, and met setup by
only 4.4 ps and the clock slew limit by 2.5 ps. We counted its cells by class, found why the hold
repair needed 26,702 cells and why the setup margin had fallen, fixed the causes in the flow, and
judged the fixes on scratch layouts (R21 to R26) before one ``make signoff`` from a clean
checkout (R27).

Cells by class
--------------

``make cell-classes`` (``scripts/report_cell_classes.tcl``) counts the routed top's own cells by
the names that each step gives its cells. Hold cells are split by the pins that their chain
reaches: a scan flop's SI pin, a lane's ``scan_in`` pin or a ``scan_out`` port make a scan path.
Cell area is each master's outline. Taps and end caps are counted here but not in sign-off's
``placed_cells``.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, R18
     - Cells, R28
     - Area (um2), R18
     - Area (um2), R28
   * - synthesized logic and registers
     - 35,242
     - 35,537
     - 6,893.2
     - 6,933.1
   * - logic rebuilt by repair
     - 1,281
     - 1,110
     - 192.6
     - 154.2
   * - placement buffers (slew, load, long wires)
     - 20,511
     - 21,031
     - 1,657.0
     - 1,543.0
   * - port buffers
     - 2,639
     - 2,708
     - 203.0
     - 172.4
   * - hold repair, functional paths
     - 17,405
     - 6,599
     - 1,416.1
     - 507.4
   * - hold repair, scan paths
     - 9,297
     - 826
     - 736.0
     - 48.4
   * - clock tree
     - 732
     - 802
     - 131.5
     - 164.1
   * - scan enable tree
     - 1,430
     - 1,468
     - 137.0
     - 139.6
   * - ECO cells and ties
     - 46
     - 51
     - 2.6
     - 3.0
   * - all but taps and end caps
     - 88,583
     - 70,132
     - 11,369.1
     - 9,665.1
   * - taps and end caps
     - 17,234
     - 17,234
     - 502.5
     - 502.5

The placement buffers stay large for a reason that no repair removes: the flit buses run
between the north edge and the lane row (about 200 um) and the pass-through crosses the whole
die west to east (420 um), 512 bits each, and the timing-driven placement buffers those wires
(``u_pass_through.west_data`` alone drives 3,800 of them). The synthesized logic grew by 295
cells in the re-stitch and the ECO, which take their cells from the same names.

Hold repair: where the cells went and why
-----------------------------------------

In R18 the hold cells came from five repairs: 9,054 (func) and 4,277 (shift) after the tree,
5,265 after global routing, and in the ECO 4,737 (shift) and 3,369 more with no miss left. Tracing
each chain of hold cells from its source to its sink gave these groups:

.. list-table::
   :header-rows: 1

   * - Endpoint group (R18)
     - Hold cells
     - Cause
   * - ``tx_flit_data`` to ``u_tx_framer.in_data_q`` D, ``pt_in_data`` to
       ``u_pass_through.west_data`` D
     - 2,976 and 2,341
     - An input with a minimum delay of 0 at the mean port-register arrival must outlast the
       10 ps uncertainty, the hold time and the 5% derate on the capture clock path (about 25 ps
       at FF), which no clock tree removes: about 45 ps of delay at FF for each bit.
   * - ``phy_rx_data`` to the lanes' pins
     - 2,541
     - The lane's view folds its own insertion delay into the hold arc at its pin (27.6 ps at FF),
       while the top's reference for these ports is the lane's clock pin, since the port
       registers lie inside the lane. The PHY data must outlast the lane's tree.
   * - SI pins of ``u_rx_checker`` (``g_slot[].first_word``, ``second_word``, ``first_half``,
       ``second_half``, ``out_data``) and other chain links
     - 9,297 in all
     - Chain links by location joined flops of different clock gates and leaves (for example
       ``g_slot[1].first_word[242]`` at 203 ps to ``g_slot[0].first_word[242]`` at 242 ps, in
       shift at FF), so the skew and the derate on the unshared clock path needed a delay on
       almost every link.
   * - ``u_rx_checker`` D pins behind an inverter (``logic/A``, ``out_data``,
       ``first_half``, ``second_half``, ``g_slot[]``)
     - about 5,000
     - Register-to-register transfers with one inverter between them, across the branches of the
       checker's three clock gates. The clock paths part near the root, so the derate takes about
       19 ps at FF on top of the skew.
   * - ``u_laneN/rx_lane_data`` to ``u_rx_framer.read_word`` D
     - 2,279
     - The lanes' clock pins are tapped 170 ps higher in the top's tree than the top's registers
       and each lane adds its own tree, so launch and capture part at the root.
   * - ``phy_tx_data`` outputs
     - 601
     - A minimum output delay of 0 against the reference.
   * - SRAM ``wd_in`` pins
     - about 500
     - The macro's hold time under the doubled derate of its typical-only view (an estimate).

The cell type made it worse: every hold cell was a BUFx2 or BUFx4 of 12 to 17 ps at FF, since
the platform's barred ``*xp*`` cells include the kit's delay cells. The repairs also stacked up:
15 ps after the tree on placement estimates, 15 ps again on global routes, and in the ECO the
router's own padding of every end that met the margin narrowly (3,369 cells, as an allowance for
crosstalk that no limit asks for).

Fixes
-----

Each was judged on a scratch build of the top against the routed lane of R18.

* Chains by leaf (``flow/scripts/scan_reorder.tcl``): once the tree is built, the top's chains
  are stitched again by clock domain, clock gate and leaf, leaf after leaf in 21.6 um columns and
  flop after flop to the nearest within a leaf. 11,361 of 11,975 links now join two flops of one
  leaf, whose clock paths differ only in the last net.
* Delay cells: from the tree on, the top's hold repair may use HB1xp67 to HB4xp67 (the barred
  list in tools/ is split so that only these are freed).
* Misses only before the ECO: the tree and route stages repair only hold misses (a margin just
  under 0 ends the padding), and the ECO, on extracted parasitics, sets the margins without
  padding: 10 ps in func and 15 ps in shift.
* A tree for ``scan_clk``: the functional constraints stop ``scan_clk``, so placement had
  buffered its net as data, a chain of eight BUFx3 along the lane row (455 ps at SS to lane 0).
  The lanes' scan flops then trailed the top's by 260 ps, and the flat check of the chain ends
  failed. The tree hook now takes those buffers off and declares ``scan_clk`` to the tree builder,
  which balances its pins on the lanes' insertion delay.
* Scan inputs: the top's scan inputs whose first link ends on a scan flop get an HB4xp67 in the
  ECO, so that the first link keeps its hold margin against the block's mean ``scan_clk`` arrival
  as well as the top's own.
* Clock slew: the tree aims the slew at the top's register pins lower (an aim of 40 ps at SS in
  place of the tree builder's own).

Two faults of our own cost runs (R21): the hook ``unset_dont_use`` was undone by the route
stage, which bars the platform's cells again before its repair, and the top's settings were
first defined in tools/ below the line that used them, so that the tree and the hold repair ran
with an empty barred list and no skew bound. Both were found in the logs (``INVxp33`` cells in
the repairs) before any figure was used.

Trials
------

Setup and hold in this table are from our own timer session on the routed top with the
router's parasitics (``scratch``), which read R18 8 ps worse than sign-off on setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Setup SS (ps)
     - Hold FF func / shift (ps)
     - Outcome
   * - R18
     - signed-off layout (the reference)
     - 26,702
     - -4.0 (+4.4 sign-off)
     - 14.4 / 9.6 (sign-off)
     -
   * - R21
     - first trials
     -
     -
     -
     - not used: the route stage barred the delay cells again, and then the top's settings
       were empty (see above)
   * - R22
     - re-stitch, delay cells, misses only, no padding in the ECO
     - 7,418
     - +16.9
     - 13.9 / 15.1
     - flat check: the top's chain ends to ``scan_out`` miss hold by 75.8 ps in shift at SS
   * - R23
     - R22 with the lower slew aim
     - 7,779
     - +36.7
     - 14.4 / 10.6
     - 198 more clock cells
   * - R24
     - R23 with the ``scan_clk`` tree
     - 8,042
     - +34.6
     - 13.8 / 6.1
     - flat: chain ends pass; one first link from ``scan_in`` misses by 9.9 ps at SS
   * - R25
     - R24 with the frozen outline and 25 ps of shift margin in the ECO
     -
     -
     -
     - rejected: the ECO's shift repair alone added 8,922 cells
   * - R26
     - R25 with 15 ps of shift margin and a delay cell on the scan inputs
     - 7,425
     - +28.3
     - 14.1 / 15.1
     - every flat check passes
   * - R27
     - ``make signoff``, clean clone of dd97474
     - 7,425
     - +36.4 (sign-off)
     - 14.2 / 12.3 (sign-off)
     - lane PASS; top FAIL on seven scan-enable pins (0.365 ns against 0.32 ns at SS) and on
       the record (figures moved)
   * - R28
     - R27 with 20% of slew in hand in the ECO's scan-enable repair (a5b1d27), recorded
     - 7,425
     - +36.2 (sign-off)
     - 14.1 / 12.3 (sign-off)
     - every check of both levels passed, levels and power after a re-run (below)

What stays
----------

Of the 7,425 hold cells left in R28, 4,256 went in after the tree (func), 1,192 after the tree in
shift, 1,509 after global routing and 468 in the ECO. By group:

* The inputs with a minimum delay of 0 keep their cause: ``phy_rx_data`` into the lanes (1,192
  cells), ``tx_flit_data`` (1,047) and ``pt_in_data`` (795), now one to three delay cells a bit.
* The checker's transfers across its three clock gates (``out_data``, ``first_half``,
  ``g_slot[].second_word`` and the inverters before them, about 2,400 cells) and the lanes'
  ``rx_lane_data`` into ``u_rx_framer.read_word`` (535). Both part near the root of the tree. A
  tree that placed each gate's branch beside the branch that feeds it was not tried.
* In shift, 51 links took 1,192 cells after the tree, 438 of them on links among the pass-through
  registers, whose leaves lie along the west and east edges on long clock wires. A lock-up latch
  at those links was not tried.
* The SRAM data inputs (about 270), for the macro's own hold time under the doubled derate.

The margins
-----------

Top setup fell from +30.4 ps (R15) to +4.4 ps (R18) when the lanes were placed again after the
stitch fix. The lane's change rebuilt the top from synthesis, and the worst path moved:

* R15: ``pt_in_data[414]`` to ``u_pass_through.west_data[414]``, +30.4 ps, with four hold
  buffers before the port buffer and two after it (179 ps of the path at SS).
* R18: ``rx_flit_ready`` to ``u_rx_checker.slot_count[1]``, +4.4 ps. The same path read +49 ps
  in R15. In R18 it carried two hold buffers on its shared part, one after the port
  (``hold65259``, ECO, 41 ps) and one after the first gate (``hold59281``, global route, 48 ps),
  both put there for the input's other endpoints, and its capture register sat 60 ps before the
  port reference.

So the lane's change moved the top through its hold repair, which placed buffers where a new
placement and tree made them cheapest, on the shared segment of a setup-critical input. With
delay cells, repairs of misses only and no padding, the hold cells on the top's inputs fell, and
R28 reads +36.2 ps at SS, and the worst path is now ``rx_flit_ready`` to
``u_rx_checker.out_last`` inside the checker's own logic.

The clock slew at TT (57.5 ps in R18, 59.6 ps in R15) was set by leaf nets of about 25 register
pins (``u_rx_framer.half_data[469]`` in R18). The lower aim gives 42.2 ps in R28
(``u_retry_sequencer.link_clear_q``), for 70 more clock cells and a latest ``core_clk`` arrival
of 546 ps at SS (495 ps before, 600 ps allowed).

Shift hold at FF (6.6 ps in R15, 9.6 ps in R18) was set by direct links on neighbouring leaves
(``u_pass_through.east_data[350]`` to ``east_data[253]``, leaves 311 and 310). After the
re-stitch such links share their leaf, and the ECO keeps 15 ps in shift: R28 reads 12.3 ps.

Figures through the SRAMs rest on their typical-only view with doubled derates, so they are
estimates.

Sign-off of the closed layout (R27, R28)
----------------------------------------

``make signoff`` from a clean clone of dd97474 (R27) rebuilt the same layout as R26 (equal
netlists) in 40 minutes. The lane passed. The top failed on one scan-enable net and, as expected
after the changes, on its record::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst load_slew53895/A 0.3646 ns (at most 0.32)
  SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: electrical, record

The ECO's repair of the scan-enable tree now keeps 20% of slew and load in hand (a5b1d27), and the
worst slew reads 0.248 ns. R28 then ran both levels whole with ``--record`` on that layout. The
lane passed. The top passed every check but ``levels``, because the run named the build folder by
its absolute path, so the lane's report held no input under the project and could not vouch for
the lane's GDS. With the build folder linked into the project, the lane was run again (PASS) and
the top's ``levels`` and ``power`` with ``--record``::

  PASS  power        13 of 13 items passed
  PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R19 (R18 layout)
     - R28
   * - Setup, func SS (ps)
     - +4.4
     - +36.2
   * - Hold, func FF / shift FF (ps)
     - 14.4 / 9.6
     - 14.1 / 12.3
   * - Clock slew at TT (ps)
     - 57.5
     - 42.2
   * - Port registers, scan_clk at SS (ps from the mean)
     - 211.9
     - 31.6
   * - Port registers, core_clk at SS (ps from the mean)
     - 15.6
     - 28.1
   * - Placed cells
     - 88,583
     - 70,132
   * - Cell area (um2)
     - 11,369
     - 9,665
   * - Leakage at TT (mW)
     - 1.058
     - 1.057
   * - Power on the workload (mW)
     - 168.5
     - 163.7
   * - Clock power (mW)
     - 6.38
     - 7.19
   * - IR drop (%)
     - 1.48
     - 1.67
   * - Lines and branches covered (%)
     - 99.8 / 99.0
     - 99.8 / 99.2

Leakage hardly moved, since the hold cells are a small share of it. The IR drop rose with the
cells' new places and stays within the top's 2.5%.
