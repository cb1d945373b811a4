# Top settings

# Synthesis
set top_module wl_top
set synth_blackboxes {wl_port}
set synth_period_ps 1000
# Gray pointers launched at the top, and the binary pointers that share their top bit
set synth_keep_registers {
  wl_port_link*/w:ob_rptr_gray wl_port_link*/w:ob_rptr
  wl_port_link*/w:ib_wptr_gray wl_port_link*/w:ib_wptr
}

# Floorplan
# The routed partition's views come from its build folder unless PARTITION_DIR names another
set partition_dir build/wl_port/views
if {[info exists ::env(PARTITION_DIR)]} {
  set partition_dir $::env(PARTITION_DIR)
}
set macro_lefs [list $bank_lef $partition_dir/wl_port.lef]
set macro_libs [list $bank_lib $partition_dir/wl_port_slow.lib]
set macro_fast_libs [list $bank_lib $partition_dir/wl_port_fast.lib]
set outline_from_area 0
set core_margin 1.08
set channel 10.0
set band_height 115.0

# Macros
set partition_master wl_port
set north_row {u_port0 u_port1 u_port2 u_port3}
set south_row {u_port4 u_port5 u_port6 u_port7}
set bank_master fakeram_256x128
set bank_pin_gap 34.0
set bank_pair_gap 6.0
set macro_halo 2.0
set mesh_stage_width 4.0
# The east stage stands this far east of the bank row's halo, which takes
# wire from its output leg and adds it to the clock trunk.
set mesh_east_offset 30.0
set mesh_input mesh_in
# Each mesh bit is repeated once in the middle channel of a partition row
set mesh_repeater BUFx6f_ASAP7_75t_L

# Pins
# Each group: edge, spans as fractions of the edge, port patterns, clock at its middle
set pin_groups {
  {west {{0.02 0.98}} {mesh_in* scan_*} {}}
  {east {{0.02 0.30} {0.70 0.98}} {mesh_out*} {}}
  {east {{0.30 0.70}} {rst_apb_n apb_* clk_apb axi_*} {}}
}
# clk_apb is spread with its group, so that it lands on a horizontal layer.
# At its own M5 pin on the east edge, detailed routing left three Rect Only
# markers (top back end 2).
# Ports that face a partition pin: pattern, instance, pin
set pin_partners {
  {{^port(\d)_(.*)$} {u_port\1} {\2}}
  {{^clk_port(\d)$} {u_port\1} {clk_port}}
  {{^rst_port(\d)_n$} {u_port\1} {rst_port_n}}
}
# Ports that face the partition pin on their net
set pin_net_partners {scan_in* scan_out*}
set middle_channel_pins {rst_log_n clk_log clk_tb rst_tb_n clk_mesh}
set pin_layers_vertical {M3 M5 M7}
set pin_layers_horizontal {M4 M6}
set clock_pin_layer M5
set clock_pin_gap 1.0
set pin_depth 0.2

# Crossing registers
# Launch registers of partition inputs: pin pattern and the fraction of the
# way from the pins to the center of the band. The mode register drives all
# eight partitions, so it sits at the center. The link's read pointer and
# address are split between the merge's grant and the partition pins.
set anchor_ports {}
set anchor_partition_pins {
  {timebase_gray 0.0} {timebase_valid 0.0} {lg_ib_wptr_gray 0.0} {lg_log_ready 0.0}
  {cfg_mode 1.0} {cfg_update 0.0}
  {lg_ob_rptr_gray 0.3} {lg_ob_raddr 0.3} {lg_ib_wdata 0.0}
}
# Synchronizers of partition outputs: pin pattern and the fraction of the
# way from the pin to the center of the band (flow/anchor_outputs.py)
set anchor_partition_outputs {
  {lg_port_ready 0.0} {sts_late 0.0} {sts_lost 0.0}
}

# Placement
set place_density 0.60
set density_margin 0.08
set setup_margin 20
set output_buffer BUFx6f_ASAP7_75t_L

# Scan chains: index and clock of each
set scan_chains {{32 clk_log} {33 clk_mesh} {34 clk_tb} {35 clk_apb}}
set scan_stripe_height 5.4

# Clock tree
# Each clock gate is cloned to drive at most this many registers.
set clock_gate_group 16
set bank_clock_pin clk
set partition_log_clock clk_log
# The partitions' clk_log feed and the register tree are balanced with single
# buffers of about two steps each, to within one and a half steps.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 10

# Early port registers are padded to within this many ps of their clock's
# mean arrival at SS on the placement estimate, in at most this many rounds
# (signoff's limit is 55.6 ps at clk_log and 50 ps at clk_mesh)
set port_skew_tolerance 25
set port_skew_rounds 3

# Hold is repaired at both corners with a margin, since the partition's hold
# reads a few picoseconds worse in flat timing than alone.
set hold_margin 10
set shift_hold_margin 10
set cts_setup_passes 4
# Hold paths through a pin with less setup slack than this (ps) get their
# delay in front of the endpoint: setup on clk_log lost 214 ps from the tree's
# estimate to the routes in back end 5 (-120.6 placed, -334.0 routed).
set hold_setup_guard 150
set endpoint_hold_buffer HB4xp67_ASAP7_75t_R
# Partition pins of the Gray buses that the top launches; each launch net
# is kept to its pin, other loads behind a buffer at the flop
set gray_partition_pins {^(lg_ob_rptr_gray|lg_ib_wptr_gray|timebase_gray)\[}
set gray_isolation_buffer BUFx2_ASAP7_75t_R

# Routing
set routing_adjustment 0.3
set max_routing_layer M7

# Clock tree wire limits
# Registers per cluster and cluster diameter (um) keep the builder from
# grouping clock gates across the bank row. Clock wires longer than the limit
# (um) get repeaters: at 60 um the repeaters on clk_mesh's port net took its
# insertion to 405 to 432 ps at global route, at 100 um it read 270 to 312 ps.
set clock_cluster_size 10
set clock_cluster_diameter 30
set clock_wire_length 100
# Sinks farther than this (um) from their leaf buffer get a buffer of their own
set clock_sink_radius 25
set clock_split_buffer BUFx8_ASAP7_75t_L
