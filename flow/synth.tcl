# Synthesis

yosys -import
set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/platform.tcl
source flow/$level/settings.tcl

# Read cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $bank_lib

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top_module]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# Keep the registers behind kept wires
# opt_merge would otherwise merge equal registers that the RTL keeps apart,
# such as the timebase launch register of each partition.
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] w:* %d

# Keep the Gray launch registers apart from the binary pointers
# The top bit of a Gray pointer has the same D as the binary pointer's top
# bit, and opt_merge folds two equal flops into one unless both carry keep.
# The merged flop then launches the Gray bit from the binary pointer's place.
if {[info exists synth_keep_registers]} {
  foreach pattern $synth_keep_registers {
    setattr -set keep 1 $pattern %ci1:+\[Q\] $pattern %d
  }
}

# Elaborate and flatten
synth -top $top_module -flatten -run :fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# List the synchronizers
set sync_file [open $out/sync_instances.txt w]
set sync_cells [tee -q -s result.string select -list {a:module=wl_sync$*}]
foreach cell [split [string trim $sync_cells] "\n"] {
  puts $sync_file [string trimleft [lindex [split $cell /] 1] \\]
}
close $sync_file

synth -top $top_module -run fine: -noabc
chformal -remove
delete t:\$print

# Name every flop after its register bit
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Map flops and logic
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_flop_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $synth_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Report and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty $bank_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
