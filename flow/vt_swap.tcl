# Threshold-voltage swap on the routed database
#
# The kit's RVT, LVT and SLVT cells of one name differ only in their
# implant layers, so a swapped cell keeps every pin and every wire: this
# stage changes no route and needs no router. It swaps the RVT cells on the
# setup paths that miss at the slow corner, judged on the extracted routes,
# to LVT round by round, then the LVT cells on the paths still short to
# SLVT, and takes a swap back where it costs a hold endpoint its margin. Clock-tree cells, clock gates and hold cells are never
# swapped, so the clock arrivals that the port budgets count from stay as
# routed.

source flow/common.tcl
source flow/slvt.tcl
# Eight threads, pinned so that runs repeat
set_thread_count 8
read_db $::env(IN_DB)
read_lef $slvt_lef
set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# Read both corners, with the macros' own view at each
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SDC_FILE)

# Swap bounds
# Paths are swapped until every endpoint keeps this setup slack at the slow
# corner, in at most this many rounds. A hold endpoint may not fall below
# the flow's hold margin, or below its own slack before the stage where that
# was already less.
set swap_setup_margin 5
set swap_rounds 12
set swap_paths 2000

# Extract the routes in a session of their own
# Extraction reorders every wire and drops the router's patches, so it never
# runs on the database that this stage writes. A swap keeps every wire, so
# these parasitics stay valid after it.
set extraction [join [list \
  "read_db $::env(IN_DB)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $rcx_rules" \
  "write_spef $out/swap.spef"] "\n"]
exec openroad -no_splash -exit -threads 8 << $extraction >@ stdout 2>@ stderr
read_spef -corner slow $out/swap.spef
read_spef -corner fast $out/swap.spef

file delete $out/swap_before.txt
report_slack $out/swap_before.txt slow max
report_slack $out/swap_before.txt fast min
report_slack $out/swap_before.txt slow min

# The twin of a cell in the next faster flavour (RVT to LVT in the first
# phase, LVT to SLVT in the second), or nothing
proc twin_master {master_name from to} {
  if {![regexp "^(.*)_ASAP7_75t_$from\$" $master_name -> base]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
}

# A cell that may be swapped: of the phase's flavour, with a faster twin,
# not a macro, a clock gate, a hold cell or a cell that drives a clock net
proc swappable {inst from to} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match HB* $name]} {
    return 0
  }
  if {[twin_master $name $from $to] == "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Hold slack of every endpoint under the margin, at both corners
proc hold_endpoints {margin} {
  set slacks [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set key "$corner [get_full_name [get_property $path endpoint]]"
      dict set slacks $key [list [get_property $path slack] $path]
    }
  }
  return $slacks
}
set hold_before [hold_endpoints $hold_margin]
puts "swap: [dict size $hold_before] hold endpoints under the $hold_margin ps margin before the swaps"

# Cells swapped so far, each with its master before the swap
set swapped [dict create]
set reverted 0
set phase_counts {}
foreach {from to} {R L L SL} {
  set phase_swaps 0
  for {set round 1} {$round <= $swap_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $swap_paths \
                 -endpoint_path_count 1 -slack_max $swap_setup_margin]
    if {[llength $paths] == 0} {
      break
    }
    set candidates [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm == "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {![dict exists $candidates [$inst getName]] && [swappable $inst $from $to]} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    if {[dict size $candidates] == 0} {
      puts "swap: $from to $to, round $round, [llength $paths] paths under the margin and no $from cell left on them"
      break
    }
    dict for {name inst} $candidates {
      set before [[$inst getMaster] getName]
      $inst swapMaster [twin_master $before $from $to]
      dict set swapped $name $before
    }
    incr phase_swaps [dict size $candidates]

    # Take swaps back where a hold endpoint lost its margin
    # Every offending path is read before any cell is swapped back: a swap
    # changes the timing graph, and a path found before it then points at
    # edges that no longer exist (top trial 9 stopped on that, in the
    # timer's edge table, after 692 swaps).
    for {set check 1} {$check <= 5} {incr check} {
      set offenders 0
      set take_back [dict create]
      dict for {key entry} [hold_endpoints $hold_margin] {
        lassign $entry slack path
        if {[dict exists $hold_before $key]} {
          set floor [expr {min([lindex [dict get $hold_before $key] 0], $hold_margin)}]
          if {$slack >= $floor - 0.1} {
            continue
          }
        }
        incr offenders
        foreach point [get_property $path points] {
          set iterm [sta::sta_to_db_pin [get_property $point pin]]
          if {$iterm == "NULL"} {
            continue
          }
          set inst [$iterm getInst]
          set name [$inst getName]
          if {[dict exists $swapped $name]} {
            dict set take_back $name $inst
          }
        }
      }
      dict for {name inst} $take_back {
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr reverted
      }
      if {$offenders == 0} {
        break
      }
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
    puts [format "swap: %s to %s, round %d, %d paths under the margin, %d cells swapped, %d in all, %d taken back, worst setup %.1f ps" \
            $from $to $round [llength $paths] [dict size $candidates] [dict size $swapped] $reverted $worst]
  }
  lappend phase_counts "$phase_swaps $from to $to"
}

file delete $out/swap_after.txt
report_slack $out/swap_after.txt slow max
report_slack $out/swap_after.txt fast min
report_slack $out/swap_after.txt slow min
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/swap_electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/swap_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/swap_paths.rpt
set lvt 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_L $master]} {
    incr lvt
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "swap: %s swaps (%s), %d kept, %d taken back; LVT %.1f%%, SLVT %.2f%% of %d cells" \
        [join $phase_counts ", "] "a cell may be swapped twice" [dict size $swapped] $reverted \
        [expr {100.0 * $lvt / $cells}] [expr {100.0 * $slvt / $cells}] $cells]
set swap_file [open $out/swap_cells.txt w]
dict for {name rvt} $swapped {
  puts $swap_file "$name $rvt"
}
close $swap_file

write_db $::env(OUT_DB)
puts "swap: done in [expr {([clock seconds] - $start_time) / 60}] min"
