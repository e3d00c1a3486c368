Runs
====

One row for each run that decided something. Timing is at the slow corner (SS) in func mode
with placement parasitics and ideal clocks unless a row says otherwise; hold is at the same
corner. Overflow is from global routing and DRC is the router's count, or the sign-off's where
it ran. The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2)
     - Commit
     - Record
   * - R01
     - pcs_lane
     - synthesis, depth 24
     - +94 (estimate)
     - 0
     -
     -
     -
     - 1,755
     - before cc47cef (depth 24)
     - `sizing <sizing.rst>`__
   * - R02
     - pcs_lane
     - synthesis, depth 30
     - -108 (estimate)
     -
     -
     -
     -
     - 1,930
     - cc47cef
     - `sizing <sizing.rst>`__
   * - R03
     - pcs_top
     - synthesis
     - -59 (estimate)
     -
     -
     -
     -
     - 35,843 with the SRAMs
     - 24f48fd
     - `sizing <sizing.rst>`__
   * - R04
     - pcs_lane
     - placement
     - +41.2 (core_clk)
     - 0
     - +18.2
     -
     -
     - 2,379 placed
     - 33cefc3
     - `lane placement <lane_placement.rst>`__
   * - R05
     - pcs_top
     - placement
     - -98.4 (core_clk)
     - -20,400
     - +46
     -
     -
     -
     - before 60b7895
     - `top placement <top_placement.rst>`__
   * - R06
     - pcs_lane
     - placement
     - +32.2 (core_clk)
     - 0
     - +15.4 (SS), +1.5 (FF)
     -
     -
     - 2,359 placed
     - e3093ae
     - `placement after the repair fix <placement_repair.rst>`__
   * - R07
     - pcs_top
     - placement and trial global route
     - +20.9 (core_clk)
     - 0
     - +41.5 (SS), +15.2 (FF)
     - 198 tracks on 189 edges
     -
     - 9,998 of its own, placed
     - e3093ae
     - `placement after the repair fix <placement_repair.rst>`__
   * - R08
     - pcs_lane
     - routed, GDS, whole sign-off (FAIL)
     - -60.5 (reset clears); +15.7 core_clk otherwise
     - -221
     - +19.5
     - 0 after detailed routing
     - 0
     - 2,526 placed
     - 7721448
     - `lane first route <lane_first_route.rst>`__
   * - R09
     - pcs_lane
     - routed, GDS, whole sign-off (FAIL on mutants only)
     - +23.5 (core_clk)
     - 0
     - +59.5 (SS), +21.8 (FF); shift +31.3 (SS), +7.8 (FF)
     - 11 tracks after global routing
     - 0
     - 2,655 placed
     - a197893
     - `lane second route <lane_second_route.rst>`__
   * - R10
     - pcs_top
     - clock tree and global route
     - +13.5 (flow), -156.3 (core_clk, read alone)
     - -2,816
     - +45.6 (SS), +9.0 (FF)
     - 42 tracks
     -
     -
     - 24a9e7b
     - `top first route <top_first_route.rst>`__
   * - R11
     - pcs_top
     - detailed route, GDS; sign-off without bench and DRC
     - -3.8 (func SS, sign-off)
     - -3.8
     - -92.7 (shift SS, sign-off)
     - 2 tracks
     - 0
     - 105,030 die
     - 806354e
     - `top second route <top_second_route.rst>`__
   * - R12
     - pcs_top
     - ECO on the routed top, new grid; sign-off slack, electrical, IR
     - +22.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 2 tracks
     - 0
     - 105,030 die
     - ae5919a (the ECO without its tie cell exception)
     - `top second route <top_second_route.rst>`__
   * - R13
     - pcs_lane
     - whole sign-off, SIGNOFF PASS
     - +19.7 (sign-off)
     - 0
     - +8.9 (shift FF)
     - 
     - 0
     - 4,147 die
     - 42e753f
     - `first sign-off <first_signoff.rst>`__
   * - R14
     - pcs_top
     - whole sign-off, FAIL on one slew
     - +30.8 (sign-off)
     - 0
     - +5.6 (shift FF)
     - 2 tracks
     - 0
     - 105,030 die
     - 42e753f
     - `first sign-off <first_signoff.rst>`__
   * - R15
     - pcs_top
     - whole sign-off, SIGNOFF PASS
     - +30.4 (sign-off)
     - 0
     - +6.6 (shift FF)
     - 2 tracks
     - 0
     - 105,030 die
     - b30a178
     - `first sign-off <first_signoff.rst>`__
   * - R16
     - block
     - own checks on the layout of R15
     - +29.6 (flat)
     - 0
     - +9.2 (flat, shift FF)
     - 
     - 
     - 
     - b30a178
     - `first sign-off <first_signoff.rst>`__
   * - R17
     - both levels
     - make signoff from a clean checkout, every step passed
     - +30.4 (top), +19.7 (lane)
     - 0
     - +6.6 (top), +8.9 (lane)
     - 2 tracks
     - 0
     - 
     - bb346e7
     - `first sign-off <first_signoff.rst>`__
   * - R18
     - both levels
     - make signoff from a clean checkout; the top's record check failed
     - +4.4 (top), +22.6 (lane)
     - 0
     - +9.6 (top), +9.3 (lane)
     - 
     - 0
     - 
     - ccaa241
     - `first sign-off <first_signoff.rst>`__
   * - R19
     - pcs_top
     - whole sign-off with the figures recorded, on the layout of R18
     - +4.4 (sign-off)
     - 0
     - +9.6
     - 
     - 0
     - 105,030 die
     - ccaa241
     - `first sign-off <first_signoff.rst>`__
   * - R20
     - both levels
     - make signoff in the project's place with the outline goals; the top's die-area goal failed
     - +4.4 (top), +22.6 (lane)
     - 0
     - +9.6 (top), +9.3 (lane)
     -
     - 0
     - 105,030.19 die (goal 105,030.0)
     - d3bcb77
     - `outline goals <record_signoff.rst>`__
   * - R21
     - pcs_top
     - first closure trials, not used
     -
     -
     -
     -
     -
     -
     - before a789bb4
     - `top closure <top_closure.rst>`__
   * - R22
     - pcs_top
     - ECO, re-stitch by leaf, delay cells, no padding
     - +16.9 (scratch)
     - 0
     - +13.9 (scratch, FF)
     -
     -
     - 7,418 hold cells
     - before a789bb4
     - `top closure <top_closure.rst>`__
   * - R23
     - pcs_top
     - ECO, R22 with a lower slew aim
     - +36.7 (scratch)
     - 0
     - +10.6 (scratch, shift FF)
     -
     -
     - 7,779 hold cells
     - before a789bb4
     - `top closure <top_closure.rst>`__
   * - R24
     - pcs_top
     - ECO, R23 with a scan_clk tree
     - +34.6 (scratch)
     - 0
     - +6.1 (scratch, shift FF)
     -
     -
     - 8,042 hold cells
     - before a789bb4
     - `top closure <top_closure.rst>`__
   * - R25
     - pcs_top
     - ECO with 25 ps of shift margin, rejected
     -
     -
     -
     -
     -
     - 8,922 ECO hold cells
     - before a789bb4
     - `top closure <top_closure.rst>`__
   * - R26
     - pcs_top
     - ECO, shift margin 15 ps and delayed scan inputs
     - +28.3 (scratch)
     - 0
     - +14.1 (scratch, FF)
     - 1 track
     - 0
     - 7,425 hold cells, 105,029.18 die
     - a789bb4
     - `top closure <top_closure.rst>`__
   * - R27
     - both levels
     - make signoff from a clean checkout; the top failed on scan-enable slew and the record
     - +36.4 (top), +22.6 (lane)
     - 0
     - +12.3 (top), +9.3 (lane)
     -
     - 0
     - 70,098 top cells
     - dd97474
     - `top closure <top_closure.rst>`__
   * - R28
     - both levels
     - whole sign-off with the figures recorded, on the layout of R27 after the slew fix
     - +36.2 (top), +22.6 (lane)
     - 0
     - +12.3 (top), +9.3 (lane)
     -
     - 0
     - 70,132 top cells
     - a5b1d27
     - `top closure <top_closure.rst>`__
   * - R29
     - both levels
     - release 1.0: make signoff from a clean checkout, every step passed
     - +36.2 (top), +22.6 (lane)
     - 0
     - +12.3 (top), +9.3 (lane)
     -
     - 0
     - 105,029.2 die, 183,500 cells
     - 7f306ca
     - `release <release.rst>`__
   * - R30
     - both levels
     - signoff run --release on the layout of R29
     - +36.2 (top), +22.6 (lane)
     - 0
     - +12.3 (top), +9.3 (lane)
     -
     - 0
     -
     - 7f306ca
     - `release <release.rst>`__
   * - B01
     - pcs_top
     - testbench on the RTL
     -
     -
     -
     -
     -
     -
     - before 24f48fd
     - `bench faults <bench_faults.rst>`__
   * - M01
     - pcs_top
     - mutants on the RTL
     -
     -
     -
     -
     -
     -
     - 33cefc3
     - `mutants <mutants.rst>`__
   * - M02
     - pcs_top
     - mutants on the RTL, strengthened bench
     -
     -
     -
     -
     -
     -
     - before d3bf457
     - `mutants <mutants.rst>`__
   * - M03
     - pcs_top
     - mutants in CI from a clean checkout
     -
     -
     -
     -
     -
     -
     - cc3fecc
     - `mutants <mutants.rst>`__
   * - M04
     - pcs_lane
     - mutants before the reset runs
     -
     -
     -
     -
     -
     -
     - dd97474
     - `mutants <mutants.rst>`__
   * - M05
     - pcs_lane
     - mutants with the reset runs
     -
     -
     -
     -
     -
     -
     - 1b98b75
     - `mutants <mutants.rst>`__
   * - M06
     - pcs_top
     - mutants with the reset runs
     -
     -
     -
     -
     -
     -
     - 1b98b75
     - `mutants <mutants.rst>`__
   * - R31
     - model
     - message model of the link epoch fix, first form and final form
     -
     -
     -
     -
     -
     -
     - c0bf258
     - `link epoch <link_epoch.rst>`__
   * - R32
     - pcs_top ECO
     - ECO of the first form; equiv undecided on 26 CRC registers
     - +34.0
     - 0
     - +10.5 (shift, FF)
     -
     - 0
     -
     - before c0bf258
     - `link epoch <link_epoch.rst>`__
   * - R33
     - pcs_top ECO
     - ECO of the final form; equiv and rtl find 12 registers wrong (a reused net)
     - +28.5 (router)
     -
     -
     -
     -
     -
     - before c0bf258
     - `link epoch <link_epoch.rst>`__
   * - R34
     - pcs_top ECO
     - release 1.1 layout; frozen, equiv, rtl pass
     - +27.5 (router)
     - 0
     - +14.8 (router, shift, FF)
     -
     -
     -
     - c0bf258
     - `link epoch <link_epoch.rst>`__
   * - R35
     - pcs_top ECO
     - bench on the patched RTL: 25 of 26, resets seed 5 fails
     -
     -
     -
     -
     -
     -
     - 5c3e865
     - `link epoch <link_epoch.rst>`__
   * - R36
     - pcs_top ECO
     - whole sign-off with --record: 26 pass, bench and gatesim miss
     - +34.1
     - 0
     - +10.2
     -
     - 0
     - 9,672
     - 5c3e865
     - `link epoch <link_epoch.rst>`__
   * - R37
     - block
     - make signoff on a clean checkout: lane and released top PASS, ECO top OPEN; own checks
       cut short
     - +34.1 (ECO top)
     - 0
     - +10.2 (ECO top)
     -
     - 0
     - 9,672 (ECO top)
     - db58b38
     - `link epoch <link_epoch.rst>`__
   * - R38
     - pcs_top ECO
     - bench on the patched RTL with the lane's fix: every run passes
     -
     -
     -
     -
     -
     -
     - 3f3f7d5 + lane patch
     - `elastic reset <elastic_reset.rst>`__
   * - R39
     - pcs_lane ECO
     - lane ECO and its whole sign-off: 28 pass, record missing
     - +21.6
     - 0
     - +9.3
     -
     - 0
     - 2,666
     - b8c3395
     - `elastic reset <elastic_reset.rst>`__
   * - R40
     - pcs_lane ECO
     - whole sign-off with --record: SIGNOFF PASS
     - +21.6
     - 0
     - +9.3
     -
     - 0
     - 2,666
     - b8c3395
     - `elastic reset <elastic_reset.rst>`__
   * - R41
     - pcs_top ECO
     - ECO top again on the ECO lane, whole sign-off: SIGNOFF PASS; own checks pass
     - +34.1
     - 0
     - +10.2
     -
     - 0
     - 9,672
     - b8c3395 (bench of 2ad0d87 for gatesim and mutants)
     - `elastic reset <elastic_reset.rst>`__
   * - R42
     - block
     - make signoff with --release: four SIGNOFF PASS; own checks pass but the hand-off package
       and its check
     - +34.1 (ECO top)
     - 0
     - +10.2 (ECO top)
     -
     - 0
     - 9,672 (ECO top)
     - 2ad0d87
     - `elastic reset <elastic_reset.rst>`__
   * - R43
     - block
     - make signoff with --release on a clean checkout, empty build folder: four SIGNOFF PASS;
       every own check passes
     - +34.1 (ECO top)
     - 0
     - +10.2 (ECO top)
     -
     - 0
     - 9,672 (ECO top)
     - 73380fe
     - `elastic reset <elastic_reset.rst>`__
   * - R44
     - pcs_lane (1.2)
     - routed: chains by leaf with lock-up latches, buffered scan clock feed; 538 hold cells
     - +10.5 (flow)
     - 0
     -
     -
     -
     - 2,481
     - 3629e52 (scratch before it)
     - `release 1.2 <recovery.rst>`__
   * - R45
     - pcs_lane (1.2)
     - routed with delay-cell port buffers; first sign-off failed netlist, crossings and equiv
     - +9.7 (flow)
     - 0
     -
     -
     -
     - 2,478
     - 3629e52 (scratch before it)
     - `release 1.2 <recovery.rst>`__
   * - R46
     - pcs_top (1.2)
     - tree: missed by 148.7 ps on the pass-through, placement redone with delay cells
     - -148.7 (tree)
     - -2,148
     -
     -
     -
     -
     - scratch
     - `release 1.2 <recovery.rst>`__
   * - R47
     - pcs_top (1.2)
     - tree, clock gates copied: same 4,737 hold cells; dropped
     -
     -
     -
     -
     -
     -
     - scratch
     - `release 1.2 <recovery.rst>`__
   * - R48
     - pcs_top (1.2)
     - ECO with free repeaters: east_data[189] 30 ps short
     - -30.3 (STA)
     -
     -
     -
     -
     -
     - scratch
     - `release 1.2 <recovery.rst>`__
   * - R49
     - both (1.2)
     - repeaters in channel columns; lane sign-off passes but its record
     - +14.9 (lane)
     - 0
     - +13.5 (lane)
     - 1
     - 0
     - 2,478 (lane)
     - 3629e52 and later
     - `release 1.2 <recovery.rst>`__
   * - R50
     - both (1.2)
     - review fixes; SIGNOFF PASS at both levels (with --record, not under the release bars)
     - +14.9 (lane), +39.9 (top)
     - 0
     - +13.5 (lane), +13.8 (top)
     - 1
     - 0
     - 2,478 (lane), 8,978 (top)
     - 3c4b1a5
     - `release 1.2 <recovery.rst>`__
   * - R51
     - pcs_top (1.2)
     - tree with the tree builder's useful skew: 4,063 and 521 hold cells after the tree (R50: 4,589 and 596); not taken
     - +2.1 (tree)
     -
     -
     -
     -
     -
     - scratch
     - `release 1.2 <recovery.rst>`__
   * - R52
     - pcs_top (1.2)
     - hold cells taken out after global routing where slack spared them: 525 out, 1,007 back; dropped
     -
     -
     -
     -
     -
     -
     - scratch
     - `release 1.2 <recovery.rst>`__
   * - R53
     - pcs_top (1.2)
     - hold repair of misses only at the tree and route stages: 5,482 hold cells (R50: 7,736), 58,078 cells; slack and electrical pass
     - +27.7 (sign-off)
     - 0
     - +11.9 (sign-off)
     -
     -
     - 8,874 (top)
     - 9b92682
     - `release 1.2 <recovery.rst>`__
   * - R54
     - block (1.2)
     - make signoff with --release on a clean checkout of release 1.2, empty build folder: lane and
       top SIGNOFF PASS; scan shift, four-state, block checks and shares pass; hand-off, hand-off
       check and abstract check fail on a make rule (mended in 7b76a18)
     - +14.9 (lane), +27.7 (top)
     - 0
     - +13.5 (lane), +11.9 (top)
     -
     - 0
     - 2,478 (lane), 8,874 (top)
     - 9b92682
     - `release 1.2 <recovery.rst>`__
   * - R55
     - block (1.0, 1.1)
     - make signoff-release-1.1 with --release on a clean checkout of 06ef507, empty build folder:
       lane, top and ECO lane PASS, ECO top's audit timed out beside R54; its step run again: PASS;
       every own check passes
     - +34.1 (ECO top)
     - 0
     - +10.2 (ECO top)
     -
     - 0
     - 9,672 (ECO top)
     - 06ef507
     - `release 1.2 <recovery.rst>`__
   * - R56
     - block (1.2)
     - make signoff with --release on a clean checkout of 7affd65, empty build folder: lane and top
       SIGNOFF PASS, every own check passes, make signoff passes as a whole; layouts equal R54's
     - +14.9 (lane), +27.7 (top)
     - 0
     - +13.5 (lane), +11.9 (top)
     -
     - 0
     - 2,478 (lane), 8,874 (top)
     - 7affd65
     - `release 1.2 <recovery.rst>`__
   * - R57
     - block (1.0, 1.1)
     - the steps of make signoff-release-1.1 with --release, one make call each, on a clean checkout
       of 7affd65, empty build folder: lane, top, ECO lane and ECO top PASS; every own check passes
     - +34.1 (ECO top)
     - 0
     - +10.2 (ECO top)
     -
     - 0
     - 9,672 (ECO top)
     - 7affd65
     - `release 1.2 <recovery.rst>`__
   * - R58
     - pcs_lane (1.2)
     - scratch lanes from R56's placement: setup margin 25 ps (taken); port buffers off the
       configuration inputs (fails port_buffers); ICGx3, larger clusters, a BUFx16f tree (+0.28
       mW a lane, dropped); hold margins 17 to 25 ps; shift hold repair after global routing
       (fails setup)
     - +16.6 (setup margin 25, sign-off); +23.9 (with the BUFx16f tree)
     - 0
     - +13.1; +10.5
     -
     - 0
     - 2,479 (lane)
     - scratch, then 782e2ac
     - `release 1.2 <recovery.rst>`__
   * - R59
     - block (1.2)
     - make signoff with --release on a clean checkout of ec5203a; stopped in the lane's sign-off
       after R58's full sign-off of the same lane failed record on power (5.359 against 5.061 mW)
     -
     -
     -
     -
     -
     -
     - ec5203a
     - `release 1.2 <recovery.rst>`__
   * - R60
     - block (1.2)
     - make signoff with --release on a clean checkout of 782e2ac, empty build folder: lane and top
       SIGNOFF PASS, every own check passes, make signoff passes as a whole
     - +16.6 (lane), +36.3 (top)
     - 0
     - +13.1 (lane), +10.3 (top)
     -
     - 0
     - 2,479 (lane), 8,962 (top)
     - 782e2ac
     - `release 1.2 <recovery.rst>`__
   * - R61
     - block (1.2)
     - the sign-off of R60's lane and top again, under --release, with the pending list of c96275a:
       both SIGNOFF PASS
     - +16.6 (lane), +36.3 (top)
     - 0
     - +13.1 (lane), +10.3 (top)
     -
     - 0
     - 2,479 (lane), 8,962 (top)
     - c96275a
     - `release 1.2 <recovery.rst>`__
   * - R62
     - block (1.3)
     - first layouts of the port fixes: the lane's marker period load rebuilt as one flop, the
       top's crossings failed on a synchronizer's first stage at a chain end (renamed)
     - +3.07 (lane, flow report)
     -
     -
     -
     -
     -
     - before 02f3992
     - `release 1.3 <port_fixes.rst>`__
   * - R63
     - pcs_top (1.3)
     - routed and judged: crossings pass, clock slew 72.2 ps at TT on an SRAM's leaf (BUFx4)
     - +26.2
     - 0
     - +11.2
     -
     - 0
     - 9,130
     - 02f3992
     - `release 1.3 <port_fixes.rst>`__
   * - R64
     - pcs_top (1.3)
     - routed with BUFx12 on the SRAM leaves: clock slew 41.7 ps
     - +28.3
     - 0
     - +12.9
     -
     - 0
     - 9,077
     - c7a4111
     - `release 1.3 <port_fixes.rst>`__
   * - R65
     - block (1.3)
     - full sign-off of both levels on R64's layouts, figures recorded: SIGNOFF PASS at both
       levels after the bench's power-up mend (gatesim had failed 20 of 24 lane runs)
     - +17.4 (lane), +28.3 (top)
     - 0
     - +11.1 (lane), +12.9 (top)
     -
     - 0
     - 2,482 (lane), 9,077 (top)
     - 5b64dfc
     - `release 1.3 <port_fixes.rst>`__
   * - R66
     - block (1.3)
     - make signoff with --release on a clean checkout of 5b64dfc, stopped in the top's sign-off
       after the lane's SIGNOFF PASS: release 1.0's top could not read the new synchronizer's
       bound
     - +17.4 (lane)
     - 0
     - +11.1 (lane)
     -
     - 0
     - 2,482 (lane)
     - 5b64dfc
     - `release 1.3 <port_fixes.rst>`__
   * - R67
     - block (1.3)
     - make signoff with --release on a clean checkout of 4790271, empty build folder: lane and top
       SIGNOFF PASS, every own check passes but flat timing (-45.0 ps on rx_flit_valid)
     - +17.4 (lane), +28.3 (top), -45.0 (flat)
     - -45.0 (flat)
     - +11.1 (lane), +12.9 (top)
     -
     - 0
     - 2,482 (lane), 9,077 (top)
     - 4790271
     - `release 1.3 <port_fixes.rst>`__
   * - R68
     - top (1.3)
     - the closing ECO again on R67's routed top, its buffers beside their drivers: flat timing
       passes, rx_flit_valid -45.0 to +58.5 ps; the top's sign-off under --release passes
     - +23.1 (top), +15.9 (flat)
     - 0
     - +12.9 (top), +14.3 (flat)
     -
     - 0
     - 9,076 (top)
     - df6bec0
     - `port output timing <port_timing.rst>`__
   * - R69
     - block (1.3)
     - make signoff with --release on a clean checkout of df6bec0, empty build folder: lane and top
       SIGNOFF PASS and every own check passes; the ECO's routed top equals R68's
     - +17.4 (lane), +23.1 (top), +15.9 (flat)
     - 0
     - +11.1 (lane), +12.9 (top), +14.3 (flat)
     -
     - 0
     - 2,482 (lane), 9,076 (top)
     - df6bec0
     - `port output timing <port_timing.rst>`__
   * - R70
     - block (1.0, 1.1)
     - make signoff-release-1.1 with --release on a clean checkout of 706c769, empty build folder:
       lane, top, ECO lane and ECO top SIGNOFF PASS with R57's figures, every own check passes
     - +22.6 (lane), +36.2 (top), +21.6 (ECO lane), +34.1 (ECO top)
     - 0
     - +9.3 (lane), +12.3 (top), +9.3 (ECO lane), +10.2 (ECO top)
     -
     - 0
     -
     - 706c769
     - `port output timing <port_timing.rst>`__


The scan shift simulation is recorded in `scan shift <scan_shift.rst>`__.

Each of our own checks was also run on a bad input, to see it fail: `own checks <own_checks.rst>`__.
The protocol models' runs are recorded in the notes on the retry protocol models.
