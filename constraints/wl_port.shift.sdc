# Port partition, scan shift

source /opt/signoff/sdc.tcl

# Shift clock on both clock ports
create_clock -name clk_shift -period 10000 [get_ports {clk_port clk_log}]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan on
# Hold scan_en high: every flop takes its scan input and every clock gate
# is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_port clk_log}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {ev_* rst_port_n lg_* timebase_* cfg_* scan_*}]
set_load 3 [get_ports {throttle rp_*}]
set_load 10 [get_ports {lg_* sts_* scan_out*}]

# Chains
set shift_clock [at_mean_arrival clk_shift]
set_input_delay {*}$shift_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Functional ports
# The neighbours shift on the same clock, so every other port is timed
# against it with the chains' budget.
set functional_inputs [get_ports -filter "direction == input" {ev_* rst_port_n lg_* timebase_* cfg_*}]
set_input_delay {*}$shift_clock -max 4000 $functional_inputs
set_input_delay {*}$shift_clock -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {throttle rp_* lg_* sts_*}]
set_output_delay {*}$shift_clock -max 4000 $functional_outputs
set_output_delay {*}$shift_clock -min 0 $functional_outputs
