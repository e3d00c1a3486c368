include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

[vars]
build = "build"

[files]
synth = "$build/pcs_lane/synth/pcs_lane.v"
def = "$build/pcs_lane/results/asap7/pcs_lane/base/6_final.def"
gds = "$build/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane_shift.sdc"]

# PORT BUDGETS
# The lane's budgets are derived from the top's in the lane's functional constraints.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["phy_rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["phy_tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["rx_lane_read"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["core_rst_n", "rx_lane_hunt", "rx_lane_flush", "tx_lane_data*", "tx_lane_marker", "tx_lane_count*", "tx_lane_write"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_rst_n", "tx_lane_start"]
modes = ["func"]
input_ns = [0.0, 0.602]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rx_lane_data*", "rx_lane_marker", "rx_lane_valid", "rx_lane_overflow", "rx_lane_full", "tx_lane_full", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.753]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_pointer_gray*", "u_elastic_buffer.read_pointer_gray*", "u_tx_fifo.write_pointer_gray*", "u_tx_fifo.read_pointer_gray*"]
reason = "Gray pointers of the two asynchronous FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry*", "u_tx_fifo.g_entry*"]
reason = "FIFO entries are read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lane_enable"]
reason = "lane enable from the top's cfg_clk registers, synchronized into rx and tx"

[[crossing]]
scheme = "static"
from = ["cfg_marker_period", "cfg_lane_id"]
reason = "the marker period is copied into rx registers only while the synchronized lane enable is low, and the lane number is tied at the top"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "core_rst_n", "tx_rst_n"]
reason = "each reset enters the other clocks of its FIFOs through a reset_sync"
