# Abstract and netlists

source flow/common.tcl
set_thread_count 4
set handoff $::env(HANDOFF_DIR)
read_db $::env(IN_DB)
file mkdir $handoff

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff/$top_module.lef

# Find the physical cells
# A master with supply pins alone (fill, taps, decap) has no place in the
# logical netlist.
set physical {}
set count {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr count [[$inst getMaster] getName]
}
dict for {name instances} $count {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    puts "physical: $name $instances"
  }
}
if {[llength $physical] == 0} {
  error "no fill or tap cells in $::env(IN_DB)"
}

# Write the logical netlist
write_verilog -remove_cells $physical $handoff/$top_module.v

# Write the netlist for LVS, with physical cells and supplies
check_supply_pins
write_verilog -include_pwr_gnd $handoff/$top_module.lvs.v
puts "physical: wrote $handoff/$top_module.lef, $top_module.v and $top_module.lvs.v"
