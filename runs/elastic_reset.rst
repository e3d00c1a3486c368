Elastic buffer reset (release 1.1)
==================================

Release 1.1's bench failed ``resets`` seed 5 (R35). A core reset alone cleared a lane's elastic
buffer read pointer in ``core_clk``, and the write side saw the cleared pointer through its
synchronizer about four ``rx_clk`` cycles before its own reset arrived through
``u_read_reset_sync``, ``u_read_reset_pipe`` and ``u_write_side_pipe``. A write pointer of 8 then
read as full, the overflow forced the block lock to hunt, and STATUS read LANE_LOCKED = 0x60 30
core cycles after the reset. Release 1.0 passed the same run only because its shorter link start
put the reset at other clock phases.

The fix is one gate in the lane (``eco/elastic_reset/rtl.patch``). The write side raises no
overflow once its ``reset_sync`` of the read side's reset has asserted, which it does at once, so
the flag is quiet for the whole window and the write side's own reset follows. A real overflow
outside a read-side reset is reported as before. Like the top's fix, the change is an ECO of the
released routed lane, with its own sign-off configuration (``signoff/pcs_lane_elastic_reset.toml``),
and the top of release 1.1 now holds the patched lane.

Bench with the fix (R38)
------------------------

The whole bench of the patched copy, both patches applied (``signoff run
signoff/pcs_top_link_epoch.toml --only bench``, commit 3f3f7d5 with the lane patch in the working
tree). Every run passed, and only the stale pending row failed::

  FAIL  bench        26 of 27 items passed, 112 s
        fail pending/run/test=resets,seed=5: nothing fails under the pending row
        pcs_top_link_epoch:bench:run/test=resets,seed=5: remove the row

The five pending rows of the ECO top (bench, coverage, mutants and the two gate-level runs) were
removed with it. ``make function-epoch`` on b8c3395 then passed the bench (26 of 26), coverage
(99.75% of lines, 99.25% of branches) and mutants (28 of 30, and 19 of 20 in control logic). The
survivors are mutants 12 (``u_lane4.stat_rx_reset`` stuck at 0) and 30 (the write enable of
``u_lane7.u_tx_fifo``'s Gray pointer stuck at 1), as in release 1.0, and in control logic 93
(``u_tx_in_core_sync.second_stage`` never reset).

Testbench
---------

``eco/elastic_reset/tb.patch`` adds the step ``core_reset_phases`` to the ``resets`` run (also
``+test=core_reset_phases`` alone): 32 core resets alone, stepped over 16 ``rx_clk`` cycles
after the previous release and over two core clock phases, so that every lane's write pointer
takes each of its 16 values at the reset. After each one LANE_LOCKED must read 0xFF 30 core
cycles later, the link must come back and carry traffic, and LANE_ERRORS, CRC_ERRORS and
DESKEW_HUNTS must follow the specification. Runs in Verilator on copies of the source:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``resets`` seed 5
     - ``core_reset_phases`` seeds 1 and 5
     - the twelve runs of the design description
   * - link epoch patches only (lane as released)
     - FAIL, 5 errors (first: LANE_LOCKED reads 0x7f)
     - FAIL, 3 errors each
     - not run
   * - with the lane's fix
     - PASS
     - PASS
     - PASS

``resets`` at seed 13, outside the design description's seeds, then read DESKEW_HUNTS = 1 after
one core reset alone, where the step expected 0. A marker had reached lanes 0 and 2 in time to be
written after the reset and the others too late, and the failed release was counted. The lanes'
restart is spread over up to three ``rx_clk`` edges, so such a split can follow any core reset
whose release falls near a marker. The specification left this open, and now states it (section
Deskew release): 0, or 1 when a lane's marker reaches its pins at the third or fourth edge of its
``rx_clk`` after the release. The window was measured with 728 core resets stepped across a
marker at seeds 1 to 5, 13 and 21. In 65 of them the lanes split and each of those counted exactly
1, and the other 663 counted 0. The bench now expects exactly 0 after a core reset alone unless a
marker fell in that window, in every step that makes one. ``resets`` passes at seeds 5, 13, 21,
34 and 55, and a copy of ``deskew_release.v`` that counts the first alignment after a core reset
fails the step (``DESKEW_HUNTS reads 1, expected 0``) and ``sweep_rx_cfg`` (all 16 of its core
resets). The rule assumes lanes without skew, as in these steps.

Lane ECO (R39, R40)
-------------------

``make reset-eco`` synthesizes the patched lane, compares it with the released synthesis and a
netlist of the released routed lane, and patches the routed database with
``flow/link_epoch/apply_patch.tcl``, the top's ECO script, given the lane's constraints, margins,
fill cells and top routing layer (M6). The plan and the result as the script prints them::

  eco_cones: 4557 registers of the routed design agree with the released synthesis
  eco_cones: changed registers: u_elastic_buffer.overflow$_DFF_P_
  eco_cones: plan: 1 cells to add (0 registers, 0 inverters), 1 cells to remove as dead,
    0 cells to move, 8 nets to reroute (1 new, 6 with other pins, 1 removed)
  ECO timing final     func   slow        setup     17.3 patch    680.5 ...  hold     48.9
  ECO timing final     shift  shift_fast  setup    705.9 patch   4618.4 ...  hold      0.4
  ECO result: 1 cells added, 1 removed, 0 resized, 0 moved, 8 nets rerouted

The new AND4 takes the old gate's place in the overflow flop's cone, and no repair was needed.
The goals of ``signoff/pcs_lane_elastic_reset.toml`` were written from this plan after the run
(plan 1, 1, 0 and 8; goals 5, 1, 0 and 19, for up to four repair buffers and a third of the nets
moved aside by the router).

The first whole sign-off of the lane's ECO (R39, b8c3395's files) passed 28 checks, among them
frozen, equiv, rtl, DRC, LVS, bench, coverage and mutants, and failed only ``record``, since
``runs/signoff.csv`` had no row for the new configuration. R40 repeated it with ``--record``::

  PASS  frozen       7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pcs_lane_elastic_reset: 28 passed; not applicable: macros, antenna, rebuilt,
    levels, faults, record

.. list-table:: Lane, release 1.0 against the lane's ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (R29)
     - ECO lane (R39)
   * - Setup slack at SS
     - +22.6 ps
     - +21.6 ps
   * - Hold slack (shift, FF)
     - +9.3 ps
     - +9.3 ps
   * - Cells placed
     - 14,171
     - 14,171
   * - Wire length
     - 80,914 um
     - 80,935 um
   * - Power on the workload
     - 5.39 mW
     - 5.36 mW
   * - Mutants caught
     - 26 of 30, 17 of 20 in control logic
     - 26 of 30, 17 of 20 in control logic
   * - Coverage, lines and branches
     - 99.2%, 99.1%
     - 99.2%, 99.1%

The top on the ECO lane (R41)
-----------------------------

``make epoch-eco`` ran the top's ECO again with the ECO lane's views and GDS in place of the
released lane's (b8c3395's files). The lanes' pins, outline and LEF are unchanged, so the plan
and the result equal R34's: 62 cells to add (10 flops), 21 to remove, none to move and 123 nets
to reroute in the plan; 74 added, 21 removed, none moved and 201 nets rerouted in the sign-off's
count. Its whole sign-off passed::

  SIGNOFF PASS pcs_top_link_epoch: 31 passed; not applicable: antenna, rebuilt, faults

with setup +34.1 ps (SS), hold +10.2 ps, clock slew 42.4 ps at TT, IR drop 1.67% at the top and
162.9 mW on the workload. The bench, coverage and the layout checks read b8c3395's bench; the
bench patch changed while the run went on (2ad0d87's ``core_reset_phases`` rule), and the
gate-level runs and the mutants read the later form. R42 and R43 ran every check on one commit.

In the draw over all modules the top's survivors are mutants 12 and 30, as in release 1.0, and in
control logic mutant 93, which is release 1.0's mutant 94 (the asynchronous clear taken off the
core-side synchronizer of the tx reset, ``u_tx_in_core_sync.second_stage``) numbered one lower
in the patched design's draw.

The project's own checks on the layouts of release 1.1 (the working tree of b8c3395):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 52 chains (lane, top, whole block)
     - pass; chain lengths as in release 1.0, longest 998
   * - Flat timing, func and shift at SS and FF, ports and chain links included
     - pass; setup +27.5 ps (func SS); hold +44.1 ps (func SS), +16.5 ps (func FF), +15.1 ps
       (shift SS), +9.7 ps (shift FF)
   * - Gray pointer buses, 32 at SS and FF
     - pass; worst delay 301.6 ps and skew 154.0 ps at SS
   * - Clock trees of the whole block
     - pass; core_clk insertion 550.1 ps and skew 41.3 ps at SS
   * - SLVT share
     - 0% of 183,553 cells
   * - Abstract and pin order against release 1.0, both levels
     - pass, equal line by line

``make signoff`` with the release bars (R42, failed)
----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in the project's checkout, clean at 2ad0d87, on
8 threads, with the build folder of the earlier runs, so that only stages whose inputs had
changed were redone. All four sign-off runs were under the release bars, and each passed::

  SIGNOFF PASS pcs_lane: 28 passed
  SIGNOFF PASS pcs_top: 30 passed
  SIGNOFF PASS pcs_lane_elastic_reset: 29 passed
  SIGNOFF PASS pcs_top_link_epoch: 31 passed

The reference netlist's equivalence, scan shift, four-state runs, block checks, shares, IR share
and the abstract check of release 1.1 passed. The hand-off package failed: the top's slow
Liberty of release 1.1 was missing when it was copied. The slow view and the abstract are written
by one session under a grouped target, and the recipe named the Liberty by ``$@``; make had run
the rule for the abstract, so the Liberty was written to the abstract's path, the abstract then
over it, and no slow Liberty stood at its own path. The hand-off check then failed at all four of the
top's sessions for want of the package. 73380fe names the Liberty in both levels' rules, and R43
ran the whole of ``make signoff`` again on it. The log of R42 was on a machine that was replaced
and is not kept.

Release 1.1: ``make signoff`` on a clean checkout (R43)
------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran once in the project's own place, a clean
checkout of 73380fe placed beside the locked limits, with an empty build folder on a new machine.
It rebuilt release 1.0 from the RTL, then the lane's and the top's ECOs, and ran each of the four
sign-off configurations under the release bars. It took 2 hours 55 minutes. The verdict lines::

  SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pcs_lane_elastic_reset: 29 passed; not applicable: macros, antenna, rebuilt,
    levels, faults
  SIGNOFF PASS pcs_top_link_epoch: 31 passed; not applicable: antenna, rebuilt, faults
  make signoff: every step passed

Each report gives ``release: true``, and ``signoff/pending`` is empty. The lane's and the released
top's figures equal R29's, the ECO lane's equal R40's and the ECO top's equal R41's. A separate
``signoff run --release`` after ``make signoff`` was started on the ECO top and stopped after its
first check for want of time; the release bars stand on R43's own runs.

The frozen tables (``frozen``, every item passed at both ECO levels)::

  ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0,
  listed: 0 frozen.except names that match no change
  ECO top:  placement: frozen.except allows 21 changes; clock_tree: frozen.except allows 10 changes
  ECO lane: placement: frozen.except allows 1 changes

The goals::

  ECO top:  cells_added 74 (at most 82), cells_removed 21 (21), cells_moved 0 (0),
            nets_rerouted 201 (205), die_area_um2 1.0503e+05, bench_flit_cycles 2
  ECO lane: cells_added 1 (at most 5), cells_removed 1 (1), cells_moved 0 (0),
            nets_rerouted 8 (19), die_area_um2 4147

Mutants under the release bars: ECO top 28 of 30 (survivors 12, 30) and 19 of 20 in control
logic (survivor 93); ECO lane 26 of 30 and 17 of 20. Coverage: ECO top 99.75% of lines and
99.25% of branches; ECO lane 99.16% and 99.10%.

The project's own checks on the ECO layouts, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reference netlist against the patched RTL (eqcheck)
     - EQUIVALENT, exit 0
   * - Scan shift (lane 5 chains, top 12, whole block 52)
     - pass; 11,975 of 11,975 top-level scan flops on chains, longest chain 998
   * - Four-state runs (resets, line errors, resets from a random start)
     - pass
   * - Flat timing, func and shift at SS and FF, ports and 36,416 chain links included
     - pass; setup +27.5 ps (func SS), +199.0 ps (func FF); hold +44.1 ps (func SS), +16.5 ps
       (func FF), +15.1 ps (shift SS), +9.7 ps (shift FF)
   * - Gray pointer buses, 32 at SS and FF
     - pass; worst delay 301.6 ps and skew 154.0 ps at SS, 141.3 ps and 71.7 ps at FF
   * - Clock trees of the whole block
     - pass; core_clk insertion 550.1 ps and skew 41.3 ps at SS, rx 269.3 ps, tx 447.4 ps
   * - SLVT, utilization and outline
     - 0% SLVT of 183,553 cells; lane 67.2%, top 54.5% routed; 1:4.50 and 1.70:1
   * - IR share
     - VSS: lane 0.29% + top 1.67% = 1.96%; VDD: 0.25% + 1.02% = 1.27%
   * - Hand-off package of release 1.1 and its check alone in OpenSTA
     - 36 files with their checksums; every level, mode and corner within 2% of the mode's period
       of sign-off
   * - Abstract and pin order against release 1.0, both levels
     - pass; top 26,656 and 3,316 lines, lane 2,742 and 319 lines, none differ

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R43's released runs, equal to R29)
     - Release 1.1 (R43)
   * - Setup at SS, top / lane
     - +36.2 ps / +22.6 ps
     - +34.1 ps / +21.6 ps
   * - Hold, top / lane
     - +12.3 ps / +9.3 ps
     - +10.2 ps / +9.3 ps
   * - Top cell area
     - 9,665.0 um^2
     - 9,672.1 um^2
   * - Top wire length
     - 955,060 um
     - 955,810 um
   * - Lane wire length
     - 80,914 um
     - 80,935 um
   * - Power on the workload, lane / block
     - 5.39 mW / 163.7 mW
     - 5.36 mW / 162.9 mW
   * - Workload line rate
     - 397.1 Gb/s
     - 396.7 Gb/s
   * - Timed endpoints at the top
     - 53,640
     - 53,660
