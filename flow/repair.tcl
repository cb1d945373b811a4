# Placement repair and timing

source flow/common.tcl
read_db $::env(IN_DB)
read_libraries
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_placement_rc
check_constraints

# Release the fixed standard cells to legalization
# Cells placed by script (the top's mesh stages) stay fixed through global
# placement. The resizer may widen them, so legalization must be free to move
# them by a few sites.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Give each constant load a tie cell of its own
# Synthesis maps every constant to one tie cell per level, and on partition
# run 5 one TIELOx1 in the far corner drove 47 u_unpack.second_info D pins
# over 77 fF of wire (2.17 ns of slew on the global routes, 0.95 ns in
# sign-off), which repair_design leaves to constant nets.
foreach tie [list $tie_low $tie_high] {
  set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
repair_design

# Repair setup and legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/placed_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $out/placed_paths.rpt
set figures [open $out/placed_slack.txt w]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups "path delay"
foreach group $groups {
  set worst 0.0
  set total 0.0
  # Keep the failing endpoints here, since -slack_max drops bounded paths
  # (see report_slack)
  foreach path [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "timing: %-10s WNS %8.1f ps  TNS %10.1f ps" $group $worst $total]
  puts $figures [format "%s|%.1f|%.1f" $group $worst $total]
}
close $figures
report_wns
report_tns
report_design_area
report_cell_usage -verbose

global_connect
check_supply_pins
write_db $::env(OUT_DB)
