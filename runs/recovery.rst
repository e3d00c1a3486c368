Release 1.2 layouts: area and power recovery (R44 to R61)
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
  It stayed release 1.2's top until the lane's change of R58 (R60).
* R58, lane, judged on the routed lane by sign-off runs limited to slack and electrical. Each
  try took the placed lane of R56 through the tree, routing and finishing in a scratch folder
  (about a minute), so every figure below differs from R56 in that one change.

  - Setup in hand for the repairs at 25 ps in place of 10: neither delay cell went onto the
    ``rx_lane_read`` path, which rose from +14.9 to +32.7 ps. The worst path became the
    ``cfg_marker_period`` crossing at +16.6 ps, and hold stayed at +13.1 ps.
  - The crossing's own cells were already at their fastest: on the flow's parasitics no other
    size of its port buffer, load mux or register in the lane's LVT and RVT rows was faster (the
    AO32x2 lost 6 ps, the other buffers up to 10 ps). Without the port buffers the crossing rose
    to +31.5 ps, but sign-off's electrical check then failed (``port_buffers``: 16 ports meet
    logic with no buffer between), so that was dropped.
  - The crossing is counted from the core clock's mean arrival, so the core tree's latency was
    tried next, on the flow's parasitics. ICGx3 clock gates in place of ICGx1 took a level out
    of each gated branch, but the tree builder balanced the rest to it (mean arrival 292.1 to
    289.2 ps). Sink clusters of 30 made it later (299.6 ps). A BUFx16f root with trunk cells of
    BUFx8 to BUFx16f made it 283.5 ps, and sign-off then gave setup +23.7 ps but hold +5.4 ps,
    on the core to tx pointer links of shift mode at FF (``u_tx_fifo.write_pointer_gray`` into
    ``u_sync_write_pointer``), which the tree stage had repaired to 15 ps on placement parasitics.
  - Hold margin with that tree: 17 ps gave +23.9 ps of setup and +10.5 ps of hold with 557 hold
    cells; 20 ps gave 1,106 hold cells and +19.9 ps of setup; 25 ps gave 2,831 hold cells.
    Setup in hand for the shift-mode repair (3 ps of hold left) and a shift-mode hold repair
    after global routing were also tried. The second put 872 hold cells in and missed functional
    setup by 408 ps, so its guard on functional setup did not act (not traced further), and both
    were dropped.

  The three changes together (setup margin 25 ps, hold margin 17 ps and the BUFx16f tree,
  commit ec5203a) went through a full sign-off of the scratch lane. Every check passed but
  ``record``, on power, and the lock comparison, which has no locked copy in a scratch folder:

  ::

    setup/func/SS 0.023914 ns, hold 0.010536 ns (shift, FF), cells 12,018, hold cells 557
    fail power_mw: 5.3586, recorded as 5.0607 (within 0.101)

  The faster tree built its leaves from BUFx16f (186 of them) where the released tree has BUFx8
  and BUFx4, and the clock tree's workload power rose from 0.769 to 1.020 mW. The tree alone,
  at a hold margin of 15 ps, drew 5.345 mW. Sign-off's power check on the lane with the setup
  margin alone gave 5.062 mW, against R56's 5.061 mW. So the 7 ps that the faster tree wins on
  the configuration crossing cost 0.28 mW a lane, 2.3 mW over the block, and it was not taken.
  Release 1.2 keeps the setup margin of 25 ps alone (782e2ac), with the released tree and hold
  margin.

* R59, block, ``make signoff`` under the release bars on a clean checkout of ec5203a. It was
  stopped in the lane's sign-off once R58 had shown the lane's record failing on power; the
  routed lane equalled R58's scratch lane with the three changes, netlist for netlist.

Before and after
----------------

Cells by class, counted by ``scripts/report_cell_classes.tcl`` on the routed layouts of R43, of
the release run R54 and of the final release run R60 (hold cells grouped by the pin their chain
ends at; "other" holds the lock-up latches, the pass-through repeaters and the scan clock feed
buffer). Taps are left out of the totals.

.. list-table:: Lane (R54 equals R50)
   :header-rows: 1

   * - Class
     - Release 1.1 (R43)
     - R54
     - Release 1.2 (R60)
   * - synthesized logic and registers
     - 9,857
     - 9,836
     - 9,832
   * - hold, ending at D pins and ports
     - 895
     - 454
     - 462
   * - hold, ending at scan inputs
     - 2,095
     - 71
     - 61
   * - placement buffers
     - 497
     - 461
     - 470
   * - port buffers
     - 300
     - 302
     - 302
   * - clock tree
     - 347
     - 341
     - 341
   * - scan enable tree
     - 146
     - 267
     - 267
   * - lock-up latches, feed buffer and other
     - 18
     - 81
     - 81
   * - logic rebuilt by repair, ties
     - 16
     - 31
     - 41
   * - cells (sign-off ``placed_cells``)
     - 14,171
     - 11,844
     - 11,857

.. list-table:: Top's own cells
   :header-rows: 1

   * - Class
     - Release 1.1 (R43)
     - R50
     - R54
     - Release 1.2 (R60)
   * - synthesized logic and registers
     - 35,534
     - 36,207
     - 36,173
     - 35,985
   * - hold, ending at D pins and ports
     - 6,602
     - 7,546
     - 5,318
     - 5,094
   * - hold, ending at scan inputs
     - 826
     - 190
     - 164
     - 285
   * - placement buffers
     - 21,032
     - 10,372
     - 10,587
     - 11,814
   * - port buffers
     - 2,708
     - 2,353
     - 2,367
     - 2,413
   * - clock tree
     - 802
     - 766
     - 766
     - 760
   * - scan enable tree
     - 1,468
     - 791
     - 791
     - 791
   * - repeaters, lock-up latches and other
     - 0
     - 1,588
     - 1,588
     - 1,585
   * - logic rebuilt by repair, ECO cells, ties
     - 1,213
     - 263
     - 324
     - 513
   * - cells
     - 70,185
     - 60,076
     - 58,078
     - 59,240

.. list-table:: Block
   :header-rows: 1

   * - Figure
     - Release 1.1 (R43)
     - R50
     - R54
     - Release 1.2 (R60)
   * - cells (8 lanes and the top)
     - 183,553
     - 154,828
     - 152,830
     - 154,096
   * - hold cells
     - 31,348
     - 11,936
     - 9,682
     - 9,563
   * - lane workload power (mW)
     - 5.364
     - 5.061
     - 5.061
     - 5.062
   * - block workload power (mW, SRAMs estimated)
     - 162.86
     - 157.88
     - 157.79
     - 158.10
   * - top's own cells' power (mW)
     - 47.71
     - 45.06
     - 44.98
     - 45.27
   * - lane setup and hold (ps, sign-off)
     - +21.6, +9.3
     - +14.9, +13.5
     - +14.9, +13.5
     - +16.6, +13.1
   * - top setup and hold (ps, sign-off)
     - +34.1, +10.2
     - +39.9, +13.8
     - +27.7, +11.9
     - +36.3, +10.3
   * - static IR drop, lane and top (VDD)
     - 0.29%, 1.67% (VSS)
     - 0.30%, 1.56%
     - 0.30%, 1.76%
     - 0.28%, 1.38%
   * - clock slew at TT, top (limit 60 ps)
     - 42.4 ps
     - 56.1 ps
     - 56.2 ps
     - 53.2 ps

Release 1.2's cells, cell area, workload power and leakage by class, unit and hold repair step,
made from R54's layouts and sign-off power runs as the baseline was from R43's, are in
`release 1.2 by class <recovery_breakdown.rst>`__.

The lane's workload power fell by 0.30 mW: combinational power from 1.905 to 1.627 mW (the
shift hold cells toggled with every flop behind them), clock power from 0.864 to 0.813 mW. The
64 lock-up latches and the delay cells are counted in it.

Margins
-------

The lane's setup slack was +21.6 ps in release 1.1, +14.9 ps in R54 and R56, and is +16.6 ps
in release 1.2's final layout (R60). The sign-off's slack items give:

::

  release 1.2, R60  setup/func/SS 0.016575 ns, cfg_marker_period[12] to u_block_lock.marker_period[12]$_DFFE_PP_/D
  release 1.2, R56  setup/func/SS 0.014949 ns, rx_lane_read to u_deskew_fifo.head_found$_SDFF_PP0_/D
  release 1.1       setup/func/SS 0.021634 ns, cfg_marker_period[6] to u_block_lock.marker_period[6]$_DFFE_PP_/D

In R56 the worst path was the deskew release input ``rx_lane_read`` into
``u_deskew_fifo.head_found``, at +14.9 ps where release 1.1 had +24.9 ps. It carried two delay
cells that release 1.1's did not: the port buffer ``input93`` was an HB1xp67 (35.9 ps at SS,
where release 1.1's BUFx3 took 21.8 ps), made one by the tree stage's repair, and the global
route stage's hold repair added ``hold1680``, another HB1xp67 (32.2 ps). Both came from hold
repairs that kept only 10 ps of setup in hand and may use delay cells from the tree on, and the
routed lane did not need them: at FF the path through ``hold1680`` kept +40.6 ps of hold in the
functional mode and +33.2 ps in shift mode. With 25 ps in hand (R58) neither goes onto that path.

The worst path is now the ``cfg_marker_period`` crossing, which fell from +21.6 ps to +16.6 ps
without any delay cell. It is bounded at 800 ps as a static crossing, counted from the core
clock's mean arrival, so the lane keeps about 90 ps of it after its own core clock latency and
the top's 420 ps. Its parts, from the sign-off reports of the ECO lane (R55) and of release 1.2's
lane (R56), at SS:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - core clock at the launch register that the report names
     - 284.8
     - 288.6
   * - input pin's wire
     - 2.8
     - 3.3
   * - port buffer (BUFx3)
     - 20.3
     - 21.1
   * - AO32x1 and wire to the D pin
     - 33.4
     - 34.6
   * - setup time of the rx register
     - 17.0
     - 16.7
   * - slack against the 800 ps bound
     - +21.6
     - +15.7

About 4 ps come from the later core clock. On the launch register's own path the tree's second
level is a BUFx8 in release 1.2 and a BUFx12 in release 1.1. The rest is the two gates. R58 found
no size of these cells that is faster, the sign-off refuses the port without its buffer, and
only a faster core tree won the margin back, at 0.28 mW more a lane. Release 1.2 keeps the
released tree and its power, so the crossing's 5.0 ps under release 1.1 are the price of that
power, and the plan names the trade (`release 1.2 plan <recovery_plan.rst>`__, Margins). The
marker period registers load only while the lane is disabled. The lane's hold slack rose from
+9.3 to +13.1 ps.

At the top, the layout of R50 held setup at +39.9 ps and hold at +13.8 ps. The released layout
(R53, built again in R54) holds +27.7 ps and +11.9 ps, against release 1.1's +34.1 and +10.2.
Its worst setup path is the pass-through crossing from ``west_data[56]`` to ``east_data[56]``,
on which the ECO had sized one of the three repeaters into a delay cell (HB1xp67, 121 ps at SS)
and added four buffers behind it; R50's ECO had sized seven repeaters so, on other bits. The
6.4 ps below release 1.1 came with the change of R53, which took 2,254 hold cells out of the top.
No step of the plan named that loss before it. The plan now names it, with what it bought
(`release 1.2 plan <recovery_plan.rst>`__, Margins), in a paragraph written after R53 and R54.

With release 1.2's final lane (R60) the top holds +36.3 ps and +10.3 ps, at or above release
1.1's +34.1 and +10.2 ps, so its final layout gives up no margin. Only the lane's timing views
changed, and the top's tree stage took another course with them: its repair took out 7,739 of
the placement's buffers where R56's took out 8,414 and then 1,651 more in two later passes, which
R60's log does not show. The top keeps 1,227 more placement buffers (11,814), its hold cells fell
to 5,379, and its worst setup path is now the input ``pt_in_data[0]`` into
``u_pass_through.west_data[0]``.

Open
----

* The top's hold cells fell from 7,736 (R50) to 5,482 (R53, R54, R56) and 5,379 (R60), against
  7,428 in release 1.1; the aim was at most 3,714. Four attempts were made: copies of the
  checker's clock gates (R47), the tree builder's useful skew (R51), taking out hold cells after
  global routing (R52), and hold repair of misses only (R53, taken). What keeps the rest, counted
  on R54's layout: the PHY data into the lanes (1,558), which must outlast the rx tree of the top
  and of the lane (about 140 ps at FF) from a budget that counts from the clock's source, since
  the top has no rx register of its own; the flit and pass-through inputs with a minimum delay of
  0 (808 and 781), captured by registers on deep leaves of the core tree that the clock reaches
  about 40 ps after the reference register at FF; the framer's ``read_word`` (609); and the
  checker's slot words (733). tb/pending lists the aim. The block's hold cells fell from 31,348 to
  9,563.
* The shift-mode checks at the lanes' rx port registers' D pins (RV4) keep about 130 hold
  cells a lane.
* The top's clock slew at TT rose from 42.4 ps in release 1.1 to 56.2 ps in R56 and is 53.2 ps in
  R60, 6.8 ps under the limit, at ``u_rx_framer.read_marker[7]``. In R56 the 18 clock pins over 50
  ps were all on one leaf, ``clkbuf_leaf_91``, a BUFx8 that drives 18 registers of the rx framer
  (``read_marker[7]`` among them), the rx CRC and the tx framer near the north edge and the clock
  pin of the SRAM ``u_replay_buffer.g_column[2].u_row0``. The tree script joins each SRAM clock
  pin to the leaf net of the nearest register after the tree is built, and the SRAM's pin loads 25
  fF, more than the 18 registers together, on a leaf that the tree builder sized without it. The
  next worst leaf that carries an SRAM, a BUFx12, reached 43 ps. Sizing the leaf up, or giving
  each SRAM a buffer of its own, after the join would take the slew down. Timed on the flow's
  parasitics of R56 with the leaf swapped for a BUFx12 in the timer alone, its worst pin read 46.4
  ps in place of 57.0 ps (40.6 ps with a BUFx16f); no layout was made with it. The flat clock
  report gives the top's own core_clk skew at SS as 30.0 ps in R56 and 34.9 ps in R60 (80 ps
  allowed).
* Release 1.0's top back-end stages, in a build folder where release 1.0's lane was routed again
  after the top was placed, still place the top again with the back-end settings, because the
  flow's first stage reads the routed lane's views. ``make abstract-check-recovery`` now builds
  release 1.0 in the order of ``make views`` and so does not meet it (R56); release 1.0's own
  rules stay as released.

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

Release 1.2: ``make signoff`` on a clean checkout (R54)
-------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran once in the project's own place, a
clean checkout of 9b92682 beside the locked limits, with an empty build folder. It built the
patched synthesis of release 1.1, release 1.2's lane and top from it, the views of both levels,
and the release 1.0 layouts that the abstract check compares against; then it ran the sign-off
of both levels under the release bars and every own check. It started at 22:11 and ended at
00:29. The layouts equal those of R53 (the same hold cell counts at every stage). The verdict
lines::

  SIGNOFF PASS pcs_lane_recovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  goals        5 of 5 items passed (top: placed_cells 58,078 at most 62,500, cell_area_um2 8,874.1
                     at most 9,300, power_mw 157.79 at most 162.8)
  PASS  record       17 of 17 items passed
  make signoff: failed: handoff-recovery handoff-check-recovery abstract-check-recovery

Both reports give ``release: true``. The lane's figures equal R50's; the top's stay within the
recorded ones (``record`` passes). Mutants: lane 26 of 30 and 17 of 20 in control logic, top 28
of 30 and 19 of 20; coverage: lane 99.2% of lines and 99.1% of branches, top 99.8% and 99.2%.

The project's own checks in the same run:

* Scan shift: lane 5 chains, 520 bits compared, longest chain 910; top 12 chains, 1,248 bits,
  longest 999; block 52 chains, 5,408 bits.
* Four-state runs on the patched RTL: pass.
* Flat timing of the block (152,846 instances, no loaded net without parasitics): func SS setup
  +29.4 ps and hold +39.9 ps, func FF setup +218.9 ps and hold +14.4 ps, shift SS setup +326.7
  ps and hold +39.5 ps, shift FF setup +542.8 ps and hold +14.4 ps.
* Gray pointer buses (32): delay at most 218.1 ps and skew 137.2 ps at SS, 100.0 and 67.6 ps at
  FF. Clocks: insertion at SS rx 263.3 ps, tx 420.1 ps, core 530.9 ps; core_clk skew 49.2 ps over
  the block.
* Shares: SLVT 0% at each level and over the block's 152,830 cells; utilization 62.4% in the
  lane and 53.7% at the top. IR shares: VDD 0.30% + 1.76% = 2.07%, VSS 0.30% + 1.74% = 2.03%,
  against 0.5%, 2.5% and 3%.

Three steps failed, on one fault of make: the released top's GDS rule was keyed on ``TOP_GDS``,
which release 1.2's checks point at release 1.2's GDS, so that release 1.0's ECO and lane became
inputs of release 1.2's GDS. The hand-off step therefore built release 1.0's lane and top, and
release 1.0's ECO stopped on that top (``u_core_reset_sync.second_stage$*`` matched a tie cell
too, see the abstract check below); the hand-off check and the abstract check then lacked their
inputs. Commit 7b76a18 has the rule name the released path
itself. The layouts that the failed step had built (release 1.0's top, and its lane from the
tree on) were deleted from the build folder, and the three steps ran again on R54's build
folder at 7b76a18 (the hand-off and its check from 00:33 to 00:47), with make told to take the patched source's description as old (``-o
build/link_epoch/source/design.json``): ``make signoff`` writes that file again in every step,
and its date put it a fraction of a second after the copied sources, which would otherwise have
rebuilt release 1.2 from synthesis on. ``make signoff`` itself was not run a second time.

* Hand-off (``make handoff-recovery``): 36 files in ``build/recovery/handoff`` with
  ``SHA256SUMS``; the package check passed.
* Hand-off check (``make handoff-check-recovery``): every level, mode and corner agrees with
  sign-off (largest difference 13.5 ps, the top's func setup at SS, within 18.8 ps).
* Abstract check: in R54's build folder make could not rebuild release 1.0's top as released.
  Asked for release 1.0's top views, it placed the top again inside the flow's back-end stage
  (with both corners loaded), and the tie cells then took other names, one of them
  ``u_core_reset_sync.second_stage$_DFF_PP0__39064``, on which release 1.0's ECO stops; at 8
  threads and at 6 alike. The target's own comparison (``scripts/compare_abstracts.tcl``, the
  commands of ``make abstract-check-recovery``) was therefore run by hand against release 1.0's
  files as rebuilt from the RTL in R55: top 26,656 LEF lines and 3,316 pin-order lines, lane 2,742
  and 319, none different; pass. That make rebuilds release 1.0's top wrongly in a build folder
  that ``make signoff`` of release 1.2 has used is listed as open.

Releases 1.0 and 1.1 signed off again (R55)
-------------------------------------------

Against cbdda02 (release 1.1), release 1.2 changed these files that the builds of releases 1.0
and 1.1 read: ``Makefile``, ``tools/tools.mk``, ``scripts/scan_chains.tcl`` and
``scripts/flat_timing.tcl``; ``signoff/pending`` was removed and ``tb/pending`` added, which
sign-off reads as the pending list; and make now also reads ``flow/recovery.mk`` and
``scripts/breakdown.mk``, which define targets of their own only. So their sign-off ran again:
``make signoff-release-1.1 SIGNOFF_FLAGS=--release NUM_CORES=8`` on a clean checkout of
06ef507 with an empty build folder, from 20:30 to 23:58. Since then ``tools/tools.mk`` gained
release 1.2's hook settings (dd44cfc), which no rule of releases 1.0 and 1.1 expands, and the
``Makefile``'s rule for the released top's GDS names its path directly (7b76a18), the same file
from the same inputs for both releases; neither was followed by another run of releases 1.0
and 1.1.

::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pcs_lane_elastic_reset: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL pcs_top_link_epoch (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions, record
  make signoff: failed: signoff-epoch

The ECO top's four failed checks are one: its timing audit had not finished after its 60
minutes, while the release 1.2 run shared the machine (a load of 16 to 20 on 15 cores), and
``record`` then missed the four figures that the audit gives. Every other figure equals the
release's (lane +22.6 ps and +9.3 ps, top +36.2 ps and +12.3 ps, ECO lane +21.6 ps and +9.3 ps,
ECO top +34.1 ps and +10.2 ps, block power 162.86 mW), and every own check passed: the reference
netlist's equivalence, scan shift (52 chains), the four-state runs, flat timing, Gray buses and
clocks, the shares, the hand-off package and its check, and the abstracts and pin orders against
release 1.0's. ``make signoff-epoch SIGNOFF_FLAGS=--release`` then ran again on the same build, from 00:33 to
01:25, with only R54's hand-off steps and a low-priority layout beside it::

  SIGNOFF PASS pcs_top_link_epoch: 31 passed; not applicable: antenna, rebuilt, faults

with the release's figures (setup +34.1 ps, hold +10.2 ps, 162.86 mW). So all four
configurations of releases 1.0 and 1.1 passed under the release bars on 06ef507, the ECO top's
in a second run of its own step.

Release 1.2: ``make signoff`` as a whole (R56)
-----------------------------------------------

Commit 7affd65 has ``make abstract-check-recovery`` build release 1.0 by ``make views`` before
its comparison, so that release 1.0's top is placed after the routed lane's views exist, and
gives release 1.2's top sign-off a patience of 2, since its timing audits took 61 minutes alone
in R54. ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` then ran once in the project's own
place, a clean checkout of 7affd65, with an empty build folder, from 02:45 to 04:20. Release
1.0's layouts for the abstract check were rebuilt beside it in the same run. The verdict lines::

  SIGNOFF PASS pcs_lane_recovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  make signoff: every step passed

Both reports give ``release: true``. Every figure of both reports equals R54's except the RTL
simulation's run time, so the layouts are R54's: lane 11,844 cells, setup +14.9 ps and hold
+13.5 ps; top 58,078 cells, 8,874.1 um2, setup +27.7 ps and hold +11.9 ps; block 157.79 mW.
The own checks of the same run:

* Scan shift: lane 5 chains and 520 bits, top 12 chains and 1,248 bits, block 52 chains and
  5,408 bits, longest chain 999; pass.
* Four-state runs on the patched RTL (``resets``, ``line_errors``, ``resets_random_start``): pass.
* Flat timing: func SS setup +29.4 ps and hold +39.9 ps, with the same figures as R54 at the
  other corners and in shift mode; Gray buses at most 218.1 ps and 137.2 ps at SS; clocks pass.
* Shares: SLVT 0% over the block's 152,830 cells. IR shares: VDD 0.30% + 1.76% = 2.07%, VSS
  0.30% + 1.74% = 2.03%.
* Hand-off: 36 files with ``SHA256SUMS``, package check passed. Hand-off check: every level, mode
  and corner agrees with sign-off (largest difference 13.5 ps, the top's func setup at SS, within
  18.8 ps).
* Abstract check: top 26,656 LEF lines and 3,316 pin-order lines, lane 2,742 and 319, none
  different from release 1.0's; pass.

The README's picture was drawn again from this run's DEF and equals R54's pixel for pixel.

Releases 1.0 and 1.1 signed off again on 7affd65 (R57)
------------------------------------------------------

Since R55, ``tools/tools.mk`` gained release 1.2's hook settings (dd44cfc), the ``Makefile``'s
rule for the released top's GDS names its path directly (7b76a18), and ``flow/recovery.mk``
changed its own abstract check (7affd65). So the sign-off of releases 1.0 and 1.1 ran again on
a clean checkout of 7affd65 with an empty build folder of its own, as the steps of ``make
signoff-release-1.1`` in their order, each a make call of its own, so that none of its four
sign-offs ran beside R56's:

* ``make views reset-eco reset-views epoch-eco NUM_CORES=8``, at low priority beside R56's
  layouts, from 02:46 to 03:12;
* the own checks, from 03:14 to 03:36: the reference netlist's equivalence (EQUIVALENT), scan
  shift (lane 5 chains, top 12, block 52, longest 998), the four-state runs, flat timing, Gray
  buses and clocks, the shares (SLVT 0%, 183,553 cells), the hand-off package (36 files) and the
  abstracts and pin orders against release 1.0's (none different); all pass;
* after R56's top sign-off had ended, ``signoff-lane``, ``signoff-reset``, ``signoff-top`` and
  ``signoff-epoch`` with ``SIGNOFF_FLAGS=--release``, then the IR shares and the hand-off check,
  from 04:02 to 06:13.

::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_lane_elastic_reset: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pcs_top_link_epoch: 31 passed; not applicable: antenna, rebuilt, faults
  check_ir_share: passed
  handoff-check: every level, mode and corner agrees with sign-off

Every figure of the four reports equals R55's except the RTL simulation's run time: lane +22.6
ps and +9.3 ps, top +36.2 ps and +12.3 ps, ECO lane +21.6 ps and +9.3 ps, ECO top +34.1 ps and
+10.2 ps with 70,185 cells, block 162.86 mW. ``make signoff-release-1.1`` was not called as one
command on this commit; its steps were.

Release 1.2: ``make signoff`` on the final layouts (R60)
--------------------------------------------------------

Commit 782e2ac gives the lane's repairs 25 ps of setup in hand (R58). ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` then ran once in the project's own place, a clean checkout
of 782e2ac, with an empty build folder, from 09:30 to 11:20. It rebuilt everything that R56
did, release 1.0's layouts for the abstract check among them. The verdict lines::

  SIGNOFF PASS pcs_lane_recovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  make signoff: every step passed

Both reports give ``release: true``. The routed lane equals R58's scratch lane with the setup
margin alone, netlist for netlist. Figures of the two reports:

* lane: 11,857 cells, 2,479.4 um2, 5.062 mW, setup +16.6 ps (the ``cfg_marker_period``
  crossing), hold +13.1 ps (shift, FF), clock slew 35.6 ps at TT;
* top: 59,240 cells, 8,962.5 um2, block 158.10 mW (goal at most 162.8), setup +36.3 ps, hold
  +10.3 ps (the checker's ``g_slot[1].second_word`` into ``out_data``, at FF), clock slew 53.2 ps
  at TT;
* mutants: lane 26 of 30 and 17 of 20 in control logic, top 28 of 30 and 19 of 20; coverage:
  lane 99.2% of lines and 99.1% of branches, top 99.8% and 99.2%.

The own checks of the same run:

* Scan shift: lane 5 chains and 520 bits, top 12 chains and 1,248 bits, block 52 chains and
  5,408 bits, longest chain 999, 11,985 scan flops at the top; pass.
* Four-state runs on the patched RTL (``resets``, ``line_errors``, ``resets_random_start``): pass.
* Flat timing of the block (154,112 instances, no loaded net without parasitics): func SS setup
  +28.0 ps and hold +33.6 ps, func FF +221.8 ps and +14.7 ps, shift SS +301.3 ps and +31.0 ps,
  shift FF +529.9 ps and +13.7 ps.
* Gray pointer buses (32): delay at most 218.0 ps and skew 144.0 ps at SS, 99.6 and 70.4 ps at
  FF. Clocks: insertion at SS rx 263.8 ps, tx 443.0 ps, core 534.7 ps; core_clk skew 34.9 ps over
  the block and 17.6 ps in a lane.
* Shares: SLVT 0% over the block's 154,096 cells; utilization 62.5% in the lane and 53.7% at the
  top. IR shares: VDD 0.28% + 1.38% = 1.66%, VSS 0.31% + 1.30% = 1.61%, against 0.5%, 2.5% and
  3%.
* Hand-off: 36 files with ``SHA256SUMS``, package check passed. Hand-off check: every level, mode
  and corner agrees with sign-off; the largest difference is 6.6 ps in func mode (the top's hold
  at SS, limit 18.8 ps) and 21.4 ps in shift mode (the top's setup at SS, limit 100 ps).
* Abstract check: top 26,656 LEF lines and 3,316 pin-order lines, lane 2,742 and 319, none
  different from release 1.0's; pass.

The README's picture was drawn again from this run's DEF. Since R57 no file that the builds of
releases 1.0 and 1.1 read has changed (782e2ac and ec5203a touched only
``flow/recovery/pcs_lane/backend.mk``), so R57 stands for them. After R60, ``tb/pending`` lost
the lane's margin row and its top row was worded anew (e21f140). Sign-off reads that list for
every configuration of all three releases. Release 1.2's two sign-offs then ran again under
the release bars with the final list, on R60's build folder at commit c96275a, one after the
other, from 11:34 to 12:42 (R61, ``make signoff-recovery-lane signoff-recovery-top`` with
make told to take the patched source's description as old)::

  SIGNOFF PASS pcs_lane_recovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true``, and every figure equals R60's except the RTL simulation's
run time. The sign-off of releases 1.0 and 1.1 did not run with the final list; only the lock
check did, for release 1.0's top, and passed.
