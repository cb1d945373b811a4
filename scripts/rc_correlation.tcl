# Wire RC correlation session

# Read the flow's setup and pin the threads
# common.tcl asks for eight threads. LEVEL, SDC_FILE, BUILD_DIR (the scratch
# folder) and PARASITICS (spef, placement or global_routing) come from the
# environment, and WIRE_RC names settings sourced after the flow's own.
source flow/common.tcl
set_thread_count 4
set source $::env(PARASITICS)
set tag $source
if {[info exists ::env(TAG)]} {
  set tag $::env(TAG)
}
puts "rc_correlation: $level, parasitics $source ($tag)"

# Read the routed database, or the global route's for its guides
if {$source == "global_routing"} {
  read_db build/$level/grt.odb
} else {
  read_db build/$level/final.odb
}

# Read both corners as the final stage does
if {[info exists macro_fast_libs]} {
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_fast_libs] {
    read_liberty -corner fast $lib
  }
} else {
  read_corner_libraries
}
read_constraints_after_tree $::env(SDC_FILE)

# Set the parasitics
switch $source {
  spef {
    read_spef -corner slow build/signoff/$level/parasitics/SS.spef
  }
  placement {
    set_placement_rc
    if {[info exists ::env(WIRE_RC)]} {
      source $::env(WIRE_RC)
    }
    estimate_parasitics -placement
  }
  global_routing {
    source $platform_dir/setRC.tcl
    if {[info exists ::env(WIRE_RC)]} {
      source $::env(WIRE_RC)
    }
    estimate_parasitics -global_routing
  }
  default {
    error "unknown parasitics $source"
  }
}
set helper scripts/rc_correlation.py

# Pick the worst setup paths on the sign-off parasitics
# Paths are then named pin by pin with their transitions, so that every
# session times exactly the same arcs.
if {$source == "spef"} {
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {input_pins} \
    -digits 4 > $out/worst.rpt
  puts [exec python3 $helper paths $out/worst.rpt 20 $out/paths.tcl]
}
source $out/paths.tcl
puts "rc_correlation: [llength $paths] paths"

# Report each path with its clock paths
set values $out/paths_$tag.rpt
file delete $values
foreach path $paths {
  set through {}
  foreach point [lrange $path 1 end-1] {
    lappend through -[lindex $point 1]_through [lindex $point 0]
  }
  lassign [lindex $path 0] from_pin from_edge
  lassign [lindex $path end] to_pin to_edge
  set ends [list -${from_edge}_from $from_pin {*}$through -${to_edge}_to $to_pin]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {input_pins cap slew fanout} \
    -digits 4 {*}$ends >> $values
}

# Name the net of every load pin on those paths
if {$source == "spef"} {
  puts [exec python3 $helper pins $values $out/pins.tcl]
  source $out/pins.tcl
  set pin_nets [open $out/pin_nets.txt w]
  foreach pin $load_pins {
    set object [get_pins -quiet $pin]
    if {$object == ""} {
      set object [get_ports $pin]
    }
    puts $pin_nets "$pin\t[get_full_name [get_nets -of_objects $object]]"
  }
  close $pin_nets
  puts [exec python3 $helper nets $values $out/nets.tcl]
}

# Report every net on those paths
source $out/nets.tcl
set net_report $out/nets_$tag.rpt
file delete $net_report
foreach net $nets {
  report_net -digits 4 -corner slow $net >> $net_report
}
puts "rc_correlation: [llength $nets] nets"

# Report the worst slack of each group
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1 > $out/slack_$tag.rpt
puts [exec cat $out/slack_$tag.rpt]
