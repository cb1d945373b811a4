# Judge a partition database on its global routes (partition trial 2 record)
#
# Usage: LEVEL=wl_port BUILD_DIR=DIR JUDGE_DB=grt.odb JUDGE_RC=proposed|platform \
#   JUDGE_OUT=hold.rpt SDC_FILE=constraints/wl_port.func.sdc openroad -exit THIS
# In a fresh session, reads both corners, the constraints against the built
# tree and the global route's parasitics under the platform's RC or the
# proposed one (flow/wire_rc.tcl), and prints worst and total slack with the
# failing endpoints of every group, the worst setup slack of each release
# output bus and the count of HB cells, and writes the worst FF hold path.
source flow/common.tcl
read_db $::env(JUDGE_DB)
read_corner_libraries
read_constraints_after_tree $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$::env(JUDGE_RC) == "proposed"} {
  source flow/wire_rc.tcl
}
estimate_parasitics -global_routing
foreach corner {slow fast} side {max min} {
  foreach group [concat [lmap c [all_clocks] {get_name $c}] {{path delay}}] {
    set worst 0.0; set total 0.0; set n 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 0} { set total [expr {$total + $slack}]; set worst [expr {min($worst,$slack)}]; incr n }
    }
    puts [format "judge: %-5s %-3s %-10s WNS %8.1f ps TNS %10.1f ps %5d endpoints" $corner $side $group $worst $total $n]
  }
}
foreach pattern {rp_data* rp_irq* rp_pins* rp_push* throttle} {
  set worst 1e9
  foreach path [find_timing_paths -to [get_ports $pattern] -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "judge: output %-10s worst setup %8.1f ps" $pattern $worst]
}
set hb 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "HB*" [[$inst getMaster] getName]]} { incr hb }
}
puts "judge: $hb HB cells"
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 > $::env(JUDGE_OUT)
