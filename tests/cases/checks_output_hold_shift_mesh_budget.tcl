# Mesh output held 200 ps past the edge

# Ask mesh_out to hold 200 ps past the mean clk_shift arrival, which the
# mesh register's clock-to-output delay does not reach at either corner.
set_output_delay {*}[at_mean_arrival clk_shift] -min -200 [get_ports mesh_out]
puts "fault: mesh_out holds 200 ps past the mean arrival"
