# Shift-mode hold on the routed database
#
# No stage after the shift stage times the shift mode, and the routes move
# its hold: partition run 7 routed and swapped met every functional check
# and missed shift-mode hold at FF by 1.6 ps on one scan input
# (scan_in[0] to u_stage.g_queue[0].g_entry[2].stamp[45]/SI). This stage
# times the shift mode on the extracted routes and puts one hold cell in
# front of each scan-input (SI) pin that is short of the margin, places the
# new cells without moving the others, and routes only the changed nets and
# their neighbours. With no pin short of the margin it writes the database
# unchanged and runs no router. Hold misses elsewhere in shift are reported
# and left to sign-off, since a delay on a functional D pin would cost the
# functional mode its setup.

source flow/common.tcl
source flow/slvt.tcl
# Twelve threads, pinned so that runs repeat
set_thread_count 12
read_db $::env(IN_DB)
set block [ord::get_db_block]
set start_time [clock seconds]

# Both corners, with the SLVT cells of the swap stage
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SHIFT_SDC)

# Hold margin of this stage and the cell put in front of a short pin
set shift_eco_margin 5
set shift_eco_cell HB1xp67_ASAP7_75t_R
set shift_eco_rounds 3
set eco_route_memory [expr {$level == "wl_top" ? 26 : 22}]

# Extract the routes in a session of their own, since extraction drops the
# router's patches from the database that it runs on
set extraction [join [list \
  "read_db $::env(IN_DB)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $rcx_rules" \
  "write_spef $out/hold_eco.spef"] "\n"]
exec openroad -no_splash -exit -threads 8 << $extraction >@ stdout 2>@ stderr
set_placement_rc
estimate_parasitics -placement
read_spef -corner slow $out/hold_eco.spef
read_spef -corner fast $out/hold_eco.spef

# Hold scan_en high at the scan flops alone, as the shift stage does: the
# kit's clock gate passes no edge in the timer with its SE pin held at 1
unset_case_analysis [get_ports scan_en]
proc scan_enable_loads {net} {
  set flop_pins {}
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net == ""} {
    error "hold eco: the timer does not know the scan enable net [$net getName]"
  }
  foreach sta_pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set flop_pins [concat $flop_pins [scan_enable_loads [[$inst findITerm Y] getNet]]]
    } elseif {([string match SDFH* $master] && $pin == "SE") || [[$inst getMaster] isBlock]} {
      lappend flop_pins $sta_pin
    } elseif {![string match ICG* $master] || $pin != "SE"} {
      error "hold eco: scan_en reaches $master [$inst getName]/$pin, which this stage does not know"
    }
  }
  return $flop_pins
}
set scan_flop_pins [scan_enable_loads [$block findNet scan_en]]
if {[llength $scan_flop_pins] == 0} {
  error "hold eco: scan_en reaches no scan flop"
}
set_case_analysis 1 $scan_flop_pins

file delete $out/hold_eco_before.txt
report_slack $out/hold_eco_before.txt fast min
report_slack $out/hold_eco_before.txt slow min

# Pins short of the margin at either corner
proc short_pins {margin} {
  set scan_pins {}
  set others {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
        lappend scan_pins [get_full_name $pin]
      } else {
        lappend others [format "%s %s %.1f ps" $corner [get_full_name $pin] [get_property $path slack]]
      }
    }
  }
  return [list [lsort -unique $scan_pins] $others]
}

# Record every cell's master and place, and every net's pins
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {$level == "wl_top"} {
  set_routing_layers -signal M2-$max_routing_layer -clock M5-$max_routing_layer
  set_global_routing_layer_adjustment M2-M5 0.15
} else {
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
}
global_route -start_incremental

set inserted 0
for {set round 1} {$round <= $shift_eco_rounds} {incr round} {
  lassign [short_pins $shift_eco_margin] scan_pins others
  if {[llength $scan_pins] == 0} {
    break
  }
  foreach name $scan_pins {
    incr inserted
    insert_buffer -buffer_cell $shift_eco_cell -load_pins [get_pins $name] \
      -buffer_name shift_eco_hold_$inserted -net_name shift_eco_hold_net_$inserted
  }
  estimate_parasitics -placement
  read_spef -corner slow $out/hold_eco.spef
  read_spef -corner fast $out/hold_eco.spef
  puts "hold eco: round $round, [llength $scan_pins] scan inputs short of $shift_eco_margin ps, $inserted hold cells in all"
}
lassign [short_pins $shift_eco_margin] scan_pins others
puts "hold eco: [llength $scan_pins] scan inputs still short of $shift_eco_margin ps after the rounds"
foreach line [lsort -unique $others] {
  puts "hold eco: left to sign-off, not a scan input: $line"
}

if {$inserted == 0} {
  global_route -end_incremental
  puts "hold eco: no scan input short of the margin; the database is written unchanged"
  write_db $::env(OUT_DB)
  exit
}

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the changed nets and those of every cell within a
# micron of a new cell, then route them globally and in detail
set after [net_pins $block]
set names {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend names $name
  }
}
set window [expr {[$block getDbUnitsPerMicron] * 1}]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $window}]
  set y_low [expr {[$box yMin] - $window}]
  set x_high [expr {[$box xMax] + $window}]
  set y_high [expr {[$box yMax] + $window}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low && \
        [$other_box yMin] < $y_high && [$other_box yMax] > $y_low && ![[$other getMaster] isBlock]} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          lappend names [$net getName]
        }
      }
    }
  }
}
proc destroy_wires {block names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "hold eco: [destroy_wires $block $names] wires taken off"
global_route -end_incremental -congestion_report_file $out/hold_eco_congestion.rpt

set available [lindex [exec free -g | grep Mem:] end]
if {$available < $eco_route_memory} {
  error "hold eco: $available GB available, the detailed route needs $eco_route_memory GB"
}
# When the router stops on a pin without an access point (DRT-1231), the
# nets of that pin's cell lose their wires and the route runs again
set attempt 1
while {[catch {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/hold_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
} message]} {
  puts "hold eco: detailed route stopped: $message"
  if {$attempt >= 5} {
    error "hold eco: detailed route stopped $attempt times"
  }
  incr attempt
  set names {}
  foreach {line pin} [regexp -all -inline {No access point for (\S+) \(} $route_log] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst == "NULL"} {
      error "hold eco: the router names $pin, whose cell does not exist"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "hold eco: the router stopped on no pin that can be freed"
  }
  puts "hold eco: [destroy_wires $block $names] more wires taken off"
}
set violations [detailed_route_num_drvs]
puts "hold eco: $violations violations left"
if {$violations > 0} {
  error "hold eco: the detailed route left $violations violations"
}
global_connect
check_supply_pins
write_db $::env(OUT_DB)
puts "hold eco: $inserted hold cells placed and routed in [expr {([clock seconds] - $start_time) / 60}] min"
