# Timing ECO on the routed database

source flow/common.tcl
# Twelve threads, pinned so that runs repeat
set_thread_count 12
read_db $::env(IN_DB)
set block [ord::get_db_block]
set start_time [clock seconds]

# Read both corners
if {[llength $macro_fast_libs] > 0} {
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
set_dont_use $dont_use_cells

# Repair bounds
# The nets that the ECO changes are timed on their placement estimate, which
# reads shorter than their routes, so setup is repaired with a margin. Each
# repair may add buffers up to half a percent of the cells, hold repair up to
# 2%, since in partition run 2 it reached half a percent with 554 of the
# endpoints inside the hold margin still to do. The detailed
# route starts only with this many GB of memory available.
set eco_setup_margin 20
set eco_setup_passes 10
set eco_buffer_percent 0.5
set eco_hold_buffer_percent 2
set eco_route_memory [expr {$level == "wl_top" ? 26 : 22}]

# Layers and derating of the level's global route
if {$level == "wl_top"} {
  set clock_routing_layers M5-$max_routing_layer
  set routing_adjustments [list M2-M5 0.15 M6-$max_routing_layer 0.0]
} else {
  set clock_routing_layers M4-$max_routing_layer
  set routing_adjustments [list M2-$max_routing_layer $routing_adjustment]
}

# Extract the routes in a session of their own
# Extraction reorders every wire and drops the router's patches (about
# 100,000 on the partition), so it must never run on the database that this
# stage writes. The estimate is set ahead of the SPEF, so that the nets that
# the repairs change are estimated from their placement and every other net
# keeps its extracted parasitics.
set extraction [join [list \
  "read_db $::env(IN_DB)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $rcx_rules" \
  "write_spef $out/eco_before.spef"] "\n"]
exec openroad -no_splash -exit -threads 4 << $extraction >@ stdout 2>@ stderr
set_placement_rc
estimate_parasitics -placement
read_spef -corner slow $out/eco_before.spef
read_spef -corner fast $out/eco_before.spef

# Report the slack before the repairs
file delete $out/eco_before.txt
report_slack $out/eco_before.txt slow max
report_slack $out/eco_before.txt fast min
report_slack $out/eco_before.txt slow min

# Record every net's pins, with each cell's master and place
# A swap between threshold voltages keeps every pin's shape (the kit's cell
# LEFs differ only in their implant layers), so the master is recorded
# without its threshold-voltage suffix and such a swap keeps its wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[footprint [[$inst getMaster] getName]]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $cells_before] cells and [dict size $before] nets recorded"

# Start the incremental global route
# It must run ahead of the repairs: every cell swap then reaches a router
# that knows the nets. Without it, repair_timing crashed in the router's
# callback (signal 11) on the first swap.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_routing_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Repair slew and capacitance, then setup, then hold
# Both timing repairs are bounded, so that a miss that the netlist cannot
# close does not fill the rows with buffers ahead of a full detailed route.
# Setup repair removes no buffer: the router then merges the two nets'
# routes, which it holds only as guides here, and stops with GRT-0703.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes \
  -max_buffer_percent $eco_buffer_percent -skip_buffer_removal
unset_dont_use $hold_buffers
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
  puts "eco: hold repair stopped at its bound: $message"
}
set_dont_use $hold_buffers
file delete $out/eco_repaired.txt
report_slack $out/eco_repaired.txt slow max
report_slack $out/eco_repaired.txt fast min

# Legalize the new and resized cells, with the others held in place
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_design_area

# Take the wires off every net whose pins changed or moved
set after [net_shapes $block]
set changed_nets {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco: [llength $changed_nets] nets changed, [destroy_wires $block $changed_nets] wires taken off"

# Route the changed nets globally, for their guides
# The router also takes the wires off every net that the repairs touched,
# swaps between threshold voltages included.
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Keep the repaired database, which flow/route.tcl can also route
write_db $out/eco_grt.odb

# Stop when the machine lacks the router's memory
# The router's first pass covers the whole die however few nets changed, and
# it takes about as much memory as a full route (17.8 GB a fifth of the way
# through on the partition, still rising).
set available [lindex [exec free -g | grep Mem:] end]
if {$available < $eco_route_memory} {
  error "eco: $available GB available, the detailed route needs $eco_route_memory GB"
}

# Route in detail
# With eco_reroute "changed", only the changed nets and those of every cell
# within a micron of a changed cell (threshold-voltage swaps left out) lose
# their wires, and when the router stops on a pin (DRT-1231), the nets of
# that pin's cell lose theirs and the route runs again. On the partition
# that stopped twice on flops that no repair touched
# (u_encode.sync_value[75]/SI, u_unpack.first_bytes[40]/SI), about 14
# minutes in each time. With "all", every signal and clock net loses its
# wires and the router routes the whole block again on the guides; in
# partition run 3 that ran over two hours and forty minutes without ending.
# The router's messages go to the log as they come and are kept for the
# retry.
set eco_reroute changed
set eco_route_attempts 5
proc route_detail {} {
  global out
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1} message]
  set ::route_log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
}
if {$eco_reroute == "all"} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  puts "eco: [destroy_wires $block $names] wires taken off, every net's"
  route_detail
} else {
  set window [expr {[$block getDbUnitsPerMicron] * 1}]
  set bin [expr {[$block getDbUnitsPerMicron] * 4}]
  set changed_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master_before location_before
      if {[footprint $master_before] eq [footprint [[$inst getMaster] getName]] && \
          $location_before eq [$inst getLocation]} {
        continue
      }
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    lassign $area x_low y_low x_high y_high
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        dict lappend changed_boxes "$x,$y" $area
      }
    }
  }
  set neighbour_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin && !$near} {incr y} {
        if {![dict exists $changed_boxes "$x,$y"]} {
          continue
        }
        foreach area [dict get $changed_boxes "$x,$y"] {
          lassign $area x_low y_low x_high y_high
          if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          lappend neighbour_nets [$net getName]
        }
      }
    }
  }
  set neighbour_nets [lsort -unique $neighbour_nets]
  puts "eco: [destroy_wires $block $neighbour_nets] wires taken off beside the changed cells"
  set attempt 1
  while {[catch route_detail message]} {
    puts "eco: detailed route stopped: $message"
    if {$attempt >= $eco_route_attempts} {
      error "eco: detailed route stopped $attempt times"
    }
    incr attempt
    set names {}
    # The router words it "No access point for CELL/PIN (MASTER)."
    set pins {}
    foreach {line pin} [regexp -all -inline {No access point for (\S+) \(} $::route_log] {
      lappend pins $pin
    }
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have (?:an )?access point} $::route_log] {
      lappend pins $pin
    }
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $inst_name]]
      }
      if {$inst == "NULL"} {
        error "eco: the router names $pin, whose cell does not exist"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    if {[llength $names] == 0} {
      error "eco: the router stopped on no pin that can be freed"
    }
    puts "eco: [destroy_wires $block $names] more wires taken off"
  }
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left"

# Keep the routed database ahead of extraction, which drops the router's patches
global_connect
check_supply_pins
write_db $::env(OUT_DB)
puts "eco: repaired and routed in [expr {([clock seconds] - $start_time) / 60}] min"

# Extract the new routes and report the slack
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
file delete $out/eco_slack.txt
report_slack $out/eco_slack.txt slow max
report_slack $out/eco_slack.txt fast min
report_slack $out/eco_slack.txt slow min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/eco_electrical.rpt
report_design_area
