# Bounded flag behind a slow clock tree

# Clocks
create_clock -name clk_port -period 1000 [get_ports clk_port]
create_clock -name clk_log -period 1111 [get_ports clk_log]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks clk_port]
set_clock_uncertainty -setup 33.33 [get_clocks clk_log]
set_clock_uncertainty -hold 8 [get_clocks {clk_port clk_log}]

# Flag into the synchronizer
# The flag path misses the bound by about 23 ps at SS, while the capture
# clock reaches first_stage some 200 ps after the flag.
set_input_delay -clock clk_log 0 [get_ports lg_log_ready]
set_max_delay 100 -ignore_clock_latency -from [get_clocks clk_log] -to [get_pins first_stage/D]
set_false_path -hold -from [get_clocks clk_log] -to [get_pins first_stage/D]

# Output
set_output_delay -clock clk_port -max 400 [get_ports port_ready]
set_output_delay -clock clk_port -min 0 [get_ports port_ready]
