Faults found by the testbench
=============================

Run B01 was the first run of the top-level testbench on the whole RTL. Four of its eight runs
passed (workload, peak, line_errors, registers). The others showed four faults in the design,
each fixed at its cause and then seen passing in the sign-off bench check.

Timer replay underflow (replay_window, lanes)
  A replay started by the replay timer underflowed the tx FIFOs on all lanes (TX_UNDERFLOW read
  0xff) and flits with bad CRCs followed. The framer started a replayed flit when only the row 0
  SRAM held it. Under a lane stall row 0 finished a cycle ahead of row 1, the next slot then wrote
  nothing, and the framer fell into a pattern with one empty slot per flit. A replayed flit now
  starts only when both rows hold it, and a null flit fills the slot otherwise. The pipeline model
  was given the same rule and an assertion that half 1 is held when its slot comes.

Ready and valid during reset (resets)
  ``tx_flit_ready`` stayed high for 2 to 5 cycles after ``core_rst_n`` or ``tx_rst_n`` asserted,
  ``rx_flit_valid`` for 2 to 3, and the AXI readies for 2 cfg cycles, because the logic behind
  them sees its reset only after the synchronizer and two flops. The ports are now closed by
  the reset synchronizers' outputs, which fall at once, and valid and ready are masked together
  so that both sides see the same handshake.

Marker grid after a cfg reset (resets)
  The framer kept the marker period that it had copied for a whole period, so after a cfg reset
  the first period was 16,385 words and the link did not return within the run. The framer now
  holds its marker grid at the start while all lanes are disabled or the line is in reset, and
  starts with a marker.

Data flit trusted in INIT_ACK (link_start)
  After the link epoch was added, a data flit whose echo was not the port's epoch was delivered
  in INIT_ACK. The receive checker now drops such a flit silently.

After the fixes the sign-off bench check passed all runs on the files of commit 24f48fd:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 33 s
   figures: bench_line_gbps=397.1 bench_flit_cycles=2
