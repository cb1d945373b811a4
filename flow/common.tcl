# OpenROAD session setup

source flow/platform.tcl
set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/$level/settings.tcl
set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries {} {
  global slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Read the SDC and stop on a name that matches nothing
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no match).*$} $sdc_log]
  if {[llength $misses] > 0} {
    error "$sdc names objects that do not exist"
  }
}

# Read the slow and fast corners for repair after the tree
proc read_corner_libraries {} {
  global slow_libs fast_libs macro_libs
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Read the constraints again against the built tree
# The port delays then count from the mean arrival at the registers, and
# at_mean_arrival propagates every clock that reaches a register.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
}

# Write worst and total slack of every path group, setup or hold
proc report_slack {file corner side} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups "path delay"
  set figures [open $file a]
  foreach group $groups {
    set worst 0.0
    set total 0.0
    # Take every endpoint and keep the failing ones here. Given -slack_max,
    # find_timing_paths first screens a set_max_delay -ignore_clock_latency
    # path against the capture clock's arrival rather than its bound, so a
    # short bounded path into a late clock is dropped whatever its slack (a
    # -47.1 ps miss read 0.0 on the global routes of partition run 4).
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
    }
    puts [format "timing: %-7s %-4s %-10s WNS %8.1f ps  TNS %10.1f ps" $corner $side $group $worst $total]
    puts $figures [format "%s|%s|%s|%.1f|%.1f" $corner $side $group $worst $total]
  }
  close $figures
}

# Wire RC of the estimates
# The platform's layer figures, then the level's own from the correlation of
# the estimates with the extraction (the RC correlation record), which also
# sets the clock wires in place of the platform's 51 ohm/um.
proc set_placement_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  source flow/wire_rc.tcl
}

# Stop on an unconstrained endpoint or another setup fault
# Ports that only a set_max_delay bounds carry no input or output delay, so
# those two checks are left out. Pins that match an allowed pattern pass.
proc check_constraints {{allowed {}}} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set faults 0
  foreach line [split $setup_log "\n"] {
    if {![string match "  *" $line]} {
      continue
    }
    set pass 0
    foreach pattern $allowed {
      if {[string match $pattern [string trim $line]]} {
        set pass 1
      }
    }
    if {!$pass} {
      incr faults
    }
  }
  if {$faults > 0} {
    error "check_setup found $faults unconstrained or unclocked pins"
  }
}

# Stop on a supply pin that no net reaches
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
