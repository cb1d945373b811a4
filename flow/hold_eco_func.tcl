# Functional-mode session of the hold ECO stage
#
# flow/hold_eco.tcl runs this each round on the database of that round
# (HOLD_ECO_DB). It reads the functional SDC and the routes' parasitics of
# the stage's extraction, and writes to hold_eco_func.txt one line for each
# endpoint whose functional hold at either corner is under HOLD_ECO_MARGIN
# ps ("hold CORNER PIN SLACK KIND", KIND si for a scan input, d for a
# register's D pin or an input pin of a partition or bank, other for the
# rest), and one line with the functional
# setup slack of each such D pin and of each pin named in
# hold_eco_candidates.txt ("setup PIN SLACK", 1e6 where none is timed).

source flow/common.tcl
source flow/slvt.tcl
# Eight threads, pinned so that runs repeat
set_thread_count 8
read_db $::env(HOLD_ECO_DB)
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SDC_FILE)
set_placement_rc
estimate_parasitics -placement
read_spef -corner slow $out/hold_eco.spef
read_spef -corner fast $out/hold_eco.spef

set result [open $out/hold_eco_func.txt.part w]
set d_pins {}
foreach corner {fast slow} {
  # Each path is read at once, since the next search frees it
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_ECO_MARGIN)] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set kind other
    if {$iterm != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
      set kind si
    } elseif {$iterm != "NULL" && \
                (([[$iterm getMTerm] getName] == "D" && [[[$iterm getInst] getMaster] isSequential]) || \
                 ([[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]))} {
      set kind d
      lappend d_pins [get_full_name $pin]
    }
    puts $result [list hold $corner [get_full_name $pin] [get_property $path slack] $kind]
  }
}
set candidates [open $out/hold_eco_candidates.txt]
set names [split [read $candidates] "\n"]
close $candidates
foreach name [lsort -unique [concat $d_pins $names]] {
  if {$name == ""} {
    continue
  }
  set slack [get_property [get_pins $name] slack_max]
  if {$slack == "" || $slack > 1e6} {
    set slack 1e6
  }
  puts $result [list setup $name $slack]
}
close $result
file rename -force $out/hold_eco_func.txt.part $out/hold_eco_func.txt
