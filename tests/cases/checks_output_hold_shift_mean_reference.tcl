# Cluster outputs back on the mean arrival

# Count the cluster outputs from the mean clk_shift arrival again, as the
# shift SDC does. The case's partition launches them 60 ps after its clock
# pin, well before the top's registers are clocked.
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 [get_ports {port*_rp_* port*_throttle}]
puts "fault: cluster outputs counted from the mean arrival"
