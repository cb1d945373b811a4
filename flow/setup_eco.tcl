# Setup on the routed database, on the paths that the swap stage left short
#
# The swap stage changes threshold voltages only. Where a path is short with
# every cell on it SLVT already, only a larger cell or a buffer helps, and
# those change the footprint and the wires. Partition run 9's swap left
# clk_port setup -41.2 ps at SS on six rp_data outputs (the release lane
# register u_release.g_lane[0].data[32] driving about 24 um to its output
# inverter, an INVx3 of 54.8 ps), all their cells SLVT. This stage repairs
# setup on the extracted routes of the holdeco stage's database, for the
# endpoints short of the margin alone, then places the new and resized
# cells with every other cell locked, and routes only the changed nets and
# their neighbours, as the holdeco stage does. With no endpoint short it
# writes the database unchanged and runs no router.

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
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Setup margin of the repair (ps), as the swap stage's, and its passes
set setup_eco_margin 5
set setup_eco_passes 10
set eco_route_memory [expr {$level == "wl_top" ? 29 : 24}]

# Extract the routes in a session of their own, since extraction drops the
# router's patches from the database that it runs on
set extraction [join [list \
  "read_db $::env(IN_DB)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $rcx_rules" \
  "write_spef $out/setup_eco.spef"] "\n"]
exec openroad -no_splash -exit -threads 8 << $extraction >@ stdout 2>@ stderr
# Nets that the repair makes or changes read the placement estimate
set_placement_rc
estimate_parasitics -placement
read_spef -corner slow $out/setup_eco.spef
read_spef -corner fast $out/setup_eco.spef

file delete $out/setup_eco_before.txt
report_slack $out/setup_eco_before.txt slow max
report_slack $out/setup_eco_before.txt fast min

# Endpoints short of the margin at SS
proc short_endpoints {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend names [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $names
}
set short [short_endpoints $setup_eco_margin]
puts "setup eco: [llength $short] endpoints short of $setup_eco_margin ps at SS on the extracted routes"
foreach line $short {
  puts "setup eco: short: $line"
}
if {[llength $short] == 0} {
  puts "setup eco: no endpoint short of the margin; the database is written unchanged"
  write_db $::env(OUT_DB)
  exit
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
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {$level == "wl_top"} {
  set_routing_layers -signal M2-$max_routing_layer -clock M5-$max_routing_layer
  set_global_routing_layer_adjustment M2-M5 0.15
} else {
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
}
global_route -start_incremental

# Repair setup without removing buffers: the hold cells of the earlier
# stages serve the other mode too
repair_timing -setup -setup_margin $setup_eco_margin -max_passes $setup_eco_passes -skip_buffer_removal

# The cells that the repair added or resized
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
puts "setup eco: $added cells added and $resized resized"
if {[llength $changed] == 0} {
  global_route -end_incremental
  puts "setup eco: the repair changed no cell; the database is written unchanged"
  write_db $::env(OUT_DB)
  exit
}

# Place the new and resized cells with every other cell locked
set locked {}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Setup and hold on the extracted routes for the unchanged nets and the
# placement estimate for the changed ones
foreach line [short_endpoints $setup_eco_margin] {
  puts "setup eco: still short on the estimate: $line"
}
file delete $out/setup_eco_after.txt
report_slack $out/setup_eco_after.txt slow max
report_slack $out/setup_eco_after.txt fast min
report_slack $out/setup_eco_after.txt slow min

# Take the wires off the changed nets and those of every cell within a
# micron of a changed cell, then route them globally and in detail
set after [net_pins $block]
set names {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend names $name
  }
}
set window [expr {[$block getDbUnitsPerMicron] * 1}]
foreach inst $changed {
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
    if {$net == "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "setup eco: [destroy_wires $block $names] wires taken off"
global_route -end_incremental -congestion_report_file $out/setup_eco_congestion.rpt

set available [lindex [exec free -g | grep Mem:] end]
if {$available < $eco_route_memory} {
  error "setup eco: $available GB available, the detailed route needs $eco_route_memory GB"
}
# When the router stops on a pin without an access point (DRT-1231), it
# leaves the changed nets half routed, so those and the nets of that pin's
# cell lose their wires and the route runs again. A route that ends with
# violations runs once more with the wires of every net in them taken off.
set eco_names [lsort -unique $names]
set attempt 1
set cleanups 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/setup_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    puts "setup eco: detailed route stopped: $message"
    if {$attempt >= 5} {
      error "setup eco: detailed route stopped $attempt times"
    }
    incr attempt
    set names $eco_names
    # The router names the pin in either of two forms
    set pins {}
    foreach {line pin} [regexp -all -inline {No access point for (\S+) \(} $route_log] {
      lappend pins $pin
    }
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have (?:an )?access point} $route_log] {
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      error "setup eco: the router stopped on no pin that can be freed"
    }
    foreach pin [lsort -unique $pins] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $inst_name]]
      }
      if {$inst == "NULL"} {
        error "setup eco: the router names $pin, whose cell does not exist"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    puts "setup eco: [destroy_wires $block $names] wires taken off again"
    continue
  }
  set violations [detailed_route_num_drvs]
  if {$violations == 0 || $cleanups >= 1} {
    break
  }
  incr cleanups
  set file [open $out/setup_eco_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set names [lmap name $names {string range $name 4 end}]
  if {[llength $names] == 0} {
    error "setup eco: the router reports $violations violations and names no net in $out/setup_eco_drc.rpt"
  }
  puts "setup eco: $violations violations, [destroy_wires $block $names] wires of their nets taken off"
}
set violations [detailed_route_num_drvs]
puts "setup eco: $violations violations left"
if {$violations > 0} {
  error "setup eco: the detailed route left $violations violations"
}
global_connect
check_supply_pins
write_db $::env(OUT_DB)
puts "setup eco: $added cells added and $resized resized, placed and routed in [expr {([clock seconds] - $start_time) / 60}] min"
