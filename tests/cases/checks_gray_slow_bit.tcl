# Gray bus with one slow bit

# Slow the top's last cell ahead of u_port3/timebase_gray[17] twelvefold, as
# a detour or a weak buffer would.
set pin [get_pins {u_port3/timebase_gray[17]}]
set cell [lindex [get_fanin -to $pin -flat -only_cells -levels 1] end]
set_timing_derate -cell_delay -late 12.0 $cell
puts "fault: [get_full_name $cell] slowed twelvefold"
