Lane second route
=================

This run took ``pcs_lane`` again from synthesis through placement, the clock tree, routing and
the GDS, with the fixes below, and then ran the whole sign-off twice on the result: once with
``--record``, which wrote ``runs/signoff.csv``, and once more to compare against it. ``make
route-lane`` rebuilds the layout from the placed lane in about 40 seconds on four threads. The
first run's figures are those of the lane first route record.

Bench and the memory model
--------------------------

The lane is tested where it stands, by the top's bench, and that bench instantiates the replay
SRAMs. The lane's sign-off configuration named no macro, so the bench did not build::

    %Error-MODMISSING: rtl/common/sram_256x128.v:11:3: Cannot find file containing module: 'fakeram_256x128'

We added a ``[[macro]]`` entry for ``fakeram_256x128`` to the lane's configuration, as the top
already has. The bench, coverage, gate-level simulation, power and IR checks then ran and passed.

Crossings
---------

Six crossings had no entry, a chain end at ``scan_out[3]`` was taken by the FIFO entries'
qualified entry, and the reset entry listed ``core_rst_n`` and ``tx_rst_n`` as asynchronous,
which made every synchronous reset flop behind them a crossing. We rewrote the entries to follow
the real structure:

* ``rx_rst_n`` is the only asynchronous reset, and it reaches only the rx reset synchronizer.
* The retimed rx reset (``u_rx_reset_pipe.second_stage``) enters core_clk only through the
  elastic buffer's write reset synchronizer.
* ``core_rst_n`` and ``tx_rst_n`` are synchronized and registered at the top. They are timed
  against their own clocks, and each entry names, under ``to``, the reset synchronizers of the
  FIFOs where they enter the other domains.
* Lock, the lane number error and the tx underflow flag are levels into two-flop synchronizers.
* The scan outputs carry the chain ends and are sampled only in shift mode. Their entry comes
  first, so that the chain end at ``scan_out[3]`` is not judged as a FIFO read.

Reset-clear budget
------------------

Each reset synchronizer clear is bounded at 800 ps with ``-ignore_clock_latency``, and the bound
still counts the port's input delay from the mean clock arrival. With 602 ps for ``tx_rst_n``
and 470 ps for ``core_rst_n``, the tx clear missed recovery by 0.2 ps::

    0.6020    0.7817 ^ input external delay
    0.0242    0.8315 ^ _15098_/Y (OR2x2_ASAP7_75t_L)
    0.0314    0.8314   library recovery time
             -0.0002   slack (VIOLATED)

The two resets were budgeted as half a period, like the broadcast data inputs, but their real
limit is the 800 ps bound. Both leave the top's reset pipes from a flop next to the lane row, so
we derived their input delay from the top:

* clock to output of that flop and about 160 um of buffered broadcast to the farthest lane:
  250 ps, which the top must hold at every lane pin;
* skew between that flop and the lane's registers: 100 ps, the cross-partition bound on
  core_clk, which we take for tx_clk as well;
* input delay at the lane: 350 ps for both resets.

The bound then keeps 800 - 270 - 350 = 180 ps for the lane's own path (input buffer, OR gate and
recovery time, about 80 ps), with about 270 ps of core_clk arrival at SS. In flat timing, where the
latency drops out, the same path is 250 + 80 ps against 800 ps. On the placed top today the
resets reach the farthest lane in 428 ps (``tx_rst_n``) and 416 ps (``core_rst_n``) at SS, so the
top must buffer the lane copies of both resets apart from its own loads to meet 250 ps.

Hold in shift mode
------------------

The repair after the tree ran in func mode only, so shift hold was never repaired. The repair
hook now reads the func constraints into a mode of its own, repairs func setup and hold as
before, and then adds the shift constraints as a second mode with its own SS and FF scenes. A
hold repair with the func margin (15 ps) then sees both modes and keeps func setup.
Func is the current mode again before the stage writes its SDC.

Two structures did not fit that repair:

* The cfg inputs reach the far rx and tx flops, which they missed in shift hold by up to 86 ps
  at FF. The func bound of 800 ps left no room for that delay, and the repair took its buffers
  back (``RSZ-9487``). Every flop behind these inputs is a scan flop, which takes SI in shift
  mode, so nothing samples them there. The shift constraints now bound them as asynchronous
  inputs (``set_max_delay`` with ``-ignore_clock_latency`` and no hold relation).
* The rx and tx clock muxes sit at the south edge, 123 um from the scan_mode gates near the
  north pins, and the repairs leave nets under case analysis alone. Their selects arrived with
  407 ps of slew. The clock tree hook now gives each select net a BUFx12f next to its driver for
  the two south muxes.

The stitched chain end at ``scan_out[4]`` also fed logic and drove its port directly. The hook
buffers such a port next to its flop and the logic behind it apart.

After the tree the repair added 494 hold buffers for func and 2,580 for shift, and global
routing added 33 more. That took the cell area from 2,483 to 2,655 um^2.

Results
-------

Global routing ended with 11 tracks of overflow on 11 edges and the detailed router with no
violations. Both sign-off runs ended ``SIGNOFF FAIL`` with mutants as the only failed check.
The other 26 checks passed, record included (16 of 16 figures within 2% of the first run). The
sign-off figures are below, at SS unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - First route
     - Second route
   * - bench, coverage, gatesim, power, ir
     - bench does not build
     - pass, 5.36 mW
   * - mutants
     - not run
     - 70% of all (at least 85), 60% of control (at least 70)
   * - crossings
     - 6 unlisted, 1 qualified, reset structure
     - pass
   * - recovery, func
     - -0.2 ps
     - +132.0 ps
   * - setup, func
     - +13.7 ps
     - +23.5 ps
   * - hold, func SS / FF
     - +58.6 / +21.5 ps
     - +59.5 / +21.8 ps
   * - hold, shift SS / FF
     - -67.1 / -59.9 ps
     - +31.3 / +7.8 ps
   * - slew
     - 382 ps at 4 pins
     - pass
   * - port buffers
     - 8 ports
     - pass
   * - cell area
     - 2,483 um^2 (63.5%)
     - 2,655 um^2 (67.8%)

Open
----

* Mutants fail on the bench's reach into the lane. Survivors include a stuck
  ``marker_period`` bit, ``buffer_full`` stuck at 0, stuck deskew write selects, the lane
  number error synchronizer stuck at 0 and an inverted tx write pointer bit. They need bench
  runs that check these, and no layout change.
* The top does not yet hold the 250 ps reset budget, and its view of the lane was not rebuilt
  from this layout.
* Flat timing across the top and the lanes was not run.
