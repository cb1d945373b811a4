# Top global route

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners with the partition's own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Take the tree's non-default rules off
# With them the router drops one rule at a time, each after another round of
# congestion iterations, as on the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route on M2 to M7
# Above the banks and the partitions M6 is the only free horizontal layer,
# so M6 and M7 keep all their tracks. M2 to M5 are derated by 0.15, half the
# partition's figure, since with 0.3 the log's buses east of the bank row
# were still over after 16 congestion passes. Clock nets take M5 to M7, as the
# tree was built for. Routed low, the long clk_apb and clk_log feeds lost up
# to 400 ps of skew.
set_routing_layers -signal M2-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-$max_routing_layer 0.0

# Route the clock nets first
# Over the bank row M2 and M4 are blocked, so M6 is the only horizontal
# layer there. The router spends its overflow passes (14 in top back end 4)
# detouring whatever nets cross that row, clock nets among them, and it took
# clock nets of the row over the partitions on M6 and M7 at up to 3.9 times
# their length (clknet_0_clk_log_regs: 299 um routed for 78 um between its
# pins), which set most of the routed clk_log skew. So the clock nets are
# routed first, alone, with every signal net held back (marked special, which
# the router skips); the full route follows, and each clock net then gets
# back the guides of its first route, which the detailed router follows. In
# the routed top of back end 4 M6 over the bank row carried 52% of its
# tracks, so the row has room for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Length of a net's guides in um: each guide box counts its long side less
# one global-routing cell, so that a box of one cell counts nothing
proc guide_length {net} {
  global dbu
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    incr length $long
  }
  return [expr {double($length) / $dbu}]
}

# The Gray buses between the top and the partitions are routed first too,
# since their bit-to-bit skew has a limit of 150 ps: in back end 4 the router
# took one bit of u_port6/lg_ob_rptr_gray (the launching flop's QN net, 79 um
# between its pins) over 219 um, for 344.6 ps of skew. A bus net is one on a
# partition pin named *_gray*, and every net behind it (inputs) or after it
# (outputs) through buffers, inverters and delay cells.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set gray_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![string match "*_gray*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $gray_nets [$net getName]]} {
        continue
      }
      dict set gray_nets [$net getName] 1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![is_repeater $cell]} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          set next [[$cell findITerm A] getNet]
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          set next [[$cell findITerm Y] getNet]
        } else {
          continue
        }
        if {$next != "NULL"} {
          lappend nets $next
        }
      }
    }
  }
}
# The mesh pass-through's long nets (mesh_over_*, from the launch buffer
# beside the west stage to the repeater in the row's middle channel, about
# 190 um) are routed first too, on the clock nets' layers M5 to M7: in the
# full route of top trial 9, 283 of the 576 took detours of over 20 um and
# 108 reached their repeater with a slew over the 320 ps limit at SS
# (mesh_repeater_268/A 595 ps after 265 um of wire), while some nets of 260
# to 272 um met it; M2 to M4 have 1.05 to 2.4 times M5's resistance per um
# in the kit's RC table, M6 and M7 0.6 times. They are clock nets for
# this stage alone, so that the router gives them the clock layer range,
# and signal nets again, with their dont_touch back, before the database is
# written.
set mesh_nets {}
foreach net [$block getNets] {
  if {[string match mesh_over_* [$net getName]]} {
    if {[$net getSigType] ne "SIGNAL"} {
      error "grt: the mesh net [$net getName] is of type [$net getSigType]"
    }
    $net setSigType CLOCK
    lappend mesh_nets $net
  }
}
if {$level == "wl_top" && [llength $mesh_nets] == 0} {
  error "grt: the top has no mesh_over_* net"
}
puts "grt: [llength $mesh_nets] mesh nets routed with the clock nets"
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND} && ![dict exists $gray_nets [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "grt: [llength $held] signal nets held back for the route of the clock nets and [dict size $gray_nets] Gray bus nets"
global_route -verbose

# Keep the parasitics of the first pass's routes
# The full route takes the clock nets through its congestion passes too, and
# in back end 9 their detours made u_log.pass_second_b[3] clocked 788.7 ps
# after the source against at most 529.8 ps after the tree, so the repairs
# below chased setup and hold misses that the detailed route, which gets the
# first pass's guides, doesn't have. Each estimate on the full route
# therefore takes these nets' parasitics from the first pass: read_spef
# replaces every net's estimate, so the two SPEF files are merged net by net.
# The placement estimate goes under the merged files, so that the repairs
# estimate the nets that they change from their Steiner trees. On the
# global-route estimate each new repeater reran the incremental router over
# the whole grid, and back end 9's first repair_design had not ended after
# an hour.
estimate_parasitics -global_routing -spef_file $out/grt_alone.spef
proc estimate_routes {} {
  global out
  estimate_parasitics -global_routing -spef_file $out/grt_full.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts [exec python3 flow/spef_merge.py $out/grt_full_$corner.spef $out/grt_alone_$corner.spef $out/grt_merged_$corner.spef]
    read_spef -corner $corner $out/grt_merged_$corner.spef
  }
}

set clock_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || ([$net getSigType] ne "CLOCK" && ![dict exists $gray_nets [$net getName]])} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set clock_guides [$net getName] [list [guide_length $net] $guides]
}
foreach net $held {
  $net clearSpecial
}
puts "grt: [dict size $clock_guides] clock and Gray bus nets routed alone"


# Route every net
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Hold the clock and Gray bus nets through the repairs
# Their nets are marked dont_touch, so that no repair buffers them, and
# their buffers, clock gates and bus cells keep their places while the new
# cells are legalized. The registers on the clock nets stay free, since hold
# repair skips a load on a dont_touch cell.
proc held_state {names} {
  set block [ord::get_db_block]
  set state {}
  foreach name $names {
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set state $name [lsort $pins]
  }
  return $state
}
set held_before [held_state [dict keys $clock_guides]]
set held_cells {}
dict for {name entry} $clock_guides {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ([$net getSigType] ne "CLOCK" || ![[$inst getMaster] isSequential]
                                                  || [[$inst getMaster] getName] eq $clock_gate_cell)} {
      dict set held_cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $held_cells {
  $inst setPlacementStatus FIRM
}
puts "grt: [dict size $clock_guides] nets and [dict size $held_cells] cells held for the repairs"

# Repair on the routes' parasitics
# As in the partition: slew and capacitance with margins, setup without
# removing buffers (the hold cells of the tree and shift stages serve the
# other mode too), then hold, each with the incremental global route. The
# repairs come before the clock guides go back, because every incremental
# route writes the guides of all nets again. The slew margin is the
# partition's 20%, since 30% added buffers and slew misses there.
set slew_margin 20
set cap_margin 20
set setup_passes 6
estimate_routes
file delete $out/grt_slack_before.txt
report_slack $out/grt_slack_before.txt slow max
report_slack $out/grt_slack_before.txt fast min
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the full route"
# The worst paths and every slew miss before the repairs, to read where the
# full route's detours cost most
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/grt_paths_before.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/grt_slew_before.rpt

# The incremental route starts ahead of each repair, so that it knows the
# nets that the repair makes.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
estimate_routes
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -skip_buffer_removal
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers
detailed_placement
global_route -end_incremental

# Repair what the reroute moved
# The rounds stop once the misses no longer fall, as in the partition.
set last_misses -1
for {set round 1} {$round <= 4} {incr round} {
  estimate_routes
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "grt: round $round, $slew_misses slew and $cap_misses capacitance misses on the routes"
  if {$slew_misses + $cap_misses == 0 || ($last_misses >= 0 && $slew_misses + $cap_misses >= $last_misses)} {
    break
  }
  set last_misses [expr {$slew_misses + $cap_misses}]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose

# Release the held nets and cells
dict for {name inst} $held_cells {
  $inst setPlacementStatus PLACED
}
dict for {name entry} $clock_guides {
  [$block findNet $name] setDoNotTouch 0
}
set held_after [held_state [dict keys $clock_guides]]
set rewired 0
set moved 0
dict for {name pins} $held_before {
  set now [dict get $held_after $name]
  if {[llength $now] != [llength $pins] || [lsort [lmap pin $now {lindex $pin 0}]] ne [lsort [lmap pin $pins {lindex $pin 0}]]} {
    incr rewired
    puts "grt: $name rewired by the repairs"
  } elseif {$now ne $pins} {
    incr moved
  }
}
puts "grt: $rewired held nets rewired, $moved with a register moved or resized"

# Give the clock nets the guides of their own route
set alone 0.0
set full 0.0
set rows {}
dict for {name entry} $clock_guides {
  lassign $entry length guides
  set net [$block findNet $name]
  set routed [guide_length $net]
  set alone [expr {$alone + $length}]
  set full [expr {$full + $routed}]
  lappend rows [list $name $length $routed]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
}
puts [format "grt: clock and Gray bus guides %.0f um when routed alone, %.0f um in the full route" $alone $full]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  lassign $row name length routed
  puts [format "grt: %-40s %7.1f um alone, %7.1f um in the full route" $name $length $routed]
}

# Report the slack on the routes
# The estimate reads the full route, whose clock nets still take their
# detours, so the clock arrivals here are later than the detailed route's.
estimate_routes
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the routes"
file delete $out/grt_slack.txt
report_slack $out/grt_slack.txt slow max
report_slack $out/grt_slack.txt fast min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/grt_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/grt_paths.rpt
report_design_area

# The mesh nets are signal nets again, held from the later repairs
foreach net $mesh_nets {
  $net setSigType SIGNAL
  $net setDoNotTouch 1
}

global_connect
check_supply_pins
write_db $::env(OUT_DB)
