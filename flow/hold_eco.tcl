# Hold on the routed database, in both modes
#
# No stage after the shift stage times the shift mode, and the routes move
# hold in both modes: partition run 7 routed and swapped met every
# functional check and missed shift-mode hold at FF by 1.6 ps on one scan
# input (scan_in[0] to u_stage.g_queue[0].g_entry[2].stamp[45]/SI), and the
# route of top trial 9 missed functional hold at FF by 21.3 ps on 111 scan
# inputs of u_log (u_log.pass_second_b[0] to u_log.pass_a[47]/SI), after the
# global route's last slew repairs, and shift-mode hold by 38.6 ps from
# rst_apb_n into u_apb_reset_sync.first_stage/D. This stage times the shift
# mode on the extracted routes in its own session and the functional mode in
# a session of its own each round, and puts one hold cell in front of each
# pin that is short of the margin in either mode: every scan-input (SI) pin,
# and a register's D pin where both modes leave it the setup room for one
# hold cell. It places the new cells without moving the others and routes
# only the changed nets and their neighbours. With no pin short of the
# margin it writes the database unchanged and runs no router. Hold misses
# elsewhere are reported and left to sign-off.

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
# A pin takes the smallest hold cell whose delay covers its shortfall at
# both corners, or an HB4xp67 and then the smallest cell that covers the
# rest: the kit's RVT Liberty gives these rise delays for a 20 ps input
# slew and a 0.72 fF load (about one SI or D pin and its short net), in ps.
# A D pin takes them only where its setup has room for them (below).
set shift_eco_cells {
  HB1xp67_ASAP7_75t_R {fast 17.3 slow 31.8}
  HB2xp67_ASAP7_75t_R {fast 25.0 slow 45.9}
  HB3xp67_ASAP7_75t_R {fast 32.7 slow 61.3}
  HB4xp67_ASAP7_75t_R {fast 40.8 slow 78.3}
}
# At the partition the stage keeps one HB1xp67 a round for up to three
# rounds, the rule that made partition run 7, whose views the top is built
# on. At the top it makes one round: after a cell goes in, the timer reads
# the net in front of it on the placement estimate, since the routes' SPEF
# no longer matches its pins, so a second round's shortfalls are not the
# routes'. On the swapped route of top trial 9 they moved both ways
# (u_drain.dist_word1[54]/D from 1.6 to 22.1 ps short at FF behind a new
# HB1xp67, u_drain.u_axi.stamped/D from 38.4 to 2.9 ps behind an HB4xp67).
if {$level != "wl_top"} {
  set shift_eco_cells [list $shift_eco_cell {fast 17.3 slow 31.8}]
  set shift_eco_rounds 3
} else {
  set shift_eco_rounds 1
}
# Setup room that a D pin needs in both modes at the slow corner before it
# takes a hold cell: an HB1xp67 adds 22 to 60 ps at SS for input slews up to
# 40 ps and loads up to 2.9 fF (the kit's SS Liberty, cell_rise), so 100 ps
# leaves the margin after one cell.
set shift_eco_setup_room 100
# D pins are repaired at the top alone. At the partition this stage's shift
# timing lists D pins short that sign-off passes (u_capture.data and the
# synchronizers' first stages, 41 pins on the route of partition run 7, a
# difference not yet traced), and a trial there put 286 hold cells on them
# in two rounds; partition sign-off run 11 passes every D pin without them.
set shift_eco_d_pins [expr {$level == "wl_top"}]
set eco_route_memory [expr {$level == "wl_top" ? 29 : 24}]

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

# Pins short of the margin at either corner in this session's mode (shift):
# the SI pins, and the other endpoints as {corner pin slack} with a flag for
# a data pin that a hold cell may take: a register's D pin or an input pin
# of a partition or bank, where the functional hold of top trial 9 missed
# by 16.2 ps at FF after this stage (port3_ev_data[79] into u_port3)
proc short_pins {margin} {
  set scan_pins {}
  set others {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
        lappend scan_pins [list [get_full_name $pin] $corner [get_property $path slack]]
      } else {
        set register_d [expr {$iterm != "NULL" && \
                                (([[$iterm getMTerm] getName] == "D" && [[[$iterm getInst] getMaster] isSequential]) || \
                                 ([[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]))}]
        lappend others [list $corner [get_full_name $pin] [get_property $path slack] $register_d]
      }
    }
  }
  return [list $scan_pins $others]
}

# The hold cells for a pin short by the given amounts at each corner: the
# smallest that covers them, or at the top the largest and then the
# smallest that covers the rest; at the partition one smallest cell
proc hold_cells {needs} {
  global shift_eco_cells
  set largest [lindex $shift_eco_cells end-1]
  foreach {cell delays} $shift_eco_cells {
    set covers 1
    dict for {corner need} $needs {
      if {[dict get $delays $corner] < $need} {
        set covers 0
      }
    }
    if {$covers} {
      return [list $cell]
    }
  }
  if {[llength $shift_eco_cells] == 2} {
    return [list $largest]
  }
  set rest [dict create]
  dict for {corner need} $needs {
    dict set rest $corner [expr {$need - [dict get [lindex $shift_eco_cells end] $corner]}]
  }
  return [concat [list $largest] [lindex [hold_cells $rest] 0]]
}

# Setup slack of a pin in this session's mode, all corners, in ps; an
# unconstrained pin reads a large figure
proc setup_slack {name} {
  set slack [get_property [get_pins $name] slack_max]
  if {$slack == "" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Delay of a list of hold cells at SS, in ps
proc cells_slow_delay {cells} {
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get [dict get $::shift_eco_cells $cell] slow]}]
  }
  return $delay
}

# The functional mode is timed in a session of its own each round
# (flow/hold_eco_func.tcl), on the database of that round.
# Run the functional session on a database and return its hold misses as
# {corner pin slack kind} and the setup slack of the named pins
proc func_check {db_file candidates margin} {
  global out
  set file [open $out/hold_eco_candidates.txt w]
  puts $file [join $candidates "\n"]
  close $file
  file delete $out/hold_eco_func.txt
  exec env HOLD_ECO_DB=$db_file HOLD_ECO_MARGIN=$margin openroad -no_splash -exit flow/hold_eco_func.tcl \
    > $out/hold_eco_func.log 2>@ stderr
  if {![file exists $out/hold_eco_func.txt]} {
    error "hold eco: the functional session wrote no result, see $out/hold_eco_func.log"
  }
  set holds {}
  set setups [dict create]
  set file [open $out/hold_eco_func.txt]
  foreach line [split [read $file] "\n"] {
    if {$line == ""} {
      continue
    }
    switch [lindex $line 0] {
      hold {
        lappend holds [lrange $line 1 end]
      }
      setup {
        dict set setups [lindex $line 1] [lindex $line 2]
      }
      default {
        error "hold eco: cannot read the functional session's line: $line"
      }
    }
  }
  close $file
  foreach name $candidates {
    if {![dict exists $setups $name]} {
      error "hold eco: the functional session gave no setup slack for $name"
    }
  }
  return [list $holds $setups]
}

# The pins of a round: every SI pin short in either mode, and every register
# D pin short in either mode whose setup keeps the room in both; the rest
# is returned as lines for the report
proc round_pins {db_file margin room} {
  lassign [short_pins $margin] scan_entries others
  # Shortfall of each scan input at each corner, in either mode
  set needs [dict create]
  foreach entry $scan_entries {
    lassign $entry name corner slack
    set need [expr {$margin - $slack}]
    if {![dict exists $needs $name $corner] || [dict get $needs $name $corner] < $need} {
      dict set needs $name $corner $need
    }
  }
  set d_pins [dict create]
  set left {}
  foreach entry $others {
    lassign $entry corner name slack register_d
    if {$register_d && $::shift_eco_d_pins} {
      set need [expr {$margin - $slack}]
      if {![dict exists $d_pins $name $corner] || [dict get $d_pins $name $corner] < $need} {
        dict set d_pins $name $corner $need
      }
    } else {
      lappend left [format "shift %s %s %.1f ps" $corner $name $slack]
    }
  }
  # The functional misses, and the functional setup of every D pin short in
  # either mode
  lassign [func_check $db_file [dict keys $d_pins] $margin] func_holds setups
  foreach entry $func_holds {
    lassign $entry corner name slack kind
    if {$kind == "si"} {
      set need [expr {$margin - $slack}]
      if {![dict exists $needs $name $corner] || [dict get $needs $name $corner] < $need} {
        dict set needs $name $corner $need
      }
    } elseif {$kind == "d" && $::shift_eco_d_pins} {
      set need [expr {$margin - $slack}]
      if {![dict exists $d_pins $name $corner] || [dict get $d_pins $name $corner] < $need} {
        dict set d_pins $name $corner $need
      }
    } else {
      lappend left [format "func %s %s %.1f ps" $corner $name $slack]
    }
  }
  set targets [dict create]
  dict for {name pin_needs} $needs {
    dict set targets $name [hold_cells $pin_needs]
  }
  # A D pin takes the cells that cover its shortfall where its setup has
  # room for them: the room of a set of cells is their delay at SS plus the
  # spread that the smallest cell's room allows for (100 ps against the
  # 39.1 ps of an HB1xp67 at 1.44 fF). Where it has not, it takes the
  # smallest cell that fits, if any.
  set spread [expr {$room - 39.1}]
  dict for {name pin_needs} $d_pins {
    set func_setup [dict get $setups $name]
    set shift_setup [setup_slack $name]
    set have [expr {min($func_setup, $shift_setup)}]
    set cells [hold_cells $pin_needs]
    if {$have < [cells_slow_delay $cells] + $spread} {
      set cells {}
      foreach {cell delays} $::shift_eco_cells {
        if {$have >= [dict get $delays slow] + $spread} {
          set cells [list $cell]
        }
      }
    }
    if {[llength $cells] > 0} {
      dict set targets $name $cells
    } else {
      lappend left [format "D pin %s without the setup room (%.1f ps func, %.1f ps shift)" $name $func_setup $shift_setup]
    }
  }
  return [list $targets $left]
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
set hold_pins {}
set db_file $::env(IN_DB)
for {set round 1} {$round <= $shift_eco_rounds} {incr round} {
  if {$inserted > 0} {
    set db_file $out/hold_eco_round.odb
    write_db $db_file
  }
  lassign [round_pins $db_file $shift_eco_margin $shift_eco_setup_room] targets left
  if {[dict size $targets] == 0} {
    break
  }
  set sizes [dict create]
  foreach name [lsort [dict keys $targets]] {
    lappend hold_pins $name
    foreach cell [dict get $targets $name] {
      dict incr sizes $cell
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name shift_eco_hold_$inserted -net_name shift_eco_hold_net_$inserted
    }
  }
  estimate_parasitics -placement
  read_spef -corner slow $out/hold_eco.spef
  read_spef -corner fast $out/hold_eco.spef
  puts "hold eco: round $round, [dict size $targets] pins short of $shift_eco_margin ps in either mode ([join [lmap {cell count} $sizes {format {%d %s} $count $cell}] {, }]), $inserted hold cells in all"
}
if {$inserted > 0} {
  set db_file $out/hold_eco_round.odb
  write_db $db_file
}
lassign [round_pins $db_file $shift_eco_margin $shift_eco_setup_room] targets left
puts "hold eco: [dict size $targets] pins still short of $shift_eco_margin ps after the rounds, on the placement estimate of the nets in front of the new cells"
dict for {name cell} $targets {
  puts "hold eco: still short: $name"
}
foreach line [lsort -unique $left] {
  puts "hold eco: left to sign-off: $line"
}
# A D pin that took a cell must keep its setup in both modes. The figures
# read the net in front of the new cells on the placement estimate, so the
# stage stops only on a pin short of setup on that estimate, and lists those
# under the margin for sign-off.
set d_targets [lsearch -all -inline -not -glob [lsort -unique $hold_pins] */SI]
if {[llength $d_targets] > 0} {
  lassign [func_check $db_file $d_targets $shift_eco_margin] func_holds setups
  foreach name $d_targets {
    set func_setup [dict get $setups $name]
    set shift_setup [setup_slack $name]
    puts [format "hold eco: D pin %s keeps %.1f ps of setup in func, %.1f ps in shift" $name $func_setup $shift_setup]
    if {$func_setup < 0 || $shift_setup < 0} {
      error "hold eco: the hold cells on $name leave it short of setup"
    } elseif {$func_setup < $shift_eco_margin || $shift_setup < $shift_eco_margin} {
      puts "hold eco: left to sign-off: D pin $name under the $shift_eco_margin ps setup margin on the estimate"
    }
  }
}
file delete $out/hold_eco_round.odb

if {$inserted == 0} {
  global_route -end_incremental
  puts "hold eco: no pin short of the margin; the database is written unchanged"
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
puts "hold eco: [destroy_wires $block $names] wires taken off"
global_route -end_incremental -congestion_report_file $out/hold_eco_congestion.rpt

set available [lindex [exec free -g | grep Mem:] end]
if {$available < $eco_route_memory} {
  error "hold eco: $available GB available, the detailed route needs $eco_route_memory GB"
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
  set failed [catch {detailed_route -output_drc $out/hold_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    puts "hold eco: detailed route stopped: $message"
    if {$attempt >= 5} {
      error "hold eco: detailed route stopped $attempt times"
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
      error "hold eco: the router stopped on no pin that can be freed"
    }
    foreach pin [lsort -unique $pins] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $inst_name]]
      }
      if {$inst == "NULL"} {
        error "hold eco: the router names $pin, whose cell does not exist"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    puts "hold eco: [destroy_wires $block $names] wires taken off again"
    continue
  }
  set violations [detailed_route_num_drvs]
  if {$violations == 0 || $cleanups >= 1} {
    break
  }
  incr cleanups
  set file [open $out/hold_eco_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set names [lmap name $names {string range $name 4 end}]
  if {[llength $names] == 0} {
    error "hold eco: the router reports $violations violations and names no net in $out/hold_eco_drc.rpt"
  }
  puts "hold eco: $violations violations, [destroy_wires $block $names] wires of their nets taken off"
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
