Release 1.2 layouts: area and power recovery (R44 to R50)
=========================================================

Release 1.2 lays out release 1.1's function again in the released outlines and pins, with the
fixes of the plan (`release 1.2 plan <recovery_plan.rst>`__). The settings and scripts are in
``flow/recovery`` and ``flow/recovery.mk``, and the layouts are built under
``build/recovery``. All runs below used the patched RTL of release 1.1 and were judged after the
tree first, then after routing.

Runs
----

* R44, lane. Chains stitched again by leaf after the tree, with lock-up latches at branch
  changes, and the scan clock feed buffered. After the tree the repair added 204 functional and
  235 shift hold cells, where release 1.1's build added 440 and 2,564 (the shift repair then
  stopped at its buffer limit). The routed lane held 538 hold cells against 2,990.
* R45, lane. Delay cells allowed from the tree on, and the port buffers of ``phy_rx_data`` and
  ``tx_lane_data`` made HB4xp67. 524 hold cells. The first sign-off of this lane failed three
  checks, each mended in the restitch script:

  - netlist: a latch and its output net had the same name, which the netlist reader refuses;
  - crossings: a lock-up latch sat after a synchronizer's first stage, and a chain link ran from
    a tx flop into the first stage of ``u_sync_tx_underflow``, which counted as a crossing into
    it. No latch now stands next to a synchronizer stage, and such a stage changes places with
    the next flop of its own domain;
  - equiv: three registers differed (``u_tx_fifo.underflow``, ``read_word[18]``,
    ``u_sync_tx_underflow.first_stage``). A chain end that also fed logic had been buffered
    apart from it by the tree stage, and moving that buffer to the new chain end moved the
    logic too. Such a port now gets a buffer of its own.

* R46, top. The first top of release 1.2 missed setup by 148.7 ps after the tree on
  ``u_pass_through.east_data`` (52 endpoints), and its shift repair added 1,674 to 2,810 hold
  cells. Two causes: the tree stage had redone the placement with the delay cells allowed
  (the flow's processed libraries follow the barred cells), so a scan clock buffer became an
  HB1xp67 that the tree script does not take off; and the crossing's placement buffers wandered
  (30 buffers and 930 ps on bit 202). The later stages now take the placed database as made.
* R47, top. The tree builder was allowed to copy clock gates next to their registers. The
  repair added the same 4,737 functional hold cells after the tree as without it, so this was
  dropped.
* R48, top. Two repeaters a bit on the pass-through, placed freely: setup met after the tree
  (+1.7 ps against the repair's margin), but the ECO left ``east_data[189]`` 30 ps short, with
  both repeaters of that bit gathered at one end (82.6 fF and 255 ps of slew on one segment).
  The repeaters of each stage now keep to a column 10 um wide in the channel between two SRAMs.
* R49, top and lane. Columns at x = 170.0 and 249.5 um. The lane passed every check of its
  sign-off apart from the first record of its figures. The top of this layout went to 60,221
  cells and 6,096 hold cells (with the PHY data's port buffers as delay cells as well).
* R50, both levels, after the fresh review of the plan (design review, section on release 1.2):
  a third repeater a bit in the first stage's region, lock-up latches also where the capturing
  leaf's clock arrives more than 10 ps later at SS, and delay-cell port buffers only on wires
  of 40 um or less. The top's first sign-off of this layout failed electrical: three pins over
  the 320 ps slew limit at SS (``pass_repeater3025/A`` 325.8 ps), which the ECO could not mend
  because the repeaters were dont_touch. The ECO now takes them out of dont_touch and sized 78
  cells; the electrical check then passed.

* R51, top, judged after the tree. The tree builder's own useful skew (30 ps of it, within
  a skew bound raised from 30 to 60 ps, on the placement of R50): the repair after the tree
  added 4,063 functional and 521 shift hold cells, against 4,589 and 596 with the tree of R50,
  and the setup slack after that repair fell from +4.9 to +2.1 ps. It was not taken further,
  because R53 found a larger cause and the raised bound spends most of the 80 ps that the
  specification allows on skew.
* Hold slack of R50's hold cells. Timed with the sign-off parasitics of R50 at FF, the paths
  through every one of its 7,736 hold cells kept 20 ps or more of hold slack in the functional
  mode (3,479 of them 40 to 60 ps, 650 over 60 ps) and 26 ps or more in shift mode, with 10 and
  15 ps asked by the ECO. On the estimates of global routing it was the same (no hold cell under
  20 ps). The 1,777 hold cells that the route stage of R50 added went almost all to the checker
  (``out_data`` 455, ``first_half`` 334, ``g_slot[].second_word`` 334, gates in front of them 337)
  for 185 ends that missed.
* R52, top, judged after global routing. A step after the route stage's repair took out the hold
  cells whose delay the slack of every path through them could spare in both modes, with 15 and
  20 ps kept: 525 of 6,946 came out, and the repair of the ends that then missed (9) put 1,007 back.
  Dropped.
* R53, top, judged on the routed layout after the ECO. The cause: the router's hold repair keeps
  slack in hand at ends that already meet its margin unless it is told to repair misses only,
  which the ECO already was and the tree and route stages were not. With that option at the
  tree and route stages of the top (``tools/hooks/repair_misses_only.tcl``), the tree stage added
  2,532 functional and 194 shift hold cells (R50: 4,589 and 596), the route stage 767 (1,777),
  and the ECO, which repairs to 10 ps on extracted parasitics, 1,991. The routed top holds 5,482
  hold cells against 7,736 and 58,078 cells against 60,076. The checker's share fell the most
  (``out_data`` 464 to 25, the gates in front of its registers 1,258 to 27); the PHY data into the
  lanes (1,558), the flit and pass-through inputs (808 and 781), ``read_word`` (609) and the
  checker's slot words (733) keep theirs. A sign-off run limited to slack and electrical on this
  layout passed: setup +27.7 ps (the pass-through crossing ``west_data[56]`` to
  ``east_data[56]``, on which the ECO had sized one repeater to a delay cell), hold +11.9 ps.
  This is release 1.2's top.

Before and after
----------------

Cells by class, counted by ``scripts/report_cell_classes.tcl`` on the routed layouts of R43 and
R50 (hold cells grouped by the pin their chain ends at; "other" holds the lock-up latches, the
pass-through repeaters and the scan clock feed buffer). Taps are left out of the totals.

.. list-table:: Lane
   :header-rows: 1

   * - Class
     - Release 1.1 (R43)
     - Release 1.2 (R50)
   * - synthesized logic and registers
     - 9,857
     - 9,836
   * - hold, ending at D pins and ports
     - 895
     - 454
   * - hold, ending at scan inputs
     - 2,095
     - 71
   * - placement buffers
     - 497
     - 461
   * - port buffers
     - 300
     - 302
   * - clock tree
     - 347
     - 341
   * - scan enable tree
     - 146
     - 267
   * - lock-up latches, feed buffer and other
     - 18
     - 81
   * - logic rebuilt by repair, ties
     - 16
     - 31
   * - cells (sign-off ``placed_cells``)
     - 14,171
     - 11,844

.. list-table:: Top's own cells
   :header-rows: 1

   * - Class
     - Release 1.1 (R43)
     - Release 1.2 (R50)
   * - synthesized logic and registers
     - 35,534
     - 36,207
   * - hold, ending at D pins and ports
     - 6,602
     - 7,546
   * - hold, ending at scan inputs
     - 826
     - 190
   * - placement buffers
     - 21,032
     - 10,372
   * - port buffers
     - 2,708
     - 2,353
   * - clock tree
     - 802
     - 766
   * - scan enable tree
     - 1,468
     - 791
   * - repeaters, lock-up latches and other
     - 0
     - 1,588
   * - logic rebuilt by repair, ECO cells, ties
     - 1,213
     - 263
   * - cells
     - 70,185
     - 60,076

.. list-table:: Block
   :header-rows: 1

   * - Figure
     - Release 1.1 (R43)
     - Release 1.2 (R50)
   * - cells (8 lanes and the top)
     - 183,553
     - 154,828
   * - hold cells
     - 31,348
     - 11,936
   * - lane workload power (mW)
     - 5.364
     - 5.061
   * - block workload power (mW, SRAMs estimated)
     - 162.86
     - 157.88
   * - top's own cells' power (mW)
     - 47.71
     - 45.06
   * - lane setup and hold (ps, sign-off)
     - +21.6, +9.3
     - +14.9, +13.5
   * - top setup and hold (ps, sign-off)
     - +34.1, +10.2
     - +39.9, +13.8
   * - static IR drop, lane and top (VDD)
     - 0.29%, 1.67% (VSS)
     - 0.30%, 1.56%
   * - clock slew at TT, top (limit 60 ps)
     - 42.4 ps
     - 56.1 ps

The lane's workload power fell by 0.30 mW: combinational power from 1.905 to 1.627 mW (the
shift hold cells toggled with every flop behind them), clock power from 0.864 to 0.813 mW. The
64 lock-up latches and the delay cells are counted in it.

Margins
-------

The lane's setup slack fell from +21.6 to +14.9 ps. Its worst path is the same in both
releases: ``cfg_marker_period`` into ``u_block_lock.marker_period``, bounded at 800 ps as a
static crossing and counted from the core clock's mean arrival, which rose from 261.3 to
264.7 ps. Raising the lane's setup margin of the repair from 10 to 25 ps moved the flow's
figure by 1 ps only, because the path is a port buffer, one gate and a wire from the north pins
to the rx registers. The 6.7 ps bought nothing, and are listed as open. The lane's hold slack
rose from +9.3 to +13.5 ps. At the top setup rose from +34.1 to +39.9 ps and hold from +10.2 to
+13.8 ps.

Open
----

* The top's hold cells did not fall: 7,736 against 7,428. The aim was at most 3,714. The lock-up
  latches took the scan-input cells from 826 to 190, but the cells at D pins and ports rose.
  ``phy_rx_data`` into the lanes took 1,539 (1,192): the PHY data must outlast the rx tree of
  the top and of the lane (about 140 ps at FF), and release 1.2's lane keeps less of that delay
  inside, since its shift-mode padding of the same registers is gone. The block's count falls
  from 31,348 to 11,936 cells all the same. The checker's clock gate branches and the framer's
  ``read_word`` were not addressed (R47 tried one remedy). tb/pending lists the aim.
* The shift-mode checks at the lanes' rx port registers' D pins (RV4) keep about 130 hold
  cells a lane.
* The top's clock slew at TT rose from 42.4 to 56.1 ps, 3.9 ps under the limit, and its core_clk
  skew from 45 to 62 ps (80 allowed). The cause was not traced.
* Not run yet: ``make signoff`` on a clean checkout under the release bars, the hand-off package
  and its check for release 1.2, and the sign-off of releases 1.0 and 1.1 again, which the
  changed ``Makefile``, ``scripts/scan_chains.tcl`` and ``scripts/flat_timing.tcl`` call for.

Sign-off of R50
---------------

Both levels were judged by ``signoff run`` with ``--record``, not under the release bars, on the
layouts of this record (commit 3c4b1a5 with the ECO's repeater step):

::

  SIGNOFF PASS pcs_lane_recovery: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcs_top_recovery: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  goals        5 of 5 items passed (top: placed_cells 60,076, cell_area_um2 8,977.9, power_mw 157.88)

The recorded figures are in ``runs/signoff.csv``. The mutants (26 of 30 and 17 of 20 in the lane,
28 of 30 and 19 of 20 at the top) and the coverage equal release 1.1's, and the peak run gives
2.0 cycles a flit.

Own checks on R50
-----------------

* Scan shift (``make scan-shift-recovery``): pass for the lane (5 chains, longest 910), the top
  (12 chains, longest 999, 11,985 flops with the ten quiet-time flops of release 1.1) and the
  block (52 chains). The chain listing passes through the lock-up latches.
* Flat timing, Gray buses and clocks (``make block-checks-recovery``): pass at both corners in
  both modes. Flat func SS setup +30.3 ps, hold +44.3 ps; shift chain links hold +14.4 ps in a
  lane and +15.0 ps in the top. The flat timing script now takes a lock-up latch as the end of
  one link and the start of the next, and it failed as before on the untimed link case
  (``FLAT_CASE=tests/cases/flat_untimed_link.mk``).
* The chain listing's new path was seen to fail: a lane netlist of release 1.2 with two links
  crossed (``make scan-shift SCAN_STAGE=4_cts SCAN_CROSSED="0:100 0:200"`` with release 1.2's
  result folders) gave 26 of 520 bits wrong. The same case on ``6_final`` stopped at compiling
  instead, because the crossed netlist of a filled layout names fill cells that the simulation's
  cell models leave out, so it was run on the tree stage, whose chains are final.
* Four-state runs on the patched RTL (``make four-state-recovery``): ``resets``, ``line_errors``
  and ``resets_random_start`` pass, with the latency assertions.
* IR shares (``make ir-share-recovery``): 0.30% in the lane and 1.56% at the top on VDD, 1.86%
  together, against 0.5%, 2.5% and 3%.
* Shares (``make shares-recovery``): SLVT 0% at each level and over the block, utilization
  63.3% in the lane and 53.7% at the top.
* LEF and pin order of both levels against release 1.0's (``scripts/compare_abstracts.tcl``):
  26,656 and 2,742 abstract lines and 3,316 and 319 pin lines, none different.
