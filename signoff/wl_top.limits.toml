# Wavellite-NIR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5

[timing]
max_delay_ns = 0.7

# Functional clocks
[[timing.clock]]
name = "clk_log"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_port*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tb"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift clock on every clock port
[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Cluster events and replay
[[timing.port]]
name = ["port*_ev_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["port*_throttle", "port*_rp_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Trace memory
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Mesh pass-through
[[timing.port]]
name = ["mesh_in*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["mesh_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Control
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput
[[goal]]
figure = "bench_log_words_per_kcycle"
min = 2000

[[goal]]
figure = "bench_port_events_per_kcycle"
min = 1000

# Outline, fixed at RTL freeze: 698.112 x 297.000 um
[[goal]]
figure = "die_area_um2"
max = 207339.3
