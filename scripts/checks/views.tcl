# Netlist and estimated parasitics of a level's database

source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4
set level $::env(LEVEL)
set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/$stage.odb"}]
set out build/checks/$level
file mkdir $out

# Read the database and the slow corner
if {![file exists $database]} {
  puts "FAIL views: $database does not exist"
  exit 1
}
read_db $database
source flow/slvt.tcl
foreach lib [concat $slow_libs $slvt_slow_libs $bank_lib] {
  read_liberty $lib
}

# Estimate parasitics as the placement stage does
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/${stage}_slow.spef

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$stage.v
puts "views: wrote $out/$stage.v and $out/${stage}_slow.spef from $database"
