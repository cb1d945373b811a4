# Flat design of both levels

source flow/platform.tcl
source flow/slvt.tcl
suppress_msg 1140 1212

set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set corner_names {slow SS fast FF}

# Stop on any view that is not there
proc require_files {what files} {
  set missing {}
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    puts "FAIL $what missing: [join $missing {, }]"
    exit 1
  }
}

# Netlist and parasitics of a level at a corner
# Sign-off's routed views are used once both levels have them. Before that,
# the netlist and the placement estimate that scripts/checks/views.tcl writes
# from the level's database stand in.
proc final_views {level corner} {
  global corner_names
  set folder build/signoff/$level
  return [list $folder/layout/final.v $folder/parasitics/[dict get $corner_names $corner].spef]
}

proc estimated_views {level stage} {
  return [list build/checks/$level/$stage.v build/checks/$level/${stage}_slow.spef]
}

proc routed {levels corner} {
  foreach level $levels {
    foreach file [final_views $level $corner] {
      if {![file exists $file]} {
        return 0
      }
    }
  }
  return 1
}

# Read the libraries of one corner
# The banks have a typical view only, so it stands at both corners.
proc read_corner_libraries {corner} {
  global slow_libs slvt_slow_libs bank_lib
  set libs {}
  foreach lib [concat $slow_libs $slvt_slow_libs] {
    lappend libs [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
  }
  lappend libs $bank_lib
  require_files "$corner libraries" $libs
  puts "flat: reading the $corner libraries"
  foreach lib $libs {
    read_liberty $lib
  }
}

# Read the levels and link the outermost one
# With the top, each partition's parasitics are read into all eight copies.
proc read_levels {levels views} {
  global partitions
  foreach level $levels {
    require_files "$level views" [dict get $views $level]
  }
  foreach level $levels {
    puts "flat: reading [lindex [dict get $views $level] 0]"
    read_verilog [lindex [dict get $views $level] 0]
  }
  set top [lindex $levels end]
  link_design $top
  foreach level $levels {
    set spef [lindex [dict get $views $level] 1]
    if {$level eq "wl_port" && $top eq "wl_top"} {
      foreach instance $partitions {
        puts "flat: reading $spef into $instance"
        read_spef -path $instance $spef
      }
    } else {
      puts "flat: reading $spef"
      read_spef $spef
    }
  }
}

# Read the design at a corner from the routed views, or else the estimates
# Returns the kind of views read.
proc read_design {levels corner stage} {
  set views {}
  if {[routed $levels $corner]} {
    set kind routed
    foreach level $levels {
      dict set views $level [final_views $level $corner]
    }
  } else {
    set kind "estimated from $stage.odb"
    if {$corner ne "slow"} {
      puts "FAIL no routed views for the $corner corner; the estimates are slow only"
      exit 1
    }
    foreach level $levels {
      dict set views $level [estimated_views $level $stage]
    }
  }
  read_corner_libraries $corner
  read_levels $levels $views
  puts "flat: parasitics $kind"
  return $kind
}

# Late arrival of each propagated clock's rising edge at a pin, in ps
# Only for propagated clocks: the arrivals that the timer keeps at a clock pin
# include the network delay even while the clock is ideal.
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
          dict set found $clock $time
        }
      }
    }
    $paths finish
  }
  return $found
}

# Clock pins of registers and banks; clock gates are part of the tree
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Stop where no clock tree is built
# A net that drives more than 64 clock pins is taken to have no tree.
proc require_clock_tree {sinks} {
  set counts {}
  foreach pin $sinks {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  set widest ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set widest $net
      set most $count
    }
  }
  puts "clock: [llength $sinks] sinks on [dict size $counts] nets, at most $most on one net ($widest)"
  if {$most > 64} {
    puts "FAIL clock: no clock tree is built, net $widest drives $most clock pins"
    exit 1
  }
}

# Read the levels with propagated clocks, and stop where there is no tree
# The levels are read from $::env(LEVELS). Returns the clock sinks.
proc read_clocked_design {stage} {
  set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : {wl_port wl_top}}]
  read_design $levels slow $stage
  create_port_clocks
  set_propagated_clock [all_clocks]
  set sinks [clock_sinks]
  require_clock_tree $sinks
  return $sinks
}

# Latency of every sink, as {clock {pin ps ...}}
proc sink_latencies {sinks} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin $sinks {
    dict for {clock time} [clock_arrivals $pin] {
      dict lappend latencies $clock [get_full_name $pin] $time
    }
  }
  return $latencies
}

# Create every clock on its port, all asynchronous to one another
# The period does not matter here, and the ports have the constraints' driver.
proc create_port_clocks {} {
  set names {}
  foreach port [get_ports -quiet {clk_log clk_port clk_port? clk_tb clk_mesh clk_apb}] {
    set name [get_full_name $port]
    create_clock -name $name -period 1000 $port
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $port
    lappend names $name
  }
  set groups {}
  foreach name $names {
    lappend groups -group [get_clocks $name]
  }
  set_clock_groups -asynchronous {*}$groups
  return $names
}
