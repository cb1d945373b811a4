# Top, scan shift

source /opt/signoff/sdc.tcl

# Shift clock on every clock port
set clock_ports [get_ports {clk_log clk_port* clk_tb clk_mesh clk_apb}]
create_clock -name clk_shift -period 10000 $clock_ports
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Banks, typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan on
# Hold scan_en high: every flop takes its scan input and every clock gate
# is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Chains
set shift_clock [at_mean_arrival clk_shift]
set_input_delay {*}$shift_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Functional ports
# The neighbours shift on the same clock, so every other port is timed
# against it with the chains' budget.
set functional_inputs [get_ports -filter "direction == input" {port* axi_* mesh_in* apb_* rst_*}]
set_input_delay {*}$shift_clock -max 4000 $functional_inputs
set_input_delay {*}$shift_clock -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {port* axi_* mesh_out* apb_*}]
set_output_delay {*}$shift_clock -max 4000 $functional_outputs
set_output_delay {*}$shift_clock -min 0 $functional_outputs

# Partition outputs into synchronizer first stages
# Each first stage is a scan flop (SDFH) inside a chain. While scan_en is high
# it takes its scan input, and its D pin selects nothing: the library gives
# QN = !(SE ? SI : D). The timer keeps the hold check at that D pin under case
# analysis, and the partitions launch about 200 ps before the top's clk_log
# registers capture, so hold is set aside on these paths in this mode. Ports
# into first stages keep their hold check. make check-shift-exceptions
# confirms that every first stage is an SDFH enabled from scan_en.
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == wl_port" u_port*] -filter "direction == output"]
set_false_path -hold -through $partition_outputs -to [get_pins {*_sync.first_stage*/D}]
