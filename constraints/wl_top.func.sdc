# Top, functional mode

source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name clk_log -period 1111 [get_ports clk_log]
foreach i $ports {
  create_clock -name clk_port$i -period 1000 [get_ports clk_port$i]
}
create_clock -name clk_tb -period 4000 [get_ports clk_tb]
create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 33.33 [get_clocks clk_log]
set_clock_uncertainty -setup 30 [get_clocks {clk_port* clk_mesh}]
set_clock_uncertainty -setup 120 [get_clocks clk_tb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Banks, typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan off
# Hold scan_en low, since functional mode never shifts; the clock gates'
# test enable follows it.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_log clk_port* clk_tb clk_mesh clk_apb}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Cluster ports
foreach i $ports {
  set port_clock [at_mean_arrival clk_port$i]
  set_input_delay {*}$port_clock -max 450 [get_ports port${i}_ev_*]
  set_input_delay {*}$port_clock -min 0 [get_ports port${i}_ev_*]
  set_output_delay {*}$port_clock -max 500 [get_ports "port${i}_throttle port${i}_rp_*"]
  set_output_delay {*}$port_clock -min 0 [get_ports "port${i}_throttle port${i}_rp_*"]
}

# AXI master
set log_clock [at_mean_arrival clk_log]
set_input_delay {*}$log_clock -max 450 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$log_clock -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$log_clock -max 450 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$log_clock -min 0 [get_ports -filter "direction == output" axi_*]

# Mesh pass-through
set mesh_clock [at_mean_arrival clk_mesh]
set_input_delay {*}$mesh_clock -max 550 [get_ports mesh_in*]
set_input_delay {*}$mesh_clock -min 0 [get_ports mesh_in*]
set_output_delay {*}$mesh_clock -max 550 [get_ports mesh_out*]
set_output_delay {*}$mesh_clock -min 0 [get_ports mesh_out*]

# APB slave
set apb_clock [at_mean_arrival clk_apb]
set_input_delay {*}$apb_clock -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_clock -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_clock -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_clock -min 0 [get_ports -filter "direction == output" apb_*]

# Scan ports, idle here
# Chains 4i to 4i+2 run on clk_port<i>, 4i+3 and 32 on clk_log, 33 on
# clk_mesh, 34 on clk_tb and 35 on clk_apb.
set tb_clock [at_mean_arrival clk_tb]
foreach i $ports {
  set port_clock [at_mean_arrival clk_port$i]
  foreach chain [list [expr {4 * $i}] [expr {4 * $i + 1}] [expr {4 * $i + 2}]] {
    set_input_delay {*}$port_clock -max 500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$port_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$port_clock -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$port_clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
foreach {chain clock} [list 3 $log_clock 7 $log_clock 11 $log_clock 15 $log_clock 19 $log_clock 23 $log_clock 27 $log_clock 31 $log_clock \
                            32 $log_clock 33 $mesh_clock 34 $tb_clock 35 $apb_clock] {
  set_input_delay {*}$clock -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Set the scan paths aside
# While scan_en is low every SDFH takes D (QN = !(SE ? SI : D)), so nothing
# from a scan input is captured, and scan_out only shows the last flop of its
# chain. The delays above just anchor the ports, and the shift mode times
# these paths. make check-scan-exceptions confirms that every scan input
# reaches only SI pins of SDFH cells enabled from scan_en, here and in the
# partition, and that every scan output comes from a chain's last flop.
# The registers' data pins stand for the SI pins, which the synthesized
# netlist does not have yet.
set chain_heads [concat [all_registers -data_pins] [get_pins u_port*/scan_in*]]
set_false_path -from [get_ports scan_in*] -to $chain_heads
set_false_path -to [get_ports scan_out*]

# Gray buses and flags into the partitions
# Bound each bus from its launch register to the partition pin. The
# partition's timing model charges its own part less its clock insertion,
# which is at most 350 ps, so 350 ps here keeps the whole bus within 700 ps.
foreach i $ports {
  set inbound [get_pins "u_port$i/lg_ob_rptr_gray* u_port$i/lg_ib_wptr_gray* u_port$i/lg_log_ready u_port$i/timebase_gray* u_port$i/timebase_valid"]
  set_max_delay 350 -ignore_clock_latency -to $inbound
  set_false_path -hold -to $inbound
}

# Settings into the partitions
# Bound the update toggle like the Gray buses. The held mode is captured
# only on a port edge after its synchronized toggle has changed, and one
# register at the center of the band drives it into all eight partitions, so
# it takes 450 ps here. The partition's model takes the clk_port insertion
# at its mode registers out of this reading, and that insertion stays under
# 250 ps, so the whole crossing stays within 700 ps.
foreach i $ports {
  set toggle [get_pins u_port$i/cfg_update]
  set_max_delay 350 -ignore_clock_latency -to $toggle
  set_false_path -hold -to $toggle
  set mode [get_pins u_port$i/cfg_mode*]
  set_max_delay 450 -ignore_clock_latency -to $mode
  set_false_path -hold -to $mode
}

# Gray buses, flags and status out of the partitions
# Bound each path through the partition pin to its synchronizer. The
# partition's timing model adds its clock insertion to its own part, so the
# whole bus stays within 700 ps with that much to spare.
foreach i $ports {
  set outbound [get_pins "u_port$i/lg_ob_wptr_gray* u_port$i/lg_ib_rptr_gray* u_port$i/lg_port_ready u_port$i/sts_late u_port$i/sts_lost"]
  set_max_delay 700 -ignore_clock_latency -through $outbound
  set_false_path -hold -through $outbound
}

# Port resets
# Bound each raw port reset to the partition pin, behind which its
# synchronizer sits, by the rule of the Gray buses into the partition.
# The delay on the port's clock only anchors the path.
foreach i $ports {
  set_input_delay -clock clk_port$i 0 [get_ports rst_port${i}_n]
  set_max_delay 350 -ignore_clock_latency -from [get_ports rst_port${i}_n]
  set_false_path -hold -from [get_ports rst_port${i}_n]
}

# Top resets
# Bound each raw reset from its pin to its synchronizers; rst_apb_n also
# reaches one on clk_log for the drain's AXI bookkeeping. The delays only
# anchor the paths.
set_input_delay -clock clk_log 0 [get_ports rst_log_n]
set_input_delay -clock clk_tb 0 [get_ports rst_tb_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_log_n rst_tb_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_log_n rst_tb_n rst_apb_n}]

# Settings into the log domain
# Bound the held trace region, replay length and mode like their update
# toggle; the drain captures them only after the synchronized toggle changes.
set settings [get_cells {u_regs.cfg_mode* u_regs.base_low* u_regs.base_high* u_regs.cfg_trace_size* u_regs.cfg_replay_len*}]
set_max_delay 700 -ignore_clock_latency -from $settings -to [get_clocks clk_log]
set_false_path -hold -from $settings -to [get_clocks clk_log]

# Update toggle and count acknowledge into the log domain
# Bound each single-bit crossing into its synchronizer.
set log_syncs [get_pins {u_drain.u_update_sync.first_stage*/D u_drain.u_count_ack_sync.first_stage*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_apb] -to $log_syncs
set_false_path -hold -from [get_clocks clk_apb] -to $log_syncs

# Status into the register domain
# Bound the log's status bits and the trace count request into their
# synchronizers, and the timebase's valid bit into its own.
set log_status [get_pins {u_regs.u_log_status_sync.first_stage*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_log] -to $log_status
set_false_path -hold -from [get_clocks clk_log] -to $log_status
set timebase_status [get_pins {u_regs.u_timebase_valid_sync.first_stage*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_tb] -to $timebase_status
set_false_path -hold -from [get_clocks clk_tb] -to $timebase_status

# Trace count
# Bound the held count into its copy in the register domain, which is loaded
# only after the synchronized request toggles.
set trace_count [get_cells {u_drain.count_value*}]
set_max_delay 700 -ignore_clock_latency -from $trace_count -to [get_clocks clk_apb]
set_false_path -hold -from $trace_count -to [get_clocks clk_apb]
