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

proc set_placement_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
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
