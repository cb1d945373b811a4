# Port partition settings

# Synthesis
set top_module wl_port
set synth_blackboxes {}
set synth_period_ps 1000

# Floorplan
set macro_lefs {}
set macro_libs {}
set macro_fast_libs {}
set outline_from_area 1
set core_utilization 0.54
set core_margin 1.08
set height_step 1.08

# Pins
# Each group: edge, spans as fractions of the edge, port patterns, clock at its middle
set pin_groups {
  {north {{0.02 0.98}} {scan_* rst_port_n ev_* throttle rp_*} {clk_port}}
  {south {{0.02 0.98}} {lg_ib_* lg_ob_rptr_gray lg_ob_wptr_gray lg_ob_raddr lg_ob_rd lg_log_ready lg_port_ready lg_rst_n sts_* cfg_* timebase_* lg_ob_rdata} {clk_log}}
}
set pin_partners {}
set pin_net_partners {}
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set clock_pin_layer M5
set clock_pin_gap 1.0
set pin_depth 0.2

# Crossing registers
# The launch and first capture registers of these ports are placed at their
# pins, so that each bounded crossing keeps its short share inside.
set anchor_ports {
  lg_ob_wptr_gray lg_ib_rptr_gray lg_port_ready sts_late sts_lost
  lg_ob_rptr_gray lg_ib_wptr_gray lg_log_ready timebase_gray timebase_valid
  cfg_mode cfg_update rst_port_n
}
set anchor_partition_pins {}

# Placement
set place_density 0.68
set density_margin 0.08
set setup_margin 0
set output_buffer BUFx6f_ASAP7_75t_L

# Scan chains: index and clock of each
set scan_chains {{0 clk_port} {1 clk_port} {2 clk_port} {3 clk_log}}
set scan_stripe_height 5.4

# Clock tree
# Each clock gate is cloned to drive at most this many registers.
set clock_gate_group 16

# Hold is repaired at both corners with a margin, since the partition's hold
# reads a few picoseconds worse in flat timing than alone.
set hold_margin 10
# Shift-mode hold keeps the 10 ps margin: at 20 ps the shift stage added
# 578 hold cells against 331, and the global route of partition trial 6
# read -433.7 ps before its repairs against -170.4 ps.
set shift_hold_margin 10
set cts_setup_passes 10

# Port registers within this many ps of their clock's mean arrival at SS on
# the placement estimate (signoff's limit is 50 ps at clk_port), in at most
# this many rounds of pad buffers and higher taps (flow/port_skew.tcl)
set port_skew_tolerance 25
set port_skew_rounds 5
set port_skew_buffer BUFx4_ASAP7_75t_L

# Setup is repaired after the tree with a margin, since in partition run 1b
# setup read 170 ps worse on the global routes than on the tree stage's
# placement estimate (-171.6 against -2.2 ps).
set cts_setup_margin 100

# Routing
# At 0.3 the repaired partition of trial 6 overflowed or detoured nets in
# the incremental routes (GRT-0704 asked for 0.25); at 0.25 its repairs
# reached -33.3 ps with no slew miss left (build 6e)
set routing_adjustment 0.25
set max_routing_layer M5
