# Top clock trees and repair

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners with the partition's own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_placement_rc
set block [ord::get_db_block]

# Take the banks off clk_log
# The tree builder puts banks and partitions on one macro tree, which clocks
# the banks well ahead of their registers. They are hung on the register
# tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $bank_master} {
    set pin [$inst findITerm $bank_clock_pin]
    lappend banks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "tree: [llength $banks] banks taken off their clock"

# Take the partitions off clk_log
# The macro tree that the builder would give them also holds the clock
# gates, and its delay buffers pushed the top's registers past 800 ps. The
# partitions get a feed of their own from the port instead.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} {
    set pin [$inst findITerm $partition_log_clock]
    lappend partitions $inst
    $pin disconnect
  }
}

# Build the trees
# Clock wires are estimated on M5. Clusters of registers and of clock gates
# are kept within a small diameter, because with the defaults the builder
# grouped clock gates across the bank row, and the router took those nets
# around the full M6 over the banks at up to 3 times their length.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load

# Repeat every clock wire longer than the limit
# The builder left tree nets of up to 195 um, and its own repair split only
# five port nets, at about 150 um. The router took such nets around the bank
# row, partly on M2 to M4, at up to 2.8 times their length. The repair warns
# (RSZ-0065) that the limit lies below the best repeater spacing for the M5
# estimate, which is expected here.
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

# List the leaf nets of a tree
# A leaf net is driven by a tree buffer and reaches a register. Branches
# behind clock gates are left out, since a bank must not be gated.
proc tree_leaves {root} {
  global clock_gate_cell
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match "BUF*" [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && [$master getName] != $clock_gate_cell} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each bank on the nearest leaf of its clock
foreach bank $banks {
  lassign $bank inst root
  set pin [$inst findITerm $bank_clock_pin]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [tree_leaves $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "tree: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Read the partitions' own insertion from their model
proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc internal_latency {lib_file pin} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin\")" $text]
  set times {}
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> time
    lappend times $time
  }
  return $times
}
set inside {}
foreach pin_name [list $partition_log_clock clk_port] {
  dict set inside $pin_name [internal_latency $partition_dir/wl_port_slow.lib $pin_name]
}

# Map a tree from its root net
# Each net of the tree maps to the pins of the tree buffers and clock gates
# that it drives, each with its output net, and to its sinks.
proc tree_map {root} {
  global clock_gate_cell
  set tree {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set branches {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {$master == $clock_gate_cell} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
        continue
      }
      if {$output != "NULL"} {
        lappend branches $iterm $output
        lappend nets $output
      }
    }
    dict set tree $net [list $branches $sinks]
  }
  return $tree
}

proc tree_sinks {root} {
  set sinks {}
  dict for {net entry} [tree_map $root] {
    lappend sinks {*}[lindex $entry 1]
  }
  return $sinks
}

# Find the timing pin of a database pin
# The database keeps the escaped bus brackets of register names, which is
# the form get_pins matches.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Measure a sink at the slow corner
# The time is the middle of the early and the late arrival, in ps, as the
# port budgets take it. A partition's log registers span its own insertion.
proc sink_window {iterm clock} {
  global partition_master inside
  set inst [$iterm getInst]
  set pin [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return {}
  }
  set time [expr {[dict get $times $clock slow] * 1e12}]
  if {[[$inst getMaster] getName] == $partition_master} {
    lassign [dict get $inside [[$iterm getMTerm] getName]] inside_min inside_max
    return [list [expr {$time + $inside_min}] [expr {$time + $inside_max}]]
  }
  return [list $time $time]
}

# Give far sinks and banks a buffer of their own
# On the routed top of back end 5, 52 clock pins passed 60 ps of slew at the
# typical corner: sinks up to 73 um from their leaf buffer (u_link1.ob_rptr,
# 178 ps), and leaves that also drive two banks (103 ps). Banks and sinks
# beyond the radius are grouped around the farthest one and driven by a
# buffer at the group's centre, before the branches are padded, so that the
# padding also balances the new stage.
proc split_far_sinks {root radius} {
  global bank_master clock_split_buffer split_serial
  set limit [ord::microns_to_dbu $radius]
  set groups 0
  dict for {net entry} [tree_map [[ord::get_db_block] findNet $root]] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [lindex $entry 1] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit || [[[$iterm getInst] getMaster] getName] == $bank_master} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] distance seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink distance x y iterm
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / double([llength $group])}]
        set y [expr {$y + [lindex $sink 2] / double([llength $group])}]
      }
      insert_buffer -buffer_cell $clock_split_buffer -load_pins [lmap sink $group {sta_pin [lindex $sink 3]}] \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
        -buffer_name ${root}_split_$split_serial -net_name ${root}_split_$split_serial
      incr split_serial
      incr groups
      set far $rest
    }
  }
  return $groups
}

set split_serial 0
foreach clock {clk_log clk_mesh clk_tb clk_apb} {
  puts "tree: $clock, [split_far_sinks $clock $clock_sink_radius] groups of far sinks split off"
}

# Feed the partitions from the port
# Each partition gets a chain of buffers of its own from one root at the
# port, down the middle channel and along the row strip beside the banks.
# A chain without branches has a delay that follows its length, so the
# shorter chains can be padded to the longest below.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc blocked {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set root_master [[ord::get_db] findMaster $clock_root_buffer]
set port_net [$block findNet $partition_log_clock]
lassign [[$block findBTerm $partition_log_clock] getFirstPinLocation] found port_x port_y
set row_height [$root_master getHeight]
set root_y [expr {$port_y - 4 * $row_height}]
set feed_root [odb::dbInst_create $block $root_master ${partition_log_clock}_partition_root]
$feed_root setLocation $port_x $root_y
$feed_root setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block ${partition_log_clock}_partitions]
$feed_net setSigType CLOCK
[$feed_root findITerm A] connect $port_net
[$feed_root findITerm Y] connect $feed_net

# Put a chain buffer every 60 um, in the row strip just outside the halo
set spacing [ord::microns_to_dbu 60]
set strip [ord::microns_to_dbu [expr {$macro_halo + 0.8}]]
foreach inst $partitions {
  set pin [$inst findITerm $partition_log_clock]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {[lsearch $north_row [$inst getName]] >= 0} {
    set strip_y [expr {$pin_y - $strip}]
  } else {
    set strip_y [expr {$pin_y + $strip}]
  }
  set path [list $port_x $root_y $port_x $strip_y $pin_x $strip_y $pin_x $pin_y]

  # Walk the path and drop a buffer every spacing, where rows are free
  set net $feed_net
  set since 0
  set count 0
  set micron [ord::microns_to_dbu 1]
  for {set leg 0} {$leg < 3} {incr leg} {
    lassign [lrange $path [expr {2 * $leg}] [expr {2 * $leg + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at $micron} {$at <= $length} {incr at $micron} {
      incr since $micron
      set x [expr {$x0 + ($x1 - $x0) * $at / double($length)}]
      set y [expr {$y0 + ($y1 - $y0) * $at / double($length)}]
      if {$since >= $spacing && ![blocked $x $y]} {
        set net [add_buffer ${partition_log_clock}_feed_[$inst getName]_$count $root_master $x $y $net]
        incr count
        set since 0
      }
    }
  }
  $pin connect $net
  puts "tree: [$inst getName] fed by $count buffers"
}
global_connect
detailed_placement

# Pad the chains to the latest partition
# A pad buffer adds about two and a half balance steps. A chain that is
# early by more than one and a half steps gets one for every two and a half,
# at least one. The latest chain is taken in the first round only, so that
# the chains cannot leapfrog upwards.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set latest ""
for {set step 0} {$step < 10} {incr step} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $partitions {
    lappend arrivals [get_property [get_pins [$inst getName]/$partition_log_clock] arrival_max_rise]
  }
  if {$latest == ""} {
    set latest [tcl::mathfunc::max {*}$arrivals]
  }
  set padded 0
  foreach inst $partitions arrival $arrivals {
    if {$latest - $arrival < 1.5 * $balance_step} {
      continue
    }
    set count [expr {max(1, int(($latest - $arrival) / (2.5 * $balance_step)))}]
    lassign [[$inst findITerm $partition_log_clock] getAvgXY] found pin_x pin_y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$inst getName]/$partition_log_clock] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name ${partition_log_clock}_pad_[$inst getName]_${step}_$index \
        -net_name ${partition_log_clock}_pad_[$inst getName]_${step}_$index
    }
    incr padded
  }
  puts [format "tree: partition pins %.1f to %.1f ps against %.1f ps, %d padded" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $latest $padded]
  if {$padded == 0} {
    break
  }
}
detailed_placement

# Pad the early branches of each tree
# The builder balances gated branches against free ones only coarsely, and
# its long-wire repeaters delay a few branches more. Each round walks a tree
# from its root, and a branch whose latest sink is early by the band or more
# gets buffers at its input, one for every two and a half balance steps. On a
# net whose sinks are spread, such as a long leaf net with a bank at its end,
# only the early sinks are padded. Sinks within the band stay, because every
# pad also moves the skew that the placed paths were repaired against, and
# raises the mean arrival that the port budgets count from. The band is half
# the 80 ps skew limit, which for clk_log also keeps the top's sinks inside
# the partitions' own spread. The target is fixed in the first round, so that
# overshoot cannot raise it.
set pad_band 40.0

proc pad_pins {clock iterms count} {
  global balance_buffer serial
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  set location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location $location \
      -buffer_name ${clock}_pad_$serial -net_name ${clock}_pad_$serial
    incr serial
  }
}

proc branch_latest {tree net} {
  global middle latest_below
  if {[info exists latest_below($net)]} {
    return $latest_below($net)
  }
  lassign [dict get $tree $net] branches sinks
  set latest ""
  foreach iterm $sinks {
    if {[info exists middle($iterm)] && ($latest == "" || $middle($iterm) > $latest)} {
      set latest $middle($iterm)
    }
  }
  foreach {iterm output} $branches {
    set below [branch_latest $tree $output]
    if {$below != "" && ($latest == "" || $below > $latest)} {
      set latest $below
    }
  }
  set latest_below($net) $latest
  return $latest
}

proc pad_branches {clock tree net target} {
  global middle balance_step pad_band
  set padded 0
  lassign [dict get $tree $net] branches sinks
  set measured {}
  set latest ""
  foreach iterm $sinks {
    if {[info exists middle($iterm)]} {
      lappend measured $iterm
      if {$latest == "" || $middle($iterm) > $latest} {
        set latest $middle($iterm)
      }
    }
  }
  if {$latest != "" && $target - $latest >= $pad_band} {
    pad_pins $clock $measured [expr {int(($target - $latest) / (2.5 * $balance_step))}]
    incr padded
  } elseif {$latest != ""} {
    set buckets {}
    foreach iterm $measured {
      if {$target - $middle($iterm) >= $pad_band} {
        dict lappend buckets [expr {int(($target - $middle($iterm)) / (2.5 * $balance_step))}] $iterm
      }
    }
    dict for {count early} $buckets {
      pad_pins $clock $early $count
      incr padded
    }
  }
  foreach {iterm output} $branches {
    set below [branch_latest $tree $output]
    if {$below == ""} {
      continue
    }
    if {$target - $below >= $pad_band} {
      pad_pins $clock [list $iterm] [expr {int(($target - $below) / (2.5 * $balance_step))}]
      incr padded
    } else {
      incr padded [pad_branches $clock $tree $output $target]
    }
  }
  return $padded
}

set serial 0
set targets {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set padded 0
  foreach clock {clk_log clk_mesh clk_tb clk_apb} {
    array unset middle
    array unset latest_below
    set root [$block findNet $clock]
    set tree [tree_map $root]
    set times {}
    dict for {net entry} $tree {
      foreach iterm [lindex $entry 1] {
        if {[[[$iterm getInst] getMaster] getName] == $partition_master} {
          continue
        }
        set window [sink_window $iterm $clock]
        if {$window != {}} {
          set middle($iterm) [mean $window]
          lappend times $middle($iterm)
        }
      }
    }
    if {![dict exists $targets $clock]} {
      dict set targets $clock [tcl::mathfunc::max {*}$times]
    }
    set count [pad_branches $clock $tree $root [dict get $targets $clock]]
    puts [format "tree: %s round %d, %d sinks %.1f to %.1f ps against %.1f ps, %d branches padded" $clock $round \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $targets $clock] $count]
    incr padded $count
  }
  if {$padded == 0} {
    break
  }
}
detailed_placement

# Measure the latest arrival of the top's sinks and of the partitions
# A partition's registers are clocked at its pin plus its own insertion.
proc log_arrivals {} {
  global partition_log_clock partition_master
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set top {}
  set partitions {}
  foreach iterm [tree_sinks [[ord::get_db_block] findNet $partition_log_clock]] {
    set window [sink_window $iterm $partition_log_clock]
    if {$window == {}} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] == $partition_master} {
      lappend partitions [lindex $window 1]
    } else {
      lappend top [lindex $window 1]
    }
  }
  return [list [tcl::mathfunc::max {*}$top] [tcl::mathfunc::max {*}$partitions]]
}

# Balance the partitions against the top's sinks
# The partition's own spread is wider than the top's, so the latest sinks of
# both levels are lined up. The top's sinks then fall inside the partitions'
# span, and the insertion delay is the least that the spread allows. Buffers
# go in front of whichever side ends early, one for every two and a half
# balance steps, at least one.
for {set step 0} {$step < 10} {incr step} {
  lassign [log_arrivals] top_latest feed_latest
  puts [format "tree: top sinks up to %.1f ps, partitions up to %.1f ps (pin and %.1f to %.1f ps inside)" \
    $top_latest $feed_latest {*}[dict get $inside $partition_log_clock]]
  if {abs($top_latest - $feed_latest) < 1.5 * $balance_step} {
    break
  }
  if {$feed_latest < $top_latest} {
    set loads [list [$feed_root findITerm A]]
  } else {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] != $feed_root && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set pins [lmap iterm $loads {sta_pin $iterm}]
  set count [expr {max(1, int(abs($top_latest - $feed_latest) / (2.5 * $balance_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
      -buffer_name ${partition_log_clock}_balance_${step}_$index -net_name ${partition_log_clock}_balance_${step}_$index
  }
}
detailed_placement

# Bring early port registers up to the mean arrival
# The port budgets count from the register nearest each clock's mean, so an
# early capture register loses the difference: on back end 7 the AXI inputs
# counted from u_drain.u_axi.entry3[168] at 537.3 ps, while
# u_drain.axi_error captured at 467.4 ps. Each round pads the early port
# registers of a leaf net, one balance buffer for every two and a half
# balance steps. Late ones are only reported. Tapped one stage higher, as
# in the partition, they landed on the repeated clock nets above the leaves
# (net38753 spans 57 by 19 um) and read later each round: the clk_mesh west
# stage went from +25.0 to +91.9 ps in five rounds of trial 8.
source flow/port_skew.tcl
set port_registers [port_skew_registers]
set port_tolerance [expr {$port_skew_tolerance * 1e-12}]
for {set round 0} {$round <= $port_skew_rounds} {incr round} {
  estimate_parasitics -placement
  set offsets [port_skew_offsets $port_registers]
  port_skew_summary "round $round" $offsets $port_tolerance
  set early {}
  dict for {pin entry} $offsets {
    set offset [lindex $entry 1]
    if {$offset < -$port_tolerance} {
      set iterm [sta::sta_to_db_pin [lindex $entry 2]]
      set count [expr {max(1, int(-$offset * 1e12 / (2.5 * $balance_step)))}]
      dict lappend early [list [lindex $entry 0] [[$iterm getNet] getName] $count] $iterm
    }
  }
  if {$round == $port_skew_rounds || [dict size $early] == 0} {
    break
  }
  dict for {key iterms} $early {
    lassign $key clock net count
    pad_pins $clock $iterms $count
  }
  detailed_placement
}

# Time the ports from the mean arrival of the tree
read_constraints_after_tree $::env(SDC_FILE)
estimate_parasitics -placement
# Report each corner on its own, since one report over both mixes the fast
# corner's early arrivals with the slow corner's late ones.
file delete $out/cts_skew.rpt $out/cts_latency.rpt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $out/cts_skew.rpt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $out/cts_latency.rpt
}

# Repair setup, then hold at both corners
# Setup repair is held to a few passes. The hold buffers (HB cells) give more
# delay for their area than plain buffers, and only hold repair may use them.
# Isolate the Gray launch nets
# A Gray launch flop at the top whose net also feeds the link's own compare
# logic drags its wire to those gates: on back end 6, bits 0 and 1 of
# u_port5/lg_ob_rptr_gray ran 69.5 and 48.6 um against 19.5 um for bits 2
# and 3, and the bus read 155.8 ps of skew. The other loads get a buffer of
# their own at the flop, so that the flop's net runs to the partition pin.
set gray_isolated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp $gray_partition_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set driver ""
    set others {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      } elseif {$load != $iterm} {
        lappend others $load
      }
    }
    if {$driver == "" || [llength $others] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $gray_isolation_buffer -load_pins [lmap load $others {sta_pin $load}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gray_isolate_$gray_isolated -net_name gray_isolate_$gray_isolated
    incr gray_isolated
  }
}
puts "tree: $gray_isolated Gray launch nets isolated from their other loads"
detailed_placement

# Repair the design without a wire length limit
# Repeating signal nets over 100 um doubled the failing clk_log endpoints on
# the global routes of back end 6 (1,321 against 721 without) and added
# 94,849 um of wire, so the repair keeps to slew and capacitance.
repair_design
repair_timing -setup -setup_margin 0 -max_passes $cts_setup_passes
unset_dont_use $hold_buffers

# Put hold delay in front of endpoints behind setup-critical pins
# The resizer inserts hold delay at the first driver of a hold path whose
# loads allow it, judged by the best setup slack among them. On a shared
# input such as axi_wready that was the port itself, and three HB4 cells
# (429 ps) then sat on the worst setup path of back end 5. Where a hold path
# runs through a pin with less setup slack than the guard, the delay goes
# in front of its endpoint alone, as long as the endpoint's own setup slack
# keeps the guard.
proc endpoint_hold {guard margin} {
  global endpoint_hold_buffer endpoint_serial
  # Read the paths' pins by name first, since a slack query can rebuild
  # the search that the found paths point into
  sta::worst_slack_cmd max
  set hold_paths {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    lappend hold_paths [get_full_name $endpoint] \
      [lmap point [lrange [get_property $path points] 0 end-1] {get_full_name [get_property $point pin]}]
  }
  # Hold paths from an input port with more than one endpoint count as well,
  # since delay at the port's buffer also slows its other endpoints (on trial
  # 8's placed top, an HB4 at axi_bvalid for u_drain.u_axi.write_responses[0]
  # added 68 ps at SS to the setup path into u_drain.axi_error). The delay
  # there costs the endpoint no more than at the port, so the endpoint need
  # only keep the guard itself.
  set port_ends {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner fast -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      dict set port_ends [get_full_name $endpoint] [get_full_name [get_property $path startpoint]]
    }
  }
  set names {}
  set port_endpoints {}
  foreach {name pins} $hold_paths {
    if {[dict exists $port_ends $name]} {
      set start [dict get $port_ends $name]
      if {![dict exists $port_endpoints $start]} {
        dict set port_endpoints $start [llength [get_fanout -from [get_ports $start] -flat -endpoints_only]]
      }
      set endpoint_cell [[sta::sta_to_db_pin [get_pins $name]] getInst]
      if {[dict get $port_endpoints $start] > 1 && ![[$endpoint_cell getMaster] isBlock]} {
        lappend names $name $guard
        continue
      }
    }
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if {$object == ""} {
        set object [get_ports $pin]
      }
      if {[get_property $object slack_max] < $guard} {
        lappend names $name [expr {2 * $guard}]
        break
      }
    }
  }

  # Insert by name, since every insertion invalidates the paths found above
  set endpoints 0
  foreach {name floor} $names {
    set endpoint [get_pins $name]
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set count 0} {$count < 8} {incr count} {
      if {[get_property $endpoint slack_min] >= $margin || [get_property $endpoint slack_max] < $floor} {
        break
      }
      insert_buffer -buffer_cell $endpoint_hold_buffer -load_pins $endpoint -location $location \
        -buffer_name endhold_$endpoint_serial -net_name endhold_$endpoint_serial
      incr endpoint_serial
    }
    if {$count > 0} {
      incr endpoints
    }
  }
  puts "tree: [expr {[llength $names] / 2}] hold endpoints behind setup-critical pins or shared input ports"
  return $endpoints
}

set endpoint_serial 0
estimate_parasitics -placement
puts "tree: [endpoint_hold $hold_setup_guard $hold_margin] hold endpoints behind setup-critical pins delayed at the endpoint, $endpoint_serial cells"

# Repair the rest of hold
# The partitions' 3,640 event inputs need up to 150 ps of hold at their pins
# against the partition's own clock insertion. That takes several HB cells a
# bit, more than the resizer's default cap of 20% more cells allows.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the slack at both corners
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $out/cts_skew.rpt
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $out/cts_latency.rpt
}
file delete $out/cts_slack.txt
report_slack $out/cts_slack.txt slow max
report_slack $out/cts_slack.txt fast min
report_slack $out/cts_slack.txt slow min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/cts_paths.rpt

# Report each tree at the slow corner
# A partition's registers are clocked at its pin plus its own insertion, the
# least and the most that its model gives.
set latencies [::clock_arrival::latencies [list $partition_master $bank_master]]
dict for {clock pins} $latencies {
  set times [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e12}}]
  puts [format "tree: %-9s %5d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
sta::worst_slack_cmd max
foreach clock [concat $partition_log_clock [lmap inst $partitions {string cat clk_port [string index [$inst getName] end]}]] {
  set windows [lmap sink [tree_sinks [$block findNet $clock]] {sink_window $sink $clock}]
  set windows [lsearch -all -inline -not -exact $windows {}]
  set first [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]]
  set last [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 1}]]
  puts [format "tree: %-9s across the partitions, insertion %.1f to %.1f ps, skew %.1f ps" $clock $first $last \
    [expr {$last - $first}]]
}
foreach bank $banks {
  set pin [[lindex $bank 0] findITerm $bank_clock_pin]
  puts [format "tree: %s at %.1f ps" [[lindex $bank 0] getName] [lindex [sink_window $pin $partition_log_clock] 0]]
}
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
