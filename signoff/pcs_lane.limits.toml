kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[goal]]
figure = "die_area_um2"
max = 4147.0
