# Scan enable and shift-mode hold

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners, with the macros' own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SHIFT_SDC)
set_dont_use $dont_use_cells
set_placement_rc
estimate_parasitics -placement

# Buffer the scan enable
# Case analysis holds scan_en in both modes, so the repairs never see its
# fanout of several thousand pins. Freed here, it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 1 [get_ports scan_en]
puts "shift: scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins after repair"

# Repair hold on the chains
# While scan_en is high every scan flop takes SI, and the neighbours shift
# too, so the flops' D pins and the functional outputs capture nothing. In
# this session only, their hold checks are set aside, so that the repair
# serves the chains. Sign-off still times them, and their misses are listed.
estimate_parasitics -placement
file delete $out/shift_slack.txt
report_slack $out/shift_slack.txt fast min
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -to $data_pins
set_false_path -hold -to [get_ports -filter "direction == output" $shift_functional_outputs]
puts "shift: hold set aside on [llength $data_pins] D pins and the functional outputs"
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack $out/shift_slack.txt slow max
report_slack $out/shift_slack.txt fast min
report_slack $out/shift_slack.txt slow min
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
