# Port partition settings

# Synthesis
set top_module wl_port
set synth_blackboxes {}
set synth_period_ps 1000

# Floorplan
set macro_lefs {}
set macro_libs {}
set outline_from_area 1
set core_utilization 0.58
set core_margin 1.08
set height_step 1.08

# Pins
# Each group: edge, spans as fractions of the edge, port patterns, clock at its middle
set pin_groups {
  {north {{0.02 0.98}} {scan_* rst_port_n ev_* throttle rp_*} {clk_port}}
  {south {{0.02 0.98}} {lg_* timebase_* cfg_* sts_*} {clk_log}}
}
set pin_partners {}
set pin_net_partners {}
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set clock_pin_layer M5
set clock_pin_gap 1.0
set pin_depth 0.2

# Placement
set place_density 0.68
set density_margin 0.08
set setup_margin 0

# Scan chains: index and clock of each
set scan_chains {{0 clk_port} {1 clk_port} {2 clk_port} {3 clk_log}}
set scan_stripe_height 5.4

# Routing
set max_routing_layer M5
