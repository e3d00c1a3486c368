include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top_bumps.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
build = "build"
# The lane views of the routed lane, or of the placed lane for an early run
lane_views = "views_routed"

[files]
synth = "$build/pcs_top/synth/pcs_top.v"
def = "$build/pcs_top/results/asap7/pcs_top/eco/6_final.def"
gds = "$build/pcs_top/results/asap7/pcs_top/eco/6_final.gds"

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

[[macro]]
name = "pcs_lane"
lef = "$build/pcs_lane/$lane_views/pcs_lane.lef"
gds = "$build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"
lib = { slow = "$build/pcs_lane/$lane_views/pcs_lane_slow.lib", typical = "$build/pcs_lane/$lane_views/pcs_lane_typical.lib", fast = "$build/pcs_lane/$lane_views/pcs_lane_fast.lib" }
report = "$build/signoff/pcs_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after the first placement"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "tx_rst_n", "rx_rst_n"]
reason = "every reset port is asynchronous and enters each clock through a reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_tx_reset_pipe.second_stage*", "u_core_reset_pipe.second_stage*"]
reason = "the synchronized tx reset enters core_clk, and the core reset tx_clk, through a reset_sync"
