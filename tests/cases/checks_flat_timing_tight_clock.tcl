# Log clock at 300 ps

# Redefine clk_log at 300 ps, which no register-to-register path of the log
# domain can meet.
create_clock -name clk_log -period 300 [get_ports clk_log]
puts "fault: clk_log redefined at 300 ps"
