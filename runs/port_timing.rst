Release 1.3: port output timing (R68 to R70)
============================================

The release run of release 1.3 (R67) gave SIGNOFF PASS at both levels, but the flat timing of
the whole block missed setup at SS on one output:

::

  check_flat_timing: FAIL func slow (2) port group rx_flit: setup slack -45.0 ps
     -45.0  top                      u_rx_checker.out_valid$_DFFE_PP_/QN -> rx_flit_valid

Cause
-----

The closing ECO rebuilds the enable of the rx_flit output register's clock gate at the gate,
about 125 um from four of its drivers: ``slot_count[0]``, ``slot_count[1]``, ``rx_port_open``
and ``out_valid``. It put a BUFx4 halfway along each new load, so two port registers,
``out_valid`` and ``rx_port_open``, each drove a buffer about 62 um away besides their port gate.
In flat timing at SS the ``out_valid`` flop, an SDFHx1, then drove 21.1 fF with 333 ps of slew
and took 223 ps from its clock to QN:

::

  Fanout    Cap   Slew  Delay   Time   Description
                        522.3  522.3   clock network delay (propagated)
       4   21.1  333.1  223.2  745.4 ^ u_rx_checker.out_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       1    8.3  110.5   77.9  823.3 v _40818_/Y (NOR2x2_ASAP7_75t_L)
       ...                     949.5 v rx_flit_valid (out)
                        452.3 1393.4   clock network delay (propagated)
                       -470.0  904.5   output external delay
                               -45.0   slack (VIOLATED)

Flat timing counts the output budget from the mean core clock arrival over the whole block
(452.3 ps). The top's own sign-off counts it from the top's port registers (517 ps), so it read
the same path as met by 33.3 ps, and the ECO's own repair, which works against the top's
constraints, saw nothing to repair.

We read the output nets of every port register and port gate on R67's routed top, from the port
back through its buffers and gate to the registers: ``rx_flit_valid``, ``tx_flit_ready``,
``pt_out_valid`` and the AXI readies and valids. Only ``out_valid`` and ``rx_port_open`` had a
load farther than 6 um, and in both cases it was the ECO's halfway buffer. The longest other
net is the 16.6 um from ``u_tx_framer.ready_q`` to the ``tx_flit_ready`` gate, which is the port
path itself. No output port was buffered by the ECO in this layout (only the inputs
``rx_flit_ready`` and ``scan_in[23]``).

Fix
---

With ``ECO_BUFFER_AT_DRIVER`` set, which only release 1.3's settings do:

* one BUFx4 beside each far driver takes all of that driver's new loads, so the driver sees one
  more pin on its short net, and the buffer drives the long wire (four buffers in place of six)
* an output port that a register or a gate drives directly gets its buffer beside the driver,
  not at the port

Releases 1.0 and 1.1 keep their halfway buffers, so their layouts are unchanged.

Runs
----

* R68, top: the ECO alone, run again with the fix on R67's routed top, in a copy of R67's build
  folder (df6bec0). Each of the four buffers stands within 0.5 um of its driver. The ECO's slew
  repair found 76 nets against 78, and its setup repair 12 endpoints against 13. Flat timing
  passed at both corners in both modes, with ``rx_flit_valid`` at +58.5 ps:

  ::

    Fanout    Cap   Slew  Delay   Time   Description
         4    4.0   67.7  114.3  636.6 v u_rx_checker.out_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    8.0  106.9   63.7  700.3 ^ _40818_/Y (NOR2x1_ASAP7_75t_L)
                               58.5   slack (MET)

  The top's sign-off under ``--release`` gave SIGNOFF PASS (30 checks). Its worst setup path is
  now ``rx_flit_ready`` to ``u_rx_checker.slot_count[1]``, at +23.1 ps (+28.7 ps in R67). The
  5.6 ps lie in one inverter on that path, ``rebuffer31356``, which the ECO's setup repair made
  LVT in R67 (13 endpoints repaired) and left RVT here (12 endpoints).
* R69, both levels: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` on a clean checkout of
  df6bec0, with an empty build folder, 66 minutes. Every step passed:

  ::

    SIGNOFF PASS pcs_lane_recovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcs_top_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check_flat_timing: PASS func slow
    check_flat_timing: PASS func fast
    check_flat_timing: PASS shift slow
    check_flat_timing: PASS shift fast
    make signoff: every step passed

  The lane and the top up to the ECO were built again exactly as in R67, and the ECO's routed top
  is the same as R68's (their DEF files are equal byte for byte), so every flat figure of R68
  stands. Scan shift, the four-state runs, Gray buses, clocks, the shares, the IR share, the
  hand-off package, its check and the abstract check passed. ``make cell-classes-recovery`` on
  the same build folder counts 6,148 hold cells at the top and 485 in the lane, as in R67.

* R70, releases 1.0 and 1.1: ``make signoff-release-1.1 SIGNOFF_FLAGS=--release NUM_CORES=8`` on
  a clean checkout of 706c769, with an empty build folder of its own, 96 minutes, beside CI for
  its first 18. Both releases read ``eco.tcl`` and ``eco_enable.tcl`` without
  ``ECO_BUFFER_AT_DRIVER``: release 1.0's ECO put its five enable buffers halfway, as before.
  Every step passed, and every sign-off figure equals R57's (lane +22.6 and +9.3 ps, top +36.2
  and +12.3 ps, ECO lane +21.6 and +9.3 ps, ECO top +34.1 and +10.2 ps with 70,185 cells, block
  162.86 mW):

  ::

    SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pcs_lane_elastic_reset: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcs_top_link_epoch: 31 passed; not applicable: antenna, rebuilt, faults
    handoff-check: every level, mode and corner agrees with sign-off
    make signoff: every step passed

Before and after
----------------

Flat timing at SS in func mode, worst setup slack at each output port that comes from a port
register or a port gate. These were read in the flat timing script's session, with a report of
each port added to a copy of the script:

.. list-table::
   :header-rows: 1

   * - Output
     - R67 (ps)
     - R68 (ps)
   * - ``rx_flit_valid``
     - -45.0
     - +58.5
   * - ``tx_flit_ready``
     - +136.2
     - +136.6
   * - ``pt_out_valid``
     - +118.8
     - +119.5
   * - ``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``
     - +548.2, +571.7, +550.7
     - +548.1, +571.6, +550.6
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - +798.3, +856.4
     - +798.3, +856.4

Sign-off and own checks, R67 against R69:

.. list-table::
   :header-rows: 1

   * - Figure
     - R67
     - R69
   * - Flat timing, worst setup at SS (func)
     - -45.0 ps (``rx_flit_valid``)
     - +15.9 ps (``rx_flit_ready`` to the output gate's enable)
   * - Flat timing, worst hold (func at FF)
     - +14.3 ps
     - +14.3 ps
   * - Top setup, hold
     - +28.3 ps, +12.9 ps
     - +23.1 ps, +12.9 ps
   * - Lane setup, hold
     - +17.4 ps, +11.1 ps
     - +17.4 ps, +11.1 ps
   * - Top cells, area, block power
     - 60,298, 9,076.7 um2, 159.1 mW
     - 60,294, 9,076.2 um2, 159.1 mW
   * - Top hold cells
     - 6,148
     - 6,148

Not run or not checked
----------------------

* The survey of port register loads above was a query of R67's routed top in a layout session,
  not a script of the project.
* ``make cell-classes-recovery`` files the ECO's 2,199 hold cells under the functional repair
  (``RECOVERY_ECO_HOLD_STEPS``). The ECO log's one count comes from its first hold repair, the
  call in shift mode, which repaired the ends of both modes (``u_pass_through.west_data[79]/D``
  among them), so the report's split by mode is not exact. Its totals stand, and the label was
  not changed here.
* The top's figures were not recorded again (``--record``). The record check passed in R68 and
  R69 against the figures recorded in R65.
