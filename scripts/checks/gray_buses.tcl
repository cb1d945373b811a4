# Gray-bus delay and skew

source scripts/checks/flat_design.tcl
set max_delay 700.0
set max_skew 150.0
set report build/checks/wl_top.gray_bus.rpt
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

set kind [read_design {wl_port wl_top} slow $stage]
create_port_clocks
if {$kind eq "routed"} {
  set_propagated_clock [all_clocks]
}

# Apply the late derate of the constraints
set_timing_derate -late 1.05

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "gray: sourcing $::env(FAULT)"
  source $::env(FAULT)
}

# Trace one bit: launch clock pin, capture D pin, delay and arrival
# The bit must run from exactly one register to exactly one first stage of a
# synchronizer, with no logic that joins another signal on the way.
proc trace_bit {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return [list error "no pin $pin_name"]
  }
  set launch [get_fanin -to $pin -startpoints_only -flat]
  set capture [get_fanout -from $pin -endpoints_only -flat]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    return [list error "$pin_name: [llength $launch] launch and [llength $capture] capture points"]
  }
  set capture_name [get_full_name $capture]
  if {![string match "*first_stage*/D" $capture_name]} {
    return [list error "$pin_name ends at $capture_name, not at a synchronizer's first stage"]
  }
  set path [find_timing_paths -from $launch -through $pin -to $capture -unconstrained -path_delay max]
  if {[llength $path] != 1} {
    return [list error "$pin_name: no timing path"]
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set clock 0.0
  if {$::kind eq "routed"} {
    set clock [lindex [lsort -real [dict values [clock_arrivals $launch]]] end]
    if {$clock eq ""} {
      return [list error "$pin_name: [get_full_name $launch] has no propagated clock"]
    }
  }
  return [list ok [get_full_name $launch] $capture_name [expr {$arrival - $clock}] $arrival]
}

# Measure every bus
set buses {lg_ob_wptr_gray lg_ob_rptr_gray lg_ib_wptr_gray lg_ib_rptr_gray timebase_gray}
set rows {}
set errors {}
set misses 0
foreach instance $partitions {
  foreach bus $buses {
    set bits [get_pins -quiet $instance/${bus}*]
    if {[llength $bits] == 0} {
      lappend errors "no pins $instance/$bus"
      continue
    }
    set delays {}
    set arrivals {}
    set worst_bit ""
    foreach bit $bits {
      set result [trace_bit [get_full_name $bit]]
      if {[lindex $result 0] ne "ok"} {
        lappend errors [lindex $result 1]
        continue
      }
      lassign $result status launch capture delay arrival
      if {$delays eq "" || $delay > [tcl::mathfunc::max {*}$delays]} {
        set worst_bit [get_full_name $bit]
        set worst_launch $launch
        set worst_capture $capture
      }
      lappend delays $delay
      lappend arrivals $arrival
    }
    if {$delays eq ""} {
      continue
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set good [expr {$delay <= $max_delay && $skew <= $max_skew && [llength $delays] == [llength $bits]}]
    if {!$good} {
      incr misses
    }
    lappend rows [list "$instance/$bus" [llength $delays] $delay $skew [expr {$good ? "ok" : "MISS"}] $worst_launch $worst_capture]
  }
}

# Write the table
set file [open $report w]
foreach channel [list stdout $file] {
  puts $channel "Gray buses at the slow corner, parasitics $kind"
  puts $channel [format "%-28s %4s %10s %9s  %s" bus bits "delay ps" "skew ps" status]
  foreach row $rows {
    lassign $row name count delay skew status
    puts $channel [format "%-28s %4d %10.1f %9.1f  %s" $name $count $delay $skew $status]
  }
}
puts $file "\nSlowest bit of each bus: launch register, capture D pin"
foreach row $rows {
  puts $file "[lindex $row 0]: [lindex $row 5] -> [lindex $row 6]"
}
close $file

# Judge
set delays {}
set skews {}
foreach row $rows {
  lappend delays [lindex $row 2]
  lappend skews [lindex $row 3]
}
foreach error $errors {
  puts "MISS $error"
}
if {$rows ne ""} {
  puts [format "gray: %d buses, worst delay %.1f ps (limit %.0f), worst skew %.1f ps (limit %.0f)" \
    [llength $rows] [tcl::mathfunc::max {*}$delays] $max_delay [tcl::mathfunc::max {*}$skews] $max_skew]
}
puts "gray: table in $report"
if {[llength $rows] != 40 || $misses > 0 || [llength $errors] > 0} {
  puts "FAIL gray: [llength $rows] of 40 buses measured, $misses over a limit, [llength $errors] tracing faults"
  exit 1
}
puts "PASS gray: 40 buses within $max_delay ps and $max_skew ps, parasitics $kind"
