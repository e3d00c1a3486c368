include = "signoff/pcs_lane.limits.toml"
design = "$build/port_fixes/source/pcs_lane.json"

[vars]
build = "build"

[files]
synth = "$build/port_fixes/lane_synth/pcs_lane.v"
def = "$build/recovery/pcs_lane/results/asap7/pcs_lane/base/6_final.def"
gds = "$build/recovery/pcs_lane/results/asap7/pcs_lane/base/6_final.gds"

# GOALS OF RELEASES 1.2 AND 1.3
# From the release 1.2 plan (runs/recovery_plan.rst), against release 1.1's lane (R43): 14,171
# cells, 2,665.9 um2 and 5.364 mW on the workload.
# plan 11,900
[[goal]]
figure = "placed_cells"
max = 12200

# plan 2,480
[[goal]]
figure = "cell_area_um2"
max = 2550

# plan 5.2
[[goal]]
figure = "power_mw"
max = 5.36

[[mode]]
name = "func"
sdc = ["constraints/pcs_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane_shift.sdc"]

# PORT BUDGETS
# The lane's budgets are derived from the top's in the lane's functional constraints. The two
# resets get less than the other inputs, because their clears are bounded at 800 ps.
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
name = ["core_rst_n", "tx_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["rx_lane_hunt", "rx_lane_flush", "tx_lane_data*", "tx_lane_marker", "tx_lane_count*", "tx_lane_write"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_lane_start"]
modes = ["func"]
input_ns = [0.0, 0.602]

[[timing.port]]
name = ["cfg_lane_enable", "cfg_marker_period*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cfg_lane_id*"]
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

# MACROS
# The lane holds no memory, but its bench is the top's, which instantiates the replay SRAMs.
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after the first placement"

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lock-up latch passes a scan chain link from one clock branch to another half a scan period late, so that the skew between the branches needs no hold delay; it drives only the next flop's scan input"

# CROSSINGS
# Listed first, so that the chain ends at the scan outputs are not taken by the FIFO entries. The
# entry names registers alone: a port named in it would count as asynchronous wherever it reaches
# the register that ends a chain.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_*"]
to = ["scan_out*"]
reason = "the scan outputs carry the last flop of each chain, and are sampled only in shift mode, where one scan_clk clocks every chain"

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
from = ["u_block_lock.locked", "u_marker_detect.lane_id_error", "u_tx_fifo.underflow"]
reason = "block lock and the lane number error are rx_clk levels, and the underflow flag is a tx_clk level held until the tx reset, each into a two-flop synchronizer to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lane_enable"]
reason = "lane enable from the top's cfg_clk registers, synchronized into rx and tx"

[[crossing]]
scheme = "static"
from = ["cfg_marker_period", "cfg_lane_id"]
reason = "the marker period is copied into rx registers only while the lane is not running (its synchronized enable low, or the elastic buffer's rx side held by an rx or core reset), and the lane number is tied at the top"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.*"]
reason = "the raw rx reset from the PHY clears only the lane's rx reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rx_reset_pipe.second_stage"]
to = ["u_elastic_buffer.u_write_reset_sync.*"]
reason = "the synchronized and retimed rx reset enters core_clk only through the elastic buffer's write reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_elastic_buffer.u_read_reset_sync.*", "u_tx_fifo.u_write_reset_sync.*"]
reason = "core_rst_n is synchronized and registered at the top and is a synchronous reset in core_clk, and it enters rx_clk and tx_clk only through the read reset synchronizer of the elastic buffer and the write reset synchronizer of the tx FIFO"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_tx_fifo.u_read_reset_sync.*"]
reason = "tx_rst_n is synchronized and registered at the top and is a synchronous reset in tx_clk, and it enters core_clk only through the read reset synchronizer of the tx FIFO"
