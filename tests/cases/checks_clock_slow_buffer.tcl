# Clock tree with one slow leaf buffer

# Slow the buffer that drives the first clock sink twelvefold, as an
# undersized leaf buffer would.
set sink [lindex [clock_sinks] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set cell [get_cells -of_objects $driver]
set_timing_derate -cell_delay -late 12.0 $cell
puts "fault: [get_full_name $cell] ahead of [get_full_name $sink] slowed twelvefold"
