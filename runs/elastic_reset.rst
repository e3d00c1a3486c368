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
