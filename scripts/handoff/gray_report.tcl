# Gray-bus report, one corner

source scripts/checks/flat_design.tcl
set corner $::env(CORNER)
set table $::env(TABLE)
set levels {wl_port wl_top}

# Buses and widths of the specification's Crossings section
set widths {lg_ob_wptr_gray 4 lg_ob_rptr_gray 4 lg_ib_wptr_gray 4 lg_ib_rptr_gray 4 timebase_gray 64}

# Read the routed views only
# The estimates that read_design falls back to are no hand-off figures.
if {![dict exists $corner_names $corner]} {
  puts "FAIL gray report: unknown corner '$corner'"
  exit 1
}
if {![routed $levels $corner]} {
  set missing {}
  foreach level $levels {
    foreach file [final_views $level $corner] {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
  }
  puts "FAIL gray report $corner: no routed views, missing [join $missing {, }]"
  exit 1
}
read_design $levels $corner placed

# Time with propagated clocks and the constraints' late derate
create_port_clocks
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "gray report: sourcing $::env(FAULT)"
  source $::env(FAULT)
}

# Drivers whose parasitics miss some of their loads
# A bit whose path has one is timed without the wire to those loads, so it
# fails once the stitched nets are read.
proc unannotated_drivers {} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set drivers {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set drivers $name 1
    }
  }
  return $drivers
}

# Latest propagated clock arrival at a clock pin, with its clock
proc launch_clock {pin} {
  set arrivals [clock_arrivals $pin]
  set clock ""
  set time ""
  dict for {name value} $arrivals {
    if {$time eq "" || $value > $time} {
      set clock $name
      set time $value
    }
  }
  return [list $clock $time]
}

# Trace one bit from its launch clock pin to the capture D pin
# Returns {ok fields...} or {error reason}.
proc trace_bit {instance pin unannotated} {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set launch [get_fanin -to $pin -startpoints_only -flat]
  set capture [get_fanout -from $pin -endpoints_only -flat]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    return [list error "$name: [llength $launch] launch and [llength $capture] capture points"]
  }
  set launch_name [get_full_name $launch]
  set capture_name [get_full_name $capture]
  if {![string match "*first_stage*/D" $capture_name]} {
    return [list error "$name ends at $capture_name, not at a synchronizer's first stage"]
  }

  # Check that the bit crosses the pin the way its direction says
  set launch_inside [string match "$instance/*" $launch_name]
  set capture_inside [string match "$instance/*" $capture_name]
  if {$direction eq "input" && !(!$launch_inside && $capture_inside) ||
      $direction eq "output" && !($launch_inside && !$capture_inside)} {
    return [list error "$name ($direction): $launch_name -> $capture_name does not cross the pin"]
  }

  set paths [find_timing_paths -from $launch -through $pin -to $capture -unconstrained -path_delay max]
  if {[llength $paths] != 1} {
    return [list error "$name: no timing path from $launch_name to $capture_name"]
  }
  set points [get_property [lindex $paths 0] points]
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[dict exists $unannotated [get_full_name $point_pin]]} {
      return [list error "$name: driver [get_full_name $point_pin] has no parasitics"]
    }
  }
  set arrival [get_property [lindex $points end] arrival]

  lassign [launch_clock $launch] launch_clock launch_time
  if {$launch_time eq ""} {
    return [list error "$name: $launch_name has no propagated clock"]
  }
  set capture_clock_pin [get_pins -quiet [file dirname $capture_name]/CLK]
  if {$capture_clock_pin eq ""} {
    return [list error "$name: $capture_name has no CLK pin beside it"]
  }
  lassign [launch_clock $capture_clock_pin] capture_clock capture_time
  if {$capture_time eq ""} {
    return [list error "$name: [get_full_name $capture_clock_pin] has no propagated clock"]
  }

  return [list ok $direction $launch_name $launch_clock $launch_time \
    $capture_name $capture_clock $capture_time $arrival [expr {$arrival - $launch_time}]]
}

# Trace every bit of every bus
# Returns a dict of bit to fields, and the faults found.
proc trace_all {pass unannotated} {
  global partitions widths corner
  set rows {}
  set errors {}
  set start [clock seconds]
  foreach instance $partitions {
    foreach {bus width} $widths {
      set bits {}
      foreach pin [get_pins -quiet $instance/${bus}*] {
        if {[regexp {^(.*)\[\d+\]$} [get_full_name $pin] -> stem] && $stem eq "$instance/$bus"} {
          lappend bits $pin
        }
      }
      if {[llength $bits] != $width} {
        lappend errors "$instance/$bus has [llength $bits] bit pins, not $width"
      }
      set good 0
      foreach bit $bits {
        set result [trace_bit $instance $bit $unannotated]
        if {[lindex $result 0] ne "ok"} {
          lappend errors [lindex $result 1]
          continue
        }
        dict set rows [get_full_name $bit] [concat [list $instance/$bus] [lrange $result 1 end]]
        incr good
      }
      if {[llength $bits] > 0 && $good == 0} {
        lappend errors "$instance/$bus: no bit has a path"
      }
    }
    puts "gray report $corner $pass: $instance traced, [dict size $rows] bits so far ([expr {[clock seconds] - $start}] s)"
  }
  return [list $rows $errors]
}

# Trace the bits as each level's parasitics read them
# These are the figures of make check-gray, kept to show what the stitching
# changes. Their faults are left to the second pass.
lassign [trace_all "as read" {}] as_read

# Join the Gray-bus nets across the partition pins
# With each level's SPEF read apart, a net that crosses a partition pin keeps
# the parasitics of the driver's side only, and the timer drops the wire
# beyond the pin. scripts/handoff/gray_stitch.py writes those nets whole.
set stitch $::env(STITCH)
require_files "stitched Gray-bus nets" [list $stitch]
puts "gray report: reading $stitch"
read_spef $stitch
set unannotated [unannotated_drivers]
puts "gray report: [dict size $unannotated] drivers left with loads outside their parasitics"
lassign [trace_all stitched $unannotated] rows errors

# Write the bit table
# It is written under a temporary name and renamed only when complete, so
# that make never takes a partial table for a finished corner.
set columns {bus bit direction launch_pin launch_clock launch_clock_ps capture_pin capture_clock
  capture_clock_ps arrival_ps delay_ps as_read_arrival_ps as_read_delay_ps}
file mkdir [file dirname $table]
set file [open $table.part w]
puts $file "# Gray buses, $corner corner, one row a bit"
set views {}
foreach level $levels {
  lappend views "$level [join [final_views $level $corner] { }]"
}
puts $file "# views: [join $views {; }]; Gray-bus nets stitched from $stitch"
puts $file [join $columns "\t"]
dict for {bit row} $rows {
  lassign $row bus direction launch_pin launch_clock launch_time capture_pin capture_clock capture_time arrival delay
  set before {"" ""}
  if {[dict exists $as_read $bit]} {
    set before [lrange [dict get $as_read $bit] end-1 end]
  }
  lassign $before before_arrival before_delay
  set fields [list $bus $bit $direction $launch_pin $launch_clock [format %.3f $launch_time] \
    $capture_pin $capture_clock [format %.3f $capture_time] [format %.3f $arrival] [format %.3f $delay]]
  foreach value [list $before_arrival $before_delay] {
    lappend fields [expr {$value eq "" ? "" : [format %.3f $value]}]
  }
  puts $file [join $fields "\t"]
}
close $file

# Judge completeness, never the limits
set expected 0
foreach {bus width} $widths {
  incr expected [expr {$width * [llength $partitions]}]
}
foreach error $errors {
  puts "MISS $error"
}
if {[llength $errors] > 0 || [dict size $rows] != $expected} {
  puts "FAIL gray report $corner: [dict size $rows] of $expected bits traced, [llength $errors] faults; partial table in $table.part"
  exit 1
}
file rename -force $table.part $table
puts "gray report $corner: $expected bits of [expr {[llength $widths] / 2 * [llength $partitions]}] buses traced, table in $table"
