Sizing at the first synthesis
=============================

The requirements estimate 19,000 cells for a lane and 20,000 for the top's own logic, and
allow a deskew depth of 16 to 30 words. We synthesized each level at SS with LVT and RVT
cells, scan-capable flops kept under their RTL names and the instantiated clock gates kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Depth
     - Cells
     - Flops
     - Cell area (um^2)
   * - R01
     - pcs_lane
     - 24
     - 9,159
     - 4,149
     - 1,755
   * - R02
     - pcs_lane
     - 30
     - 9,879
     - 4,557
     - 1,930
   * - R03
     - pcs_top (lanes as black boxes)
     - 30
     - 38,077
     - 11,470
     - 6,905 of its own (35,843 with the SRAMs)

We set DESKEW_DEPTH to 30, the largest depth allowed, which brings the lane nearest its
estimate and also raises the skew tolerated in every case from about 21 words (25 ns) to 26
words (31.3 ns), above the 29 ns that the plan aimed at. The lane is still about half of its
estimate. It is dominated by storage (the 30-word deskew FIFO, the 8-word elastic buffer and the
16-word tx FIFO hold 3,020 of its flops), and the per-entry clock gates leave that storage with
no enable muxes. We did not pad or cut function to reach the estimate.

The top's own logic is about twice its estimate, and its 11,470 flops exceed the 9,000 to
10,000 planned. The largest parts are the transmit framer (16,491 cells, 3,733 flops, with its
two-flit input buffer and three pipeline stages of 512 bits), the receive checker (6,939 cells,
3,633 flops, which holds each flit until its verdict and two delivered flits), the receive CRC
(4,472) and the pass-through (2,052 cells, 1,026 flops). About half of the top's cells are the
inverters that the kit's QN-only flops need. The top's synthesized netlist is well inside the
sign-off bound of 1.5 times the planned 40,000 cells.

Consequences for the plan:

* 4,557 lane flops need five scan chains of at most 1,000, not four.
* 11,470 top flops need twelve chains, so the top has 52 scan ports.
* The minimum marker period rises from 57 to 69 words with the deeper deskew FIFO.
* The synthesized design has about 8 x 9,879 + 38,077 = 117,000 cells. Placed, with port and
  repair buffers, it holds about 8 x 10,918 + 63,083 = 150,000 (runs R06 and R07), against the
  172,000 that the requirements estimate.

The timing figures of R01 to R03 are the synthesis tool's layout estimates, before placement.
R02's miss is on the lane's registered outputs, whose budget counts from the clock source before
the tree is built. It was gone after placement (run R04).
