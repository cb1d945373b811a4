# Flat timing across both levels

source scripts/checks/flat_design.tcl
# The top's SDC sets a variable of its own named mode, so this one is named apart
set flat_mode $::env(MODE)
set corner $::env(CORNER)
set levels {wl_port wl_top}

# Read the routed views, or the estimates only when asked for
# Estimates never pass: they serve to try the constraints before routing.
if {[routed $levels $corner]} {
  set kind routed
  set ::clock_tree_built 1
} elseif {[info exists ::env(STAGE)]} {
  set kind "estimated from $::env(STAGE).odb"
} else {
  set missing {}
  foreach level $levels {
    foreach file [final_views $level $corner] {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
  }
  puts "FAIL flat timing $flat_mode $corner: no routed views, missing [join $missing {, }]"
  exit 1
}
read_design $levels $corner [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

# Read the top's constraints
# The top bounds some crossings at partition pins, which flat are
# hierarchical and end no path, so the timer warns about them here. They are
# bounded through the pins below.
suppress_msg 1551
puts "flat: reading constraints/wl_top.$flat_mode.sdc"
read_sdc constraints/wl_top.$flat_mode.sdc
if {$kind eq "routed"} {
  set_propagated_clock [all_clocks]
}

# Bound the partitions' crossings in the flat design
# These are the partition's own exceptions, which the top's constraints do
# not name, because the top sees each partition through its timing model.
# Every Gray bus, flag, setting and status bit holds the whole 700 ps bound
# through its partition pin, from launch register to capture register.
if {$flat_mode eq "func"} {
  foreach instance $partitions {
    puts "flat: bounding the crossings of $instance"
    set crossing_pins [get_pins "$instance/lg_ob_wptr_gray* $instance/lg_ob_rptr_gray* $instance/lg_ib_wptr_gray*
      $instance/lg_ib_rptr_gray* $instance/timebase_gray* $instance/timebase_valid $instance/lg_log_ready
      $instance/lg_port_ready $instance/cfg_mode* $instance/cfg_update $instance/sts_late $instance/sts_lost"]
    set_max_delay 700 -ignore_clock_latency -through $crossing_pins
    set_false_path -hold -through $crossing_pins
    set outbound_entries [get_cells "$instance/u_obuf.g_entry*.data*"]
    set read_register [get_pins "$instance/u_obuf.lg_ob_rdata*/D"]
    set_max_delay 700 -ignore_clock_latency -from $outbound_entries -to $read_register
    set_false_path -hold -from $outbound_entries -to $read_register
    set inbound_entries [get_cells "$instance/u_ibuf.g_entry*.data*"]
    set port_clock [get_clocks clk_port[string index $instance end]]
    set_max_delay 700 -ignore_clock_latency -from $inbound_entries -to $port_clock
    set_false_path -hold -from $inbound_entries -to $port_clock
  }
}

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "flat: sourcing $::env(FAULT)"
  source $::env(FAULT)
}

# Report setup and hold per path group
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups "path delay"
set misses 0
set rows {}
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach group $groups {
    puts "flat: $check $group"
    flush stdout
    # Take every endpoint and count the failing ones here: with -slack_max
    # as well, find_timing_paths crashes in this session.
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1]
    if {$paths eq ""} {
      continue
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    incr misses $failing
    lappend rows [format "%-6s %-6s %-6s %-12s %10.1f %12.1f %8d" $flat_mode $corner $check $group $worst $total $failing]
  }
}
puts [format "%-6s %-6s %-6s %-12s %10s %12s %8s" mode corner check group "WNS ps" "TNS ps" failing]
foreach row $rows {
  puts $row
}
report_checks -path_delay max -group_path_count 1 -digits 1 > build/checks/flat_${flat_mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> build/checks/flat_${flat_mode}_${corner}.rpt
puts "flat: worst paths in build/checks/flat_${flat_mode}_${corner}.rpt"

# Judge
if {$misses > 0} {
  puts "FAIL flat timing $flat_mode $corner: $misses failing endpoints, parasitics $kind"
  exit 1
}
if {$kind ne "routed"} {
  puts "FAIL flat timing $flat_mode $corner: no violation, but the parasitics are $kind, not routed"
  exit 1
}
puts "PASS flat timing $flat_mode $corner"
