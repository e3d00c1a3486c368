Placement after the repair fix
==============================

With the flit inputs registered (commit 60b7895), a new top placement first failed worse than
before, at -326.8 ps (TNS -4.8 ns on 17 endpoints). The worst path ran from
``u_rx_crc.partial[213]`` to ``u_rx_crc.first_sum[25]`` over a 190 um wire through five
HB1xp67 cells. The flow's timing repair after placement loads the design without the list of
barred cells, so it used xp and HB cells that synthesis never does. A hook before that repair
now applies the list again at both levels (runs R06 and R07, commit e3093ae).

.. list-table::
   :header-rows: 1

   * - core_clk at placement (ps)
     - lane
     - top
   * - R04 and R05, before the flit input fix
     - +41.2
     - -98.4
   * - flit inputs registered, repair without the barred list
     -
     - -326.8
   * - R06 and R07, barred list applied
     - +32.2
     - +20.9

.. list-table:: R06 and R07
   :header-rows: 1

   * -
     - pcs_lane
     - pcs_top (own cells)
   * - cells, flops
     - 10,918, 4,557
     - 63,083, 12,002
   * - cell area, utilization
     - 2,359 um^2, 60.4%
     - 9,998 um^2, 55.3%
   * - LVT, RVT, SLVT
     - 8.1%, 91.9%, 0%
     - 18.2%, 81.8%, 0%
   * - setup, func, SS (ps)
     - rx +398.4, tx +127.4, core +32.2
     - rx +518.4, tx +268.9, core +20.9, cfg +349.5
   * - hold, func, SS and FF (ps)
     - +15.4, +1.5
     - +41.5, +15.2
   * - shift mode, setup SS, hold FF (ps)
     - +3,411, +1.5
     - +2,787, +2.4
   * - scan chains, longest
     - 5, 910
     - 12, 998

The worst lane path runs from the deskew FIFO's head register to ``rx_lane_data``. The worst top
paths run from the pass-through's second stage to ``pt_out_data``, from the register counters,
and from ``u_lane0/rx_lane_data`` into the deskew release. ``tx_flit_valid`` now has +217 ps.

Of the top's 63,083 cells, 26,634 are buffers: 3,211 port buffers and about 23,000 added by the
timing-driven global placement (+29.9% of area). With eight lanes of 10,918 cells the block
holds about 150,000 placed cells.

A trial global route of the placed top on M2 to M7 gave an overflow of 198 tracks on 189 gcell
edges (M2 7, M3 59, M4 24, M5 39, M6 15, M7 54) at 17.2% usage. 192 of them lie in the strip just
north of the lane row (y from 141 to 150 um), near the lane corners and channels of lanes 1, 3,
4 and 5, where the lanes' north pins turn into the channels. This must be cleared before the top
is routed in detail.

The lane's Gray pointer buses are at most 146.2 ps long with at most 43.7 ps of bit-to-bit skew at
SS (18.2 ps at FF). Timing here has ideal clocks; the lane's hold margin at FF (+1.5 ps) needs a
look once the tree is built.
