# Wavellite-NIR port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "clk_port"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_log"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline, fixed at RTL freeze: 162.00 x 81.00 um
[[goal]]
figure = "die_area_um2"
max = 13122.0
