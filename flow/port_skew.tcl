# Port registers near the mean clock arrival
#
# signoff's clocks check holds every register on a port path within 5% of
# its clock's period (50 ps at clk_port) of the mean arrival of all of the
# clock's registers, at every corner. The tree built without insertion delay
# clocked free port registers early (u_release.rp_push[2] at 188.3 ps against
# a mean of 270.8 ps at SS in partition run 6) and the gated release lanes
# late (322 ps, which cost rp_data 54.8 ps of its output budget, since port
# budgets count from the mean).
#
# Each round measures the slow corner's arrivals on the placement estimate:
# - an early port register gets one more buffer stage on its clock pin,
#   shared with the early port registers on the same leaf net;
# - a late one is tapped one stage higher in the tree: its clock gate's
#   clock pin, or its own clock pin on a free leaf, moves to the net that
#   feeds the buffer that drives it.
# The rounds end when every port register is within port_skew_tolerance of
# its clock's mean, or after port_skew_rounds.

# The clock pins of the registers on port paths, as signoff's clocks check
# takes them: the capture registers of input paths with a port budget (not
# only a set_max_delay bound), and every startpoint behind an output budget
proc port_skew_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  set names {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set names [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to [lsort -unique $outputs] -flat -startpoints_only] {
      dict set names [get_full_name $pin] 1
    }
  }
  return [dict keys $names]
}

# {clock {mean seconds pins {pin seconds}}} at the slow corner, over every
# register but the macros', as the port budgets take the mean
proc port_skew_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set objects {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      dict set times [get_full_name $pin] [dict get $corners slow]
      dict set objects [get_full_name $pin] $pin
    }
    if {[dict size $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict set found $clock [dict create mean $mean pins $times objects $objects]
  }
  return $found
}

# The port registers' offsets from their clock's mean: {name {clock offset pin}}
proc port_skew_offsets {registers} {
  set arrivals [port_skew_arrivals]
  set offsets {}
  foreach pin $registers {
    dict for {clock entry} $arrivals {
      if {[dict exists $entry pins $pin]} {
        dict set offsets $pin [list $clock [expr {[dict get $entry pins $pin] - [dict get $entry mean]}] \
          [dict get $entry objects $pin]]
      }
    }
  }
  return $offsets
}

proc port_skew_summary {label offsets tolerance} {
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {pin entry} $offsets {
    set offset [lindex $entry 1]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > $tolerance} {
      incr over
    }
  }
  puts [format "port skew %s: %d port registers, %d over %.1f ps of the mean, worst %s at %+.1f ps" \
    $label [dict size $offsets] $over [expr {$tolerance * 1e12}] $worst_pin [expr {$worst * 1e12}]]
  return $over
}

# The buffer that drives the net of an instance's clock pin, or "" at the root
proc port_skew_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The net one stage above an instance's clock pin, or "" where none is
proc port_skew_upper_net {iterm} {
  set driver [port_skew_driver $iterm]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

proc port_skew_balance {} {
  global port_skew_tolerance port_skew_rounds port_skew_buffer
  set block [ord::get_db_block]
  set tolerance [expr {$port_skew_tolerance * 1e-12}]
  set registers [port_skew_registers]
  set units [[$block getTech] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set offsets [port_skew_offsets $registers]
  port_skew_summary "before" $offsets $tolerance
  set padded 0
  set moved 0
  for {set round 1} {$round <= $port_skew_rounds} {incr round} {
    set early {}
    set late {}
    dict for {pin entry} $offsets {
      lassign $entry clock offset sta_pin
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "NULL"} {
        error "port skew: $pin not found in the database"
      }
      if {$offset < -$tolerance} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $sta_pin]
      } elseif {$offset > $tolerance} {
        # Behind a clock gate, the gate moves; on a free leaf, the register
        set driver [port_skew_driver $iterm]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
          dict set late [$driver getName] [$driver findITerm CLK]
        } else {
          dict set late $pin $iterm
        }
      }
    }
    if {[dict size $early] == 0 && [dict size $late] == 0} {
      break
    }
    set index 0
    dict for {net iterms} $early {
      set x 0
      set y 0
      set pins {}
      foreach entry $iterms {
        lassign $entry iterm sta_pin
        lassign [$iterm getAvgXY] ok ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        lappend pins $sta_pin
      }
      set x [expr {double($x) / [llength $iterms] / $units}]
      set y [expr {double($y) / [llength $iterms] / $units}]
      insert_buffer -buffer_cell $port_skew_buffer -load_pins $pins \
        -location [list $x $y] -buffer_name port_pad_${round}_$index -net_name port_pad_net_${round}_$index
      incr index
      incr padded
    }
    dict for {name iterm} $late {
      set upper [port_skew_upper_net $iterm]
      if {$upper eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect $upper
      incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    set offsets [port_skew_offsets $registers]
    port_skew_summary "round $round" $offsets $tolerance
  }
  puts "port skew: $padded pad buffers, $moved clock pins tapped higher"
}
