Our own checks on bad inputs
============================

Each check that the project writes was run once on an input made to fail it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_placed.tcl``
     - the lane's func constraints with one more line, ``set_false_path -to [get_ports
       no_such_port]``, on the placed lane of run R06
     - exit 1, ``FAIL constraint matches nothing: get_ports no_such_port``
   * - ``scripts/check_placed.tcl``
     - the top with a lane view whose scan clock arcs reached every lane input (an early form of
       the shift-mode views)
     - failed in func mode on the lanes' clock pins; the views now keep those arcs on the scan
       ports only
   * - ``scripts/check_floorplan.tcl``
     - a flow setting with a wrong top routing layer and a database with pins moved off their
       edge and a chain over 1,000 flops
     - exit 1 on the layer, pin-side and chain items
   * - ``make four-state``
     - an assertion failure (simulator exit 1), and a printed BENCH FAIL with exit 0, each in a
       scratch copy of the repository
     - the target failed on both
   * - Latency assertions
     - scratch copies of the RTL with the verdict 4 cycles late, the read-data capture 2 cycles
       late, the rollback taking the old pointer, the release one cycle late, and a third
       pass-through stage
     - each failed its property; a verdict 3 cycles late (6 in all, the limit) passed, as it
       should

Flat timing
-----------

``make flat-timing`` times the whole block flat: the top's routed netlist with the lane's routed
netlist in each of the eight instances, the lane's parasitics read under each instance, and the
top's constraints of each mode. Each mode and corner is a session of its own. Besides every path
between registers, the func runs judge the top's ports by interface and the shift runs judge
every scan chain link.

The port budgets are those of the Cicada-PCS specification, section Port budgets, read as the
func constraints set them. Flat, each budget therefore counts from the mean clock arrival over every
register of its clock in the whole block, the lanes' included. A port group fails on a negative
slack, and on a port that carries a signal but has no path in a check that the group needs. The
reset inputs are judged for setup only, against their 800 ps bound. Clocks and scan ports have no
func paths, and any other port outside the groups fails the run. The 26 AXI ports that carry no
signal (the byte offset, the upper write data and strobes, and the two response fields tied low)
are listed in the report.

A chain link runs from ``scan_in`` or a scan flop's QN to the next flop's SI or to ``scan_out``.
Every SI pin and every ``scan_out`` port ends one link. Each end is traced through the netlist,
across the lanes' edges, to exactly one source through buffers and inverters only. Its worst
setup and hold paths must start at that source and be timed on ``scan_clk``, and following the
links from each ``scan_in`` must reach the ``scan_out`` of the same number and take every scan
flop once. A link without a setup or a hold path fails the run. The block has 48,351 scan flops
(11,975 at the top and 4,547 in each lane) on 52 chains, 40 of them through the lanes (five in
each) and the top's 12, so 48,403 links.

Results
~~~~~~~

We ran ``make flat-timing NUM_CORES=4`` with ``ROUTED_DIR`` set to the build tree of ``make
signoff`` from a clean checkout of commit ccaa241 (the layout of runs R18 and R19). A session
takes 12 to 24 s and under 1.8 GB. Only func at FF passes on that layout. The misses below led
to the top's closure work (``top_closure.rst``), and on the release layout (R29, commit 7f306ca)
all four runs pass, with worst setup +29.8 ps (func, SS) and worst hold +6.9 ps (shift, SS, the
first link from ``scan_in[47]``).

.. list-table:: All paths (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -12.1 (port), +20.0 between registers
     - +53.6
     - +192.0
     - +19.4
   * - shift
     - +311.7
     - -24.8 (chain link), +30.4 inside the levels
     - +536.1
     - -36.1 (chain link), +9.7 inside the levels

.. list-table:: Port paths in func mode (slack in ps)
   :header-rows: 1

   * - Group
     - Ports
     - Paths
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``phy_rx_data``
     - 512
     - 512
     - 61.4
     - 297.5
     - 365.7
     - 140.7
   * - ``phy_tx_data``
     - 512
     - 512
     - 215.9
     - 169.9
     - 422.2
     - 87.4
   * - ``rx_flit_*``
     - 515
     - 522
     - **-12.1**
     - 84.0
     - 192.0
     - 24.2
   * - ``tx_flit_*``
     - 515
     - 515
     - 58.1
     - 66.2
     - 250.5
     - 20.9
   * - ``pt_in_*``
     - 513
     - 513
     - 50.3
     - 62.9
     - 215.9
     - 19.5
   * - ``pt_out_*``
     - 513
     - 513
     - 37.3
     - 78.7
     - 204.3
     - 30.8
   * - ``s_axi_*``
     - 106
     - 80
     - 580.1
     - 76.1
     - 836.2
     - 25.4
   * - resets
     - 11
     - 48
     - 250.4
     - 
     - 541.9
     - 

The paths column counts one worst path for each register that an input group reaches and one
for each output.

.. list-table:: Chain links in shift mode (slack in ps)
   :header-rows: 1

   * - Links
     - Count
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``scan_in`` into a lane
     - 40
     - 3,205.7
     - 201.4
     - 3,505.2
     - 86.7
   * - inside a lane
     - 36,336
     - 4,482.5
     - 30.4
     - 4,676.1
     - 9.7
   * - lane to ``scan_out``
     - 40
     - 2,622.5
     - 169.5
     - 3,194.8
     - 75.3
   * - ``scan_in`` into the top
     - 12
     - 3,318.3
     - 220.4
     - 3,579.1
     - 100.3
   * - inside the top
     - 11,963
     - 4,175.2
     - 32.9
     - 4,514.1
     - 10.5
   * - top to ``scan_out``
     - 12
     - 3,357.7
     - **-24.8**
     - 3,621.3
     - **-36.1**

North flit ports at SS
~~~~~~~~~~~~~~~~~~~~~~

Two ``rx_flit`` paths miss setup at SS::

   -12.1  top   u_rx_checker.out_valid$_DFFE_PP_/QN -> rx_flit_valid
    -7.6  top   rx_flit_ready -> u_rx_checker.slot_count[1]$_DFF_P_/D
  FAIL port group rx_flit: setup slack -12.1 ps

The mean ``core_clk`` arrival barely moves when the lanes count (at SS the late arrivals average
469.8 ps at the top's registers, 470.4 ps at the lanes' and 470.2 ps over the block). The register
nearest the mean is now a lane flop (``u_lane5/u_deskew_fifo``), whose clock leaves the top's tree
after ``clkbuf_1_0__f_core_clk``, so only 10.2 ps of common-path pessimism is removed. The top's own
sign-off takes a top register (``u_replay_buffer.read_data0_q[47]``) that shares most of the tree
with these flops. With that register as the reference in a scratch session, ``rx_flit_valid`` read
+21.7 ps, so the reference alone moves this path by 34 ps.

The flat run also reads the flow's parasitics, where the sign-off extracts its own. With the
sign-off's extraction of both levels the run gave -3.2 ps from ``rx_flit_ready`` to
``slot_count[1]`` and +9.4 ps at ``rx_flit_valid``, against +4.4 ps on the input path in the top's
sign-off. The input path therefore misses by about 8 ps that come from the reference, and still
misses with the sign-off's parasitics.

Last links of the top's chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own chains miss hold at ``scan_out``, two links at SS and five at FF::

   -24.8  top   u_tx_framer.second0_q[353]$_DFFE_PP_/QN -> scan_out[47]      (SS)
   -17.6  top   u_replay_buffer.read_data1_q[256]$_DFFE_PP_/QN -> scan_out[46]
   -36.1  top   u_tx_start.delay[6]$_DFFE_PP_/QN -> scan_out[51]             (FF)
   -36.0  top   u_tx_framer.second0_q[353]$_DFFE_PP_/QN -> scan_out[47]
  FAIL chain links top to scan_out: hold slack -36.1 ps, 5 links

In shift mode ``scan_clk`` reaches the lanes' flops far later than the top's, because each lane's
clock passes the top's scan clock buffers and then the lane's own clock mux (133 ps in
``u_lane2`` at SS). The late arrivals at SS average 417.0 ps at the top's flops and 677.5 ps at the
lanes', and 613.0 ps over the block. The tester's output budget is read against the block's mean,
which lies among the lanes' flops, about 180 ps after the mean of the top's own flops. Ends with
short output paths (two buffers and 245 ps from the clock pin to ``scan_out[47]`` at SS) change
before it. The top's sign-off, whose mean is that of its own registers, passes them. The
sign-off's extraction gives -29.3 ps at SS and -27.9 ps at FF.

Neither miss is mended here. For the chain ends, hold buffers on the top's last links or a
statement in the specification that the shift budgets count from each level's own registers
would both serve. For ``rx_flit``, the port registers of the specification's definition are the
top's, so a reference chosen among them would follow it more closely than the block's mean.

Bad inputs
~~~~~~~~~~

Each case is a file in ``tests/cases`` run as ``make TARGET FLAT_CASE=tests/cases/NAME.mk``. The
func cases run at FF, where the layout passes. The shift layout already fails on the links to
``scan_out``, so for the shift cases the table gives the failures that the case adds.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Bad input
     - Result
   * - ``flat_tight_port``
     - ``flat-func-fast``
     - pass-through input budget of 900 ps in place of 520
     - exit 1, ``FAIL port group pt_in: setup slack -164.1 ps``
   * - ``flat_unconstrained_port``
     - ``flat-func-fast``
     - false path from ``tx_flit_valid``
     - exit 1, ``FAIL port group tx_flit: 1 ports without a setup check, first tx_flit_valid``,
       and the same for hold
   * - ``flat_shift_hold``
     - ``flat-shift-slow``
     - hold uncertainty of 60 ps on ``scan_clk``
     - exit 1, inside a lane -19.6 ps on 5,376 links, inside the top -17.1 ps on 666 links, top
       to ``scan_out`` -74.8 ps on 5 links
   * - ``flat_untimed_link``
     - ``flat-shift-slow``
     - false path from ``scan_in[3]``
     - exit 1, ``FAIL 1 chain links without a setup check, first into
       u_lane0/u_tx_fifo.g_entry[10].entry_word[55]$_SDFF_PP1_/SI``, the same for hold, and
       chains that take 47,442 of 48,351 scan flops
   * - ``flat_gated_link``
     - ``flat-shift-slow``
     - the lane's first scan input buffer given an AND gate's master
     - exit 1, ``FAIL 8 chain links are not plain links, first ... passes AND2x2_ASAP7_75t_L
       u_lane0/scan_input1005``

The earlier cases still fail: ``flat_tight_core`` now also on four port groups (``rx_flit``
-283.8 ps), ``flat_unlinked_cell`` at the link and ``flat_wrong_spef`` on the lanes' parasitics.

Not checked
~~~~~~~~~~~

* The reference of every flat budget is the block's mean arrival, unlike either level's
  sign-off, and both misses above come from that. The check reads the constraints as they are
  and was not changed to pass.
* The parasitics are the flow's. The sign-off's own extraction differed by up to 22 ps on the
  failing paths (``rx_flit_valid`` read -12.1 ps with the flow's and +9.4 ps with the sign-off's).
  The check reads the flow's because the sign-off's exist only after a sign-off run.
* In shift mode only the chain ports are judged. The tester's budgets on the other ports stay
  with each level's sign-off, and so does hold at the scan flops' D pins, which sample nothing
  while ``scan_en`` is high. Capture is not a mode of this design.
* The link trace knows cells by name: SDFH for scan flops, and BUF, HB, INV and CKINV for the
  cells that a link may pass. A port carries no signal when its net reaches no cell (an input) or
  only tie cells (an output).
* The budgets themselves are taken from the constraints and not compared with the
  specification here.
* The layout tool's path point objects go stale after a few thousand paths, so the link check
  traces the netlist instead of reading path points. The lists of worst paths still read the
  points of ten paths each.
