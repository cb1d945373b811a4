# Partition clock tree variants (partition trial 2 record)
#
# Usage: LEVEL=wl_port BUILD_DIR=DIR IN_DB=build/wl_port/gates.odb \
#   SDC_FILE=constraints/wl_port.func.sdc VARIANT=NAME openroad -exit THIS
# Builds the tree with one set of the builder's options, no repair, and
# prints the insertion over every register's clock pin at SS and FF on the
# placement estimate. The database is not written.
source flow/common.tcl
read_db $::env(IN_DB)
read_corner_libraries
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_placement_rc
estimate_parasitics -placement
set variant $::env(VARIANT)
set flags {}
switch $variant {
  stock {}
  noins { lappend flags -no_insertion_delay }
  balance { lappend flags -balance_levels }
  macro16 { lappend flags -macro_clustering_size 16 -macro_clustering_max_diameter 30 }
  macro16_noins { lappend flags -macro_clustering_size 16 -macro_clustering_max_diameter 30 -no_insertion_delay }
  rootnets - rootnets_icg { lappend flags -clk_nets {clk_port clk_log} }
  default { error "unknown variant" }
}
puts "variant $variant flags $flags"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load {*}$flags
# Upsize the clock gates by the registers that each drives
if {$variant == "rootnets_icg"} {
  set db [ord::get_db]
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set master ICGx1_ASAP7_75t_R
    if {$loads > 6} { set master ICGx2_ASAP7_75t_R }
    if {$loads > 14} { set master ICGx3_ASAP7_75t_R }
    if {$loads > 24} { set master ICGx4_ASAP7_75t_R }
    $inst swapMaster [$db findMaster $master]
    dict incr sized $master
  }
  puts "clock gates sized: $sized"
}
read_constraints_after_tree $::env(SDC_FILE)
estimate_parasitics -placement
set delaybufs 0
set clockbufs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "delaybuf*" [$inst getName]]} { incr delaybufs }
  if {[string match "clkbuf*" [$inst getName]]} { incr clockbufs }
}
puts "variant $variant: $delaybufs delay buffers, $clockbufs clock buffers"
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set total 0.0
    foreach t $times { set total [expr {$total + $t}] }
    puts [format "tree: %-8s %-5s %5d sinks, insertion %.1f to %.1f ps, mean %.1f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$total / [llength $times]}]]
  }
}
report_clock_skew -digits 1
