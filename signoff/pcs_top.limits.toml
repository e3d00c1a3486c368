kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.2044
uncertainty_ns = [0.010, 0.0362]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.010, 0.0362]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9411
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.8823
uncertainty_ns = [0.010, 0.0565]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["phy_rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["phy_tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["rx_flit_*", "tx_flit_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_flit_cycles"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 105030.0
