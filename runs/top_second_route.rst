Top second route
================

These runs took ``pcs_top`` from its placed database to GDS for the first time, then through a
scripted ECO on the routed database, and judged it with the sign-off command's timing, electrical,
layout and IR checks. ``make route-top`` builds the top to GDS and ``make eco-top`` runs the ECO.

Crosstalk repair and overflow (R11)
-----------------------------------

The first global route of this session, rebuilt from the committed flow, ended with 12 tracks of
overflow and -98.8 ps at SS, with 56,904 buffers among 110,811 instances. The repair after global
routing had again buffered the nets into and over the lanes::

  [INFO RSZ-9972] Found 9183 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 23077 buffers in 17604 nets.

No limit of this block asks for those crosstalk cures. They are now turned off before the tree
(``tools/hooks/top_cts.tcl``), and the repair after global routing inserted 126 buffers. The
overflow that was left (35 tracks on 35 edges, every edge one track over with free tracks beside
it) lay in the gap between the first two SRAM columns and under the flit pins above it. The
horizontal layers now keep 10% of their tracks in reserve in place of 15%.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow after repairs (tracks)
     - Setup SS at global route (ps)
     - Buffers
   * - committed flow, cures on
     - 12 (first pass), after repairs 37
     - -98.8
     - 56,904
   * - cures off, 15% reserve
     - 35
     - +9.3
     - 46,954
   * - cures off, 10% reserve
     - 2 (one track on each of two edges beside the SRAMs)
     - -8.1 (one pass-through bit)
     - 

Detailed routing then finished with no violation in 25 s, and the final report and GDS merge ran
once M8 and M9 were given their resistance.

First sign-off reading (R11)
----------------------------

The sign-off command, run on the routed top without bench, mutants and DRC, failed on four
groups::

  fail setup/func/SS: -0.003779 ns, u_pass_through.west_data[208] to u_pass_through.east_data[208]
  fail hold/shift/SS: -0.092667 ns, scan_in[3] to u_lane0/scan_in[3]; 5 of 24585 endpoints miss
  fail slew/func/SS: 89 pins over; worst load_slew52838/A 0.5037 ns (at most 0.32)
  fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[18], scan_in[23], ...
  fail drop/VDD: 4.5411 % (at most 2.5), 31.8 mV at u_replay_buffer.g_column[1].u_row0.u_macro

* Slew: every mode holds ``scan_en`` at a constant, so no repair of the flow sized its tree, and
  the scan enable reached the scan flops at 0.5 ns.
* Shift hold: the lanes take ``scan_clk`` straight from its port, later than the top's registers
  get it through the clock multiplexer, and the scan inputs into the lanes had no hold padding.
* Port buffers: a few scan ports run straight between a port and a lane pin or a scan flop.
* IR: the drop was 20 to 30 mV over the whole strip above the lanes and 1 to 7 mV over the lanes.
  Reading the segment currents, about a third of it lay in the M8 and M9 straps (1.6 um every
  25 um per rail, so that half of the VDD straps had no bump over them) and a third in the M5
  and M6 stripes (every 10.8 um, M5 only 0.12 um wide, so one or two M5 stripes carried each
  SRAM's current).

Fixes (R12)
-----------

* A scripted ECO on the routed database (``flow/pcs_top/eco.tcl``) buffers the bare ports, lifts
  the constant on ``scan_en`` for one repair of slew and capacitance, repairs hold in both modes
  at SS and FF and then setup, legalizes, and routes incrementally. Its result is finished as the
  flow variant ``eco``, which is the top's final layout.
* The top's grid has M5 (0.216 um) and M6 stripes every 5.4 um, and M8 and M9 straps of 2 um
  with one of each rail every 10 um. The bump map is unchanged in pitch (50 um per rail, 16 um
  pads), but each pad is now centred on a strap of the other rail, so that it covers two straps
  of its own (``doc/integration.rst``).
* The configuration crossing into the lanes was split: the flat timing run showed the marker
  period reaching lane 7's register 4.4 ps past the 800 ps bound, because the top took 563 ps
  where the lane's constraints had left it 300. The top now has 500 ps to the lane pins and the
  lane 300 ps behind them.

Second sign-off reading (R12)
-----------------------------

With the ECO and the new grid, the same checks pass. The lanes' power in this reading came from
the lane's earlier sign-off report (run R09), since the lane's own run on this GDS had not been
made yet::

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 0.98886 % (at most 2.5), 6.92 mV at clkbuf_leaf_96__14175_ (106.218, 150.39)
        drop/VSS 1.5084 % (at most 2.5), 10.6 mV at hold44161 (106.785, 234.36)
  figures: power_mw=126.81 period_ns=0.9411 setup_slack_ns=0.022595 hold_slack_ns=0.006736

.. list-table::
   :header-rows: 1

   * - Figure
     - R11, routed
     - R12, ECO and new grid
   * - Setup, worst (ps)
     - -3.8 (func SS)
     - +22.6
   * - Hold, worst (ps)
     - -92.7 (shift SS)
     - +6.7
   * - Slew over the limit (pins)
     - 89
     - 0
   * - Ports without a buffer
     - 4
     - 0
   * - IR drop VDD / VSS
     - 4.54% / 4.42%
     - 0.99% / 1.51%
   * - Router violations after the ECO's route
     - 0
     - 0

The ECO buffered two scan inputs and one scan output, repaired 11 slew violations with 9 buffers,
and added hold buffers for the shift paths into the lanes. The flat run of the whole block
(``make block-checks``) then passed in both modes at SS and FF, and so did the 32 Gray buses and
the block's clock figures.

Not run in these readings: the bench, mutants, coverage, equivalence, DRC and LVS of the top, and
the levels check, which needs the lane's own sign-off on the same GDS.
