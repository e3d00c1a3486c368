include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top_bumps.toml"]
design = "$build/port_fixes/source/design.json"
related_clocks = [["core_clk", "cfg_clk"]]
# The top's timing audits took 61 minutes alone (R54), and one of release 1.1's timed out on a
# shared machine (R55).
patience = 2

[vars]
build = "build"

[files]
synth = "$build/port_fixes/top_synth/pcs_top.v"
def = "$build/recovery/pcs_top/results/asap7/pcs_top/eco/6_final.def"
gds = "$build/recovery/pcs_top/results/asap7/pcs_top/eco/pcs_top.gds"

# GOALS OF RELEASES 1.2 AND 1.3
# From the release 1.2 plan (runs/recovery_plan.rst), against release 1.1's top (R43): 70,185
# cells, 9,672.1 um2, and 162.86 mW for the block on the workload.
# plan 60,500
[[goal]]
figure = "placed_cells"
max = 62500

# plan 8,950
[[goal]]
figure = "cell_area_um2"
max = 9300

# plan 155.0
[[goal]]
figure = "power_mw"
max = 162.8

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

# The lanes of this layout, judged by their own sign-off
[[macro]]
name = "pcs_lane"
lef = "$build/recovery/pcs_lane/views_routed/pcs_lane.lef"
gds = "$build/recovery/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"
lib = { slow = "$build/recovery/pcs_lane/views_routed/pcs_lane_slow.lib", typical = "$build/recovery/pcs_lane/views_routed/pcs_lane_typical.lib", fast = "$build/recovery/pcs_lane/views_routed/pcs_lane_fast.lib" }
report = "$build/signoff/pcs_lane_recovery/report.json"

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

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lock-up latch passes a scan chain link from one clock branch to another half a scan period late, so that the skew between the branches needs no hold delay; it drives only the next flop's scan input"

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
to = ["u_core_reset_sync.*", "u_cfg_reset_sync.*", "u_tx_reset_sync.*", "u_tx_pin_core_sync.*"]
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
to = ["u_tx_in_core_sync.*", "u_tx_start.u_core_sync.*"]
reason = "the synchronized tx reset enters core_clk, and the core reset tx_clk, through a reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_axil_regs.lane_enable*"]
to = ["u_lane*.cfg_lane_enable"]
reason = "each lane enable is synchronized inside its lane into rx_clk and tx_clk by a sync_cell, which the lane's sign-off checks"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["lanes_off_q*"]
reason = "the registered all-lanes-disabled flag, a core_clk level, enters tx_clk through a two-flop synchronizer ahead of the tx reset pipe"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_tx_framer.period_q*"]
to = ["u_lane*.cfg_marker_period*"]
reason = "the line's marker period changes only while every lane is disabled or the core is in reset, and a lane copies it into rx registers only while it is not running, so the value is static whenever a lane runs"
