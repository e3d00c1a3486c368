Scan shift simulation
=====================

``make scan-shift`` shifts a pattern through every scan chain of the placed netlists of runs
R06 (lane) and R07 (top), in shift mode: ``scan_mode`` and ``scan_en`` high, ``scan_clk`` at
5 ns and every functional clock held low, since the clock muxes pass ``scan_clk``. The netlists
are written from the databases after placement repair (``3_6_place_repair_timing``). Three runs
are made:

* the lane alone, on its 5 chains
* the top alone, on its 12 own chains, with each lane an empty box
* the whole block, the top with the lane netlist in every ``u_laneN``, on all 52 chains

The length and inversion of every chain are listed by ``scripts/scan_chains.tcl`` from the
placed database, not from the netlist under test. The script walks each chain from
``scan_in[i]`` through SI and QN, across repair buffers and inverters, to ``scan_out[i]``. At
the top a lane's chain counts as one element with the lane's own length and inversion. Every
SDFH stage inverts, because the flop has only QN, and no inverter sits on a link, so a chain
inverts exactly when its length is odd. The script fails on a chain that forks, stops or loops,
and on a scan flop that no chain holds.

Each chain gets 104 bits: its own port number (8 bits), a walking 1 over eight bytes, then 1100
eight times. The bench clocks the longest chain's length plus the pattern, and compares each
pattern bit at ``scan_out`` with the bit that entered one chain length earlier, inverted where
the listing says. Edges before the first pattern bit arrives show the unknown start state and
are not compared. Any wrong or unknown bit fails with the chain and bit named.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Lengths
     - Inverting
     - Bits compared
     - Result
     - Time
   * - lane
     - 5
     - 909 to 910
     - 3 (the 909-flop chains)
     - 520
     - pass
     - under 1 s
   * - top alone
     - 12 (ports 40 to 51)
     - 997 to 998
     - 2 (ports 40 and 46)
     - 1,248
     - pass
     - 3 to 5 s
   * - whole block
     - 52
     - 909 to 998
     - 26
     - 5,408
     - pass
     - 1 s

The whole target, with the netlists written and the chains listed, takes 4 to 8 s, so it fits
easily in CI. The listing accounts for every scan flop::

  Scan flops on chains: 4547 of 4547
  Scan flops on chains: 11974 of 11974
  SCAN SHIFT PASS: 52 chains, 5408 bits compared, 1101 edges, longest chain 998

The lane's 4,557 flops include the 10 asynchronously cleared flops of its reset synchronizers,
which stay off the chains. The longest chain, 998 flops at the top, is within the 1,000-flop
limit.

Cell models
-----------

The kit's Verilog models cover the RVT cells only, while the lane netlist holds 2,122 LVT cells
and the top 28,738. The cell models are therefore written by Yosys from the slow Liberty files
of both thresholds into the build folder. The Liberty reader skips the clock gate, whose
function is a clock-gating group, and the tap cell. ``tb/scan/scan_cells.v`` models those two,
and boxes the replay SRAMs, which hold no scan flops. The clock gate model forces the gate open
while SE (``scan_en``) is high, as the cell does.

Bad input
---------

``make scan-shift SCAN_CROSSED="1:100 3:400"`` writes a lane netlist in which the SI pins of
flop 100 of chain 1 and flop 400 of chain 3 are exchanged by ``scripts/scan_cross_links.tcl``.
Chain 1 then carries 1,209 flops to ``scan_out[1]`` and chain 3 carries 609. The target failed
in the lane run. Run on past that failure, the whole block failed on chains 1 and 3 of every
lane::

  ERROR: tb/scan/scan_shift_tb.sv:194: scan chain 1 (length 909) bit 0: scan_out x, expected 0
  ERROR: tb/scan/scan_shift_tb.sv:194: scan chain 3 (length 909) bit 0: scan_out 1, expected 0
  SCAN SHIFT FAIL: 2 of 5 chains, 130 of 520 bits wrong
  SCAN SHIFT FAIL: 16 of 52 chains, 1044 of 5408 bits wrong

Crossing at equal positions (``"1:100 3:100"``) leaves both lengths unchanged, and only the
port number at the head of each pattern tells the chains apart. It failed on one bit of each::

  ERROR: tb/scan/scan_shift_tb.sv:194: scan chain 1 (length 909) bit 1: scan_out 0, expected 1
  SCAN SHIFT FAIL: 2 of 5 chains, 2 of 520 bits wrong

.. list-table::
   :header-rows: 1

   * - Lane netlist
     - Lane run
     - Whole block
   * - as placed
     - pass, 5 of 5 chains
     - pass, 52 of 52 chains
   * - links crossed at 100 and 400
     - fail, chains 1 and 3, 130 bits
     - fail, 16 chains, 1,044 bits
   * - links crossed at 100 and 100
     - fail, chains 1 and 3, 1 bit each
     - fail, 16 chains, 32 bits

Not checked
-----------

* The simulation has zero delay and no timing. Shift timing is held by the shift-mode timing
  runs instead.
* Capture (``scan_en`` low) and the change between the modes are not simulated.
* The netlists are from placement. The clock tree, the scan input buffers that the lane's
  clock tree step adds, and routing repair are not yet in them, so the target must run again on
  the routed databases.
* The top-alone run checks none of the 40 chains that pass through the lanes, which the whole
  block covers.
