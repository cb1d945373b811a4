# Scan enable and shift-mode hold

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners, with the macros' own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SHIFT_SDC)
set_dont_use $dont_use_cells
set_placement_rc
estimate_parasitics -placement


# Buffer the scan enable
# Case analysis holds scan_en in both modes, so the repairs never see its
# fanout of several thousand pins. Freed here, it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
puts "shift: scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins after repair"

# Hold scan_en high at the scan flops alone
# The kit's clock gate passes no rising edge in the timer while its SE pin
# is held at 1, so case analysis on the port left every register behind a
# clock gate untimed here, while sign-off times them: top back end 7 missed
# shift-mode hold by 174.1 ps on 137 such endpoints. The value is therefore
# set on the SE pins of the scan flops (and partitions) that the enable's
# buffer tree reaches, and the clock gates' SE pins stay free, so that
# their clocks propagate.
proc scan_enable_loads {net} {
  # Pins are taken as the timer's objects, since a register's database name
  # may carry escaped brackets that no get_pins pattern matches
  set flop_pins {}
  set gate_pins 0
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net == ""} {
    error "shift: the timer does not know the scan enable net [$net getName]"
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
      lassign [scan_enable_loads [[$inst findITerm Y] getNet]] below_flops below_gates
      set flop_pins [concat $flop_pins $below_flops]
      incr gate_pins $below_gates
    } elseif {[string match SDFH* $master] && $pin == "SE"} {
      lappend flop_pins $sta_pin
    } elseif {[[$inst getMaster] isBlock]} {
      # A partition's own scan_en pin: its view holds no clock gate
      lappend flop_pins $sta_pin
    } elseif {[string match ICG* $master] && $pin == "SE"} {
      incr gate_pins
    } else {
      error "shift: scan_en reaches $master [$inst getName]/$pin, which this stage does not know"
    }
  }
  return [list $flop_pins $gate_pins]
}
lassign [scan_enable_loads [[ord::get_db_block] findNet scan_en]] scan_flop_pins scan_gate_pins
if {[llength $scan_flop_pins] == 0} {
  error "shift: scan_en reaches no scan flop"
}
set_case_analysis 1 $scan_flop_pins
puts "shift: scan_en held at 1 on [llength $scan_flop_pins] scan flop and partition pins, $scan_gate_pins clock gate pins left free"

# Repair hold in shift mode
# Sign-off times every hold check of the shift mode: the chains, the ports
# into the synchronizers' first stages, the paths between domains, which
# share the shift clock here, and the functional outputs. All are repaired
# here, since the later stages repair the functional mode only. (Partition
# sign-off run 4 set the D pins and outputs aside here and missed 73
# endpoints, rst_port_n into a first stage by 48.8 ps at SS.)
estimate_parasitics -placement
file delete $out/shift_slack.txt
report_slack $out/shift_slack.txt fast min
report_slack $out/shift_slack.txt slow min
set cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] 1
}
# The partitions' cluster outputs are left out of this repair at the top
# The shift SDC counts port<i>_rp_* and port<i>_throttle from the mean
# clk_shift arrival at the top's registers, while the partitions launch them
# (constraints document, section Cluster ports in shift); counted from the
# clock pin, as sign-off cannot yet be told to, their hold is met by over
# 300 ps. Repaired against the mean, they got hold cells that the functional
# output budgets cannot carry: in top trial 9, 45 outputs missed their
# functional budget, port3_throttle by 53.7 ps behind a 120.8 ps HB4xp67.
# The exception lives in this session alone and not in the SDC, and the
# shift-mode output hold of these ports stays a listed miss of sign-off.
set cluster_outputs [get_ports -quiet {port*_rp_* port*_throttle}]
if {$level == "wl_top"} {
  if {[llength $cluster_outputs] == 0} {
    error "shift: the top has no port<i>_rp_* or port<i>_throttle output"
  }
  set_false_path -hold -to $cluster_outputs
  puts "shift: [llength $cluster_outputs] cluster outputs left out of the hold repair"
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 10
set_dont_use $hold_buffers

# Keep the functional bounds on ports
# The functional SDC bounds quasi-static and Gray ports by set_max_delay
# (150 ps for cfg_mode, against a 109 ps delay cell that this stage's hold
# repair put there in partition run 3). Its bounds that name only ports are
# read here after hold repair, and the delay cells that the repair put on a
# path that then breaks one are taken out again: that endpoint's shift-mode
# hold is left to sign-off, where it is listed. With the bounds read ahead
# of the repair, the repair stopped after one buffer with every endpoint
# left (RSZ-0064). Bounds that name clocks or variables stay with the later
# stages, which read the functional SDC. A bound counts the port's own
# delay, which the functional SDC sets to 0 and the shift SDC to its port
# budget counted from a register's clock arrival. The port delays stay as the
# shift SDC sets them, since hold repair reads their minimum; each bound is
# raised instead by what the shift SDC adds: an input's arrival at the port,
# or an output's external delay, read off the worst path at the slow corner.
set functional_bounds 0
set functional_sdc [open $::env(SDC_FILE)]
foreach line [split [read $functional_sdc] "\n"] {
  if {![regexp {^set_max_delay .*get_ports} $line] || [string match {*get_clocks*} $line] || \
      [string first "\$" $line] >= 0} {
    continue
  }
  if {![regexp -- {^set_max_delay (\d+) (.*-(from|to) (\[get_ports [^]]*\]).*)$} $line -> bound rest side ports]} {
    error "shift: cannot read the bound: $line"
  }
  eval "set_max_delay $bound $rest"
  # Read the shift SDC's part off the worst path's report: the time of the
  # input external delay (its budget from the reference register's clock
  # arrival), or the output external delay.
  set report ""
  set port_objects [subst $ports]
  tee -quiet -variable report [list report_checks -$side $port_objects -path_delay max -corner slow -digits 3]
  if {$side == "from"} {
    set found [regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+input external delay} $report -> delay added]
  } else {
    set found [regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $report -> delay time]
    if {$found} {
      set added [expr {-$delay}]
    }
  }
  if {!$found} {
    error "shift: no external delay in the path under the bound: $line"
  }
  eval "set_max_delay [expr {$bound + $added}] $rest"
  puts [format "shift: bound %s ps %s %s raised by %.1f ps" $bound $side $ports $added]
  incr functional_bounds
}
close $functional_sdc
if {$functional_bounds == 0} {
  error "shift: no functional port bound found in $::env(SDC_FILE)"
}
puts "shift: $functional_bounds functional port bounds applied"
# Every bounded endpoint is taken and the failing ones kept here, since
# -slack_max screens a set_max_delay -ignore_clock_latency path against the
# capture clock before its real slack is known (see report_slack)
set broken [find_timing_paths -path_group [list "path delay"] -path_delay max -corner slow \
  -group_path_count 100000 -endpoint_path_count 1]
set added_on_bounds {}
set missed_bounds 0
foreach path $broken {
  if {[get_property $path slack] >= 0} {
    continue
  }
  incr missed_bounds
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    # The timing names may escape brackets where the database's do not
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    if {![dict exists $cells_before $inst_name] && \
        ![dict exists $cells_before [string map {"\\" ""} $inst_name]]} {
      lappend added_on_bounds $inst_name
    }
  }
}
set added_on_bounds [lsort -unique $added_on_bounds]
puts "shift: $missed_bounds bounded endpoints missed after hold repair, [llength $added_on_bounds] delay cells on them taken out"
# remove_buffers with no name strips every buffer, so it runs only with names
if {[llength $added_on_bounds] > 0} {
  remove_buffers {*}$added_on_bounds
}
estimate_parasitics -placement

# Mend their hold with buffers that fit under the bounds
# The repair's delay cells (up to 109 ps at SS) are far longer than these
# endpoints need (about 20 ps), so each endpoint still short of hold at
# either corner gets one BUFx2 at a time, while its bound keeps more slack
# than that buffer's delay at SS.
set bound_buffer BUFx2_ASAP7_75t_R
set bound_buffer_delay 30
set mended 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $shift_hold_margin] {
      lappend short [get_full_name [get_property $path endpoint]]
    }
  }
  set inserted 0
  foreach pin_name [lsort -unique $short] {
    set pin [get_pins -quiet $pin_name]
    if {$pin == ""} {
      continue
    }
    set bound [find_timing_paths -to $pin -path_delay max -corner slow -path_group [list "path delay"] \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $bound] == 0 || [get_property [lindex $bound 0] slack] < $bound_buffer_delay} {
      continue
    }
    incr inserted
    insert_buffer -buffer_cell $bound_buffer -load_pins $pin \
      -buffer_name shift_bound_hold_${round}_$inserted -net_name shift_bound_hold_net_${round}_$inserted
  }
  incr mended $inserted
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
puts "shift: $mended buffers put on bounded endpoints short of hold"

set bounded [find_timing_paths -path_group [list "path delay"] -path_delay max -corner slow \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $bounded] == 0} {
  error "shift: no path under a functional bound"
}
puts [format "shift: worst functional bound slack %.1f ps" [get_property [lindex $bounded 0] slack]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack $out/shift_slack.txt slow max
report_slack $out/shift_slack.txt fast min
report_slack $out/shift_slack.txt slow min
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
