# Slew swap on the routed database

source flow/common.tcl
source flow/slvt.tcl
# Eight threads, pinned so that runs repeat
set_thread_count 8
read_db $::env(IN_DB)
read_lef $slvt_lef
set db [ord::get_db]

# Read both corners, with the macros' own view at each
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
set fast_macro_libs [expr {[info exists macro_fast_libs] ? $macro_fast_libs : $macro_libs}]
foreach lib [concat $fast_libs $slvt_fast_libs $fast_macro_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SDC_FILE)

# Extract the routes in a session of their own
# Extraction drops the router's patches from the database that it runs on;
# a swapped cell keeps every pin and wire, so the parasitics stay valid.
set extraction [join [list \
  "read_db $::env(IN_DB)" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $rcx_rules" \
  "write_spef $out/slew.spef"] "\n"]
exec openroad -no_splash -exit -threads 8 << $extraction >@ stdout 2>@ stderr
read_spef -corner slow $out/slew.spef
read_spef -corner fast $out/slew.spef

# Tighten the slew limit by a margin
# The kit's Liberty limit is 320 ps at SS. Partition run 8's route left one
# net at 326.9 ps on four pins after every other stage, behind an RVT
# BUFx6f; the flow's extraction and sign-off's read the same figure, so a
# small margin serves.
set slew_margin 10
set slew_limit [expr {320 - $slew_margin}]
set_max_transition $slew_limit [current_design]

# Pins over the tightened limit at the slow corner
proc slew_pins {} {
  tee -variable report -quiet {report_check_types -max_slew -violators -corner slow}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The driving cell of a pin's net, or nothing for a port's pin
proc driver_of {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst == "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return "NULL"
  }
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return "NULL"
}

# The twin of a driver one flavour faster, or nothing
# Clock-tree cells, clock gates, hold cells and macros keep their flavour.
proc faster_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match ICG* $name] || [string match HB* $name]} {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK"} {
      return "NULL"
    }
  }
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $name -> base]} {
      return [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
    }
  }
  return "NULL"
}

# Worst hold slack at each corner
proc worst_hold {} {
  set worst {}
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    lappend worst [expr {$path == "" ? 1e9 : [get_property $path slack]}]
  }
  return $worst
}

# Swap the drivers round by round
# A round is taken back whole if either corner's worst hold falls below the
# flow's hold margin and below its figure before the round.
set swapped [dict create]
set reverted 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_pins]
  if {[llength $pins] == 0} {
    break
  }
  set hold_before [worst_hold]
  set changes {}
  foreach pin $pins {
    set iterm [driver_of $pin]
    if {$iterm == "NULL"} {
      puts "slew: no driving cell found for $pin"
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact [dict keys $changes] [$inst getName]] >= 0} {
      continue
    }
    set twin [faster_twin $inst]
    if {$twin == "NULL"} {
      continue
    }
    dict set changes [$inst getName] [list $inst [[$inst getMaster] getName]]
    $inst swapMaster $twin
  }
  if {[dict size $changes] == 0} {
    puts "slew: round $round, [llength $pins] pins over $slew_limit ps and no driver left to swap"
    break
  }
  set hold_after [worst_hold]
  set worse 0
  foreach before $hold_before after $hold_after {
    if {$after < $hold_margin && $after < $before - 0.1} {
      set worse 1
    }
  }
  if {$worse} {
    dict for {name entry} $changes {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    incr reverted [dict size $changes]
    puts "slew: round $round, [dict size $changes] drivers taken back, hold $hold_before to $hold_after ps"
    break
  }
  foreach name [dict keys $changes] {
    dict set swapped $name 1
  }
  puts "slew: round $round, [llength $pins] pins over $slew_limit ps, [dict size $changes] drivers swapped: [dict keys $changes]"
}

# Report what is left against the kit's own limit
set_max_transition 320 [current_design]
set left [llength [slew_pins]]
puts "slew: [dict size $swapped] drivers swapped, $reverted taken back, $left pins over 320 ps at SS left to sign-off"
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/slew_electrical.rpt
write_db $::env(OUT_DB)
