# Threshold-voltage swap on the routed database
#
# The kit's RVT, LVT and SLVT cells of one name differ only in their
# implant layers, so a swapped cell keeps every pin and every wire: this
# stage changes no route and needs no router. It swaps the RVT cells on the
# setup paths that miss at the slow corner, judged on the extracted routes,
# to LVT round by round, then the LVT cells on the paths still short to
# SLVT, and takes a swap back where it costs a hold endpoint its margin.
# Clock-tree cells and hold cells are never swapped, so the clock arrivals
# that the port budgets count from stay as routed. A clock gate is swapped
# in a last phase of its own, and only where its own enable check is still
# short.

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

# Hold slack of every endpoint under the margin, at both corners, with the
# cells on its path
# Each path is read at once: the timer frees the paths of one search when
# the next begins, so a path kept from the fast corner's search points at
# freed memory after the slow corner's (top trial 9 stopped there, in the
# timer's edge table, on its first hold check after 692 swaps).
proc hold_endpoints {margin} {
  set slacks [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set key "$corner [get_full_name [get_property $path endpoint]]"
      set cells {}
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm != "NULL"} {
          lappend cells [$iterm getInst]
        }
      }
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      dict set slacks $key [list [get_property $path slack] $cells [expr {$start == "NULL" ? "" : [[$start getInst] getName]}]]
    }
  }
  return $slacks
}
set hold_before [hold_endpoints $hold_margin]
puts "swap: [dict size $hold_before] hold endpoints under the $hold_margin ps margin before the swaps"

# Cells swapped so far, each with its master before the swap
set swapped [dict create]
set reverted 0
# Cells taken back are not swapped again: in the top's first swap run the
# same two cells went to LVT and back in each of eleven rounds
set taken_back_cells [dict create]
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
        if {![dict exists $candidates [$inst getName]] && ![dict exists $taken_back_cells [$inst getName]] && \
              [swappable $inst $from $to]} {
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
    for {set check 1} {$check <= 5} {incr check} {
      set offenders 0
      set take_back [dict create]
      dict for {key entry} [hold_endpoints $hold_margin] {
        lassign $entry slack cells
        if {[dict exists $hold_before $key]} {
          set floor [expr {min([lindex [dict get $hold_before $key] 0], $hold_margin)}]
          if {$slack >= $floor - 0.1} {
            continue
          }
        }
        incr offenders
        foreach inst $cells {
          set name [$inst getName]
          if {[dict exists $swapped $name]} {
            dict set take_back $name $inst
          }
        }
      }
      dict for {name inst} $take_back {
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        dict set taken_back_cells $name 1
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

# Clock gates on the gating checks still short
# A clock gate's enable check is the one setup check that no data cell can
# help once its whole path is swapped: on the top, axi_wready into the AXI
# entry gates missed by 30.5 ps with every cell on the path SLVT, against an
# RVT gate's setup time of 89 ps. Such a gate is swapped alone, since it also
# clocks its registers a few ps earlier; the round is taken back whole if
# any hold endpoint loses its margin or the worst setup gets worse.
# The clock gate above a register: the first gate met going up its clock
# pin's net through buffers and inverters, or nothing
proc gate_above {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$name == "" || $inst == "NULL"} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock == "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set step 0} {$step < 40 && $net != "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set gate_swaps 0
foreach {from to} {R L L SL} {
  for {set round 1} {$round <= 3} {incr round} {
    set worst_before [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
    set gates [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $swap_paths \
                    -endpoint_path_count 1 -slack_max $swap_setup_margin] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm == "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] && [twin_master $name $from $to] != "NULL" && \
            ![dict exists $taken_back_cells [$inst getName]]} {
        dict set gates [$inst getName] $inst
      }
    }
    if {[dict size $gates] == 0} {
      break
    }
    dict for {name inst} $gates {
      set before [[$inst getMaster] getName]
      $inst swapMaster [twin_master $before $from $to]
      dict set swapped $name $before
    }
    # A gate whose registers launch a hold path that lost its margin is
    # taken back, up to three times. A swapped gate also loads its clock
    # driver differently, which moves the driver's other sinks by a fraction
    # of a ps (0.1 to 0.2 ps on three scan inputs already under the margin
    # in the top's first run), so a path that no swapped gate launches
    # counts only when it loses more than 1 ps. Scan inputs are left to the
    # holdeco stage, which follows and puts a hold cell in front of every
    # scan input short in either mode, with no cost to setup.
    set gates_back 0
    for {set check 1} {$check <= 3} {incr check} {
      set offenders 0
      set back [dict create]
      dict for {key entry} [hold_endpoints $hold_margin] {
        lassign $entry slack cells start
        set floor [expr {[dict exists $hold_before $key] ? min([lindex [dict get $hold_before $key] 0], $hold_margin) : $hold_margin}]
        if {$slack >= $floor - 0.1 || [string match */SI $key]} {
          continue
        }
        set gate [gate_above $start]
        if {$gate != "" && [dict exists $gates $gate]} {
          incr offenders
          dict set back $gate 1
        } elseif {$slack < $floor - 1.0} {
          incr offenders
        }
      }
      if {$offenders == 0 || [dict size $back] == 0} {
        break
      }
      dict for {name one} $back {
        set inst [dict get $gates $name]
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        dict unset gates $name
        dict set taken_back_cells $name 1
        incr reverted
        incr gates_back
      }
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
    if {$gates_back > 0} {
      puts "swap: clock gates $from to $to, round $round, $gates_back gates taken back for hold"
    }
    if {$offenders > 0 || $worst < $worst_before - 0.1} {
      dict for {name inst} $gates {
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        dict set taken_back_cells $name 1
        incr reverted
      }
      puts [format "swap: clock gates %s to %s, round %d, %d gates taken back (%d hold endpoints under their margin, worst setup %.1f ps against %.1f ps)" \
              $from $to $round [dict size $gates] $offenders $worst $worst_before]
      break
    }
    incr gate_swaps [dict size $gates]
    puts [format "swap: clock gates %s to %s, round %d, %d gates swapped, worst setup %.1f ps" \
            $from $to $round [dict size $gates] $worst]
  }
}
lappend phase_counts "$gate_swaps clock gates"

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
