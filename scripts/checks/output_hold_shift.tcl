# Shift-mode output hold of the top

source flow/platform.tcl
source flow/slvt.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4

set corner $::env(CORNER)
set corner_names {slow SS fast FF}
proc fail {message} {
  puts "FAIL output hold shift $::corner: $message"
  exit 1
}
if {![dict exists $corner_names $corner]} {
  fail "CORNER must be slow or fast"
}
set corner_name [dict get $corner_names $corner]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting DATABASE build/wl_top/final.odb]
set parasitics [setting SPEF build/signoff/wl_top/parasitics/$corner_name.spef]
set partition_lib [setting PARTITION_LIB build/wl_port/views/wl_port_$corner.lib]
set sdc constraints/wl_top.shift.sdc
set out [setting OUT_DIR build/checks/output_hold_shift]
file mkdir $out

# Stop on any input that is not there
set libs [concat [set ${corner}_libs] [set slvt_${corner}_libs] $bank_lib $partition_lib]
set missing {}
foreach file [concat $database $parasitics $sdc $libs] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing {, }]"
}

# Open the clock gates' test-enable arc
# With SE held at 1 the kit's ICG view conditions the only arc that passes
# the rising edge, so OpenSTA would clock no register behind a gate. The
# check reads a copy without that condition, as sign-off does.
set views {}
foreach lib $libs {
  set channel [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {cell \(ICG} $text]} {
    lappend views $lib
    continue
  }
  set opened [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$opened == 0} {
    fail "no clock gate arc to open in $lib"
  }
  set copy $out/liberty_$corner/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set copy $out/liberty_$corner/[file tail $lib]
  }
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "output hold: opened $opened clock gate arcs in [file tail $lib]"
  lappend views $copy
}

# Read the layout and the corner
puts "output hold: reading the $corner libraries and $partition_lib"
foreach lib $views {
  read_liberty $lib
}
puts "output hold: reading $database"
read_db $database

# Read the parasitics with the divider that their header names
set channel [open $parasitics]
set divider ""
while {[gets $channel line] >= 0 && ![string match "\*D_NET*" $line]} {
  if {[string match "\*DIVIDER*" $line]} {
    if {![regexp {^\*DIVIDER\s+(\S)\s*$} $line -> divider]} {
      close $channel
      fail "cannot read the line '$line' in $parasitics"
    }
    break
  }
}
close $channel
if {$divider eq ""} {
  fail "$parasitics has no *DIVIDER line before its first net"
}
puts "output hold: reading $parasitics"
sta::set_path_divider $divider
tee -variable spef_log [list read_spef $parasitics]
sta::set_path_divider /
set unknown [regexp -all -inline -line {^.*not found.*$} $spef_log]
if {[llength $unknown] > 0} {
  fail "$parasitics names [llength $unknown] objects that the layout does not hold, first: [lindex $unknown 0]"
}

# Stop where a net with a load has no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (unannotated|partially unannotated) drivers\.$} $annotation] != 2} {
  fail "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set bare $name 1
  }
}
set loaded 0
set unannotated {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr loaded
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      lappend unannotated [$net getName]
      break
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] of $loaded loaded nets have no or partial parasitics, first [lindex $unannotated 0]"
}
puts "output hold: parasitics on all $loaded loaded nets"

# Read the shift constraints against the built tree
set ::clock_tree_built 1
puts "output hold: reading $sdc"
tee -variable sdc_log [list read_sdc $sdc]
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no match).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  fail "$sdc names objects that do not exist, first: [lindex $unmatched 0]"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
if {[llength [get_clocks -quiet clk_shift]] != 1} {
  fail "$sdc creates no clk_shift"
}

# Count the cluster outputs from the clk_shift edge at the clock pins
# The shift SDC counts every port from the mean arrival at the top's
# registers, while partition registers launch these outputs. The budgets
# are the SDC's own.
set cluster_outputs [get_ports -quiet -filter "direction == output" {port*_rp_* port*_throttle}]
if {[llength $cluster_outputs] == 0} {
  fail "the layout has no port*_rp_* or port*_throttle output"
}
set_output_delay -clock clk_shift -max 4000 $cluster_outputs
set_output_delay -clock clk_shift -min 0 $cluster_outputs
puts "output hold: [llength $cluster_outputs] cluster outputs counted from the clock pins"

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "output hold: sourcing $::env(FAULT)"
  source $::env(FAULT)
}

# Take the worst hold path to every output
set outputs [all_outputs]
puts "output hold: timing hold at [llength $outputs] outputs"
flush stdout
set paths [find_timing_paths -path_delay min -to $outputs -group_path_count [expr {2 * [llength $outputs]}] \
  -endpoint_path_count 1]
set slacks {}
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "cannot read the hold slack '$slack' at $name"
  }
  if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
    dict set slacks $name $slack
  }
}

# Sort every output into its group
# An output without a path must be constant, or it fails as untimed.
set groups {cluster scan_out mesh_out axi apb other}
set members {}
set rows {}
set misses {}
foreach port $outputs {
  set name [get_full_name $port]
  if {[regexp {^port\d+_(rp_|throttle)} $name]} {
    set group cluster
  } elseif {[regexp {^(scan_out|mesh_out|axi|apb)} $name -> prefix]} {
    set group $prefix
  } else {
    set group other
  }
  dict lappend members $group $name
  if {[dict exists $slacks $name]} {
    set slack [dict get $slacks $name]
    set status [expr {$slack < 0 ? "MISS" : "met"}]
  } else {
    set slack ""
    set value [sta::pin_sim_logic_value [sta::find_pin $name]]
    set status [expr {$value in {0 1} ? "constant $value" : "MISS untimed"}]
  }
  if {[string match MISS* $status]} {
    dict lappend misses $group [expr {$slack eq "" ? "$name untimed" : [format "%s %.1f ps" $name $slack]}]
  }
  dict lappend rows $group [list $name $slack $status]
}

# Require every group that the top has
foreach group {cluster scan_out mesh_out axi apb} {
  if {![dict exists $members $group]} {
    fail "no output in the $group group"
  }
}

# Write every output, cluster outputs apart from the others
set report $out/$corner.rpt
set channel [open $report w]
puts $channel "shift mode, $corner corner ($corner_name), output hold in ps"
puts $channel "database $database, parasitics $parasitics, partition $partition_lib, constraints $sdc"
foreach section {cluster others} {
  if {$section eq "cluster"} {
    puts $channel "\nCluster outputs (port*_rp_*, port*_throttle), counted from the clock pins"
    set section_groups cluster
  } else {
    puts $channel "\nOther outputs, counted from the mean arrival at the top's registers"
    set section_groups [lrange $groups 1 end]
  }
  foreach group $section_groups {
    if {![dict exists $rows $group]} {
      continue
    }
    foreach row [lsort -index 0 -dictionary [dict get $rows $group]] {
      lassign $row name slack status
      set figure [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      puts $channel [format "%-36s %10s  %s" $name $figure $status]
    }
  }
}
close $channel

# Print each group's worst output
puts [format "%-10s %-8s %8s %10s  %s" group outputs misses "worst ps" "worst output"]
set worst_ports {}
foreach group $groups {
  if {![dict exists $rows $group]} {
    continue
  }
  set worst ""
  set worst_name "-"
  foreach row [dict get $rows $group] {
    lassign $row name slack status
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_name $name
    }
  }
  set count [expr {[dict exists $misses $group] ? [llength [dict get $misses $group]] : 0}]
  set figure [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  puts [format "%-10s %-8d %8d %10s  %s" $group [llength [dict get $rows $group]] $count $figure $worst_name]
  if {$worst ne ""} {
    lappend worst_ports $worst_name
  }
}
puts "output hold: every output in $report"

# Append the worst path of each group
if {[llength $worst_ports] > 0} {
  set channel [open $report a]
  puts $channel "\nWorst path of each group"
  close $channel
  report_checks -path_delay min -to [get_ports $worst_ports] -group_path_count [llength $worst_ports] \
    -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1 >> $report
}

# Judge
set total 0
dict for {group entries} $misses {
  incr total [llength $entries]
  foreach entry [lrange $entries 0 19] {
    puts "MISS $group $entry"
  }
  if {[llength $entries] > 20} {
    puts "MISS $group: [expr {[llength $entries] - 20}] more in $report"
  }
}
if {$total > 0} {
  fail "$total outputs miss hold or are untimed"
}
puts "PASS output hold shift $corner"
