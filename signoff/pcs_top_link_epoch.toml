include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top_bumps.toml"]
design = "$build/link_epoch/source/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
build = "build"

[files]
synth = "$build/link_epoch/reference/pcs_top.v"
def = "$build/pcs_top/results/asap7/pcs_top/link_epoch/6_final.def"
gds = "$build/pcs_top/results/asap7/pcs_top/link_epoch/pcs_top.gds"

# ECO
# The ECO starts from the released routed top and changes only the cones of the retry
# sequencer's changed registers.
[frozen]
start = "$build/pcs_top/results/asap7/pcs_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # dead gates of the old cones
  "_42359_", "_42360_", "_42361_", "_42362_", "_52909_", "_52910_", "_52911_", "_52912_",
  "_52914_", "_52915_", "_52916_", "_52917_", "_52918_", "hold39196", "hold39197",
  "rebuffer14293", "rebuffer14541", "rebuffer20276", "rebuffer22251", "rebuffer30405",
  "rebuffer30686",
  # new registers on the core clock tree
  "u_retry_sequencer.quiet_q*",
]
reason = "the gates of the old cones that drive nothing after the patch are removed, and the ten registers of the quiet time that the patch adds join a leaf of the core clock tree"

# GOALS OF THE CHANGE
# From the plan of the patch list, printed before any layout change: 62 cells to add (10 of them
# registers), 21 dead cells to remove, no cell to move, and 123 nets to reroute (62 new, 40 with
# other pins, 21 removed). The repair may add up to 20 buffers with two nets each, and the router
# may move up to a third of the planned nets aside to reach the new pins.
# plan 62
[[goal]]
figure = "cells_added"
max = 82

# plan 21
[[goal]]
figure = "cells_removed"
max = 21

# plan 0
[[goal]]
figure = "cells_moved"
max = 0

# plan 123
[[goal]]
figure = "nets_rerouted"
max = 205

[[mode]]
name = "func"
sdc = ["constraints/pcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_top_shift.sdc"]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram_256x128"

# The lanes of release 1.1 are the lane's ECO, judged by its own sign-off.
[[macro]]
name = "pcs_lane"
lef = "$build/elastic_reset/views_routed/pcs_lane.lef"
gds = "$build/pcs_lane/results/asap7/pcs_lane/elastic_reset/6_final.gds"
lib = { slow = "$build/elastic_reset/views_routed/pcs_lane_slow.lib", typical = "$build/elastic_reset/views_routed/pcs_lane_typical.lib", fast = "$build/elastic_reset/views_routed/pcs_lane_fast.lib" }
report = "$build/signoff/pcs_lane_elastic_reset/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after the first placement"

# PORT USE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every register access completes with OKAY, so both response fields are tied to zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit aligned words whose writable fields all lie in bits 15 to 0, so the byte offset, the upper write data and its strobes are not read"

# CROSSINGS
# Listed first, so that the chain ends at the scan outputs are not taken by other entries. The
# entry names registers and lane pins alone: a port named in it would count as asynchronous
# wherever it reaches the register that ends a chain.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_*"]
to = ["scan_out*"]
reason = "the scan outputs carry the last flop of each chain, and are sampled only in shift mode, where one scan_clk clocks every chain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "tx_rst_n"]
reason = "every reset port is asynchronous and enters each clock through a reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each raw rx reset goes straight to its lane, whose own reset_sync takes it; the lane's sign-off checks that synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_tx_reset_pipe.second_stage*", "u_core_reset_pipe.second_stage*"]
to = ["u_lane*.core_rst_n", "u_lane*.tx_rst_n"]
reason = "the registered core and tx resets enter each lane, where the other side of each FIFO takes them through a reset_sync that the lane's sign-off checks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_tx_reset_pipe.second_stage*", "u_core_reset_pipe.second_stage*"]
reason = "the synchronized tx reset enters core_clk, and the core reset tx_clk, through a reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_axil_regs.lane_enable*"]
to = ["u_lane*.cfg_lane_enable"]
reason = "each lane enable is synchronized inside its lane into rx_clk and tx_clk by a sync_cell, which the lane's sign-off checks"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_axil_regs.marker_period_value*"]
to = ["u_lane*.cfg_marker_period*"]
reason = "a lane copies the marker period into rx and tx registers only while its synchronized enable is low, so the value is static whenever the lane runs"
