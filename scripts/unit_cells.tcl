# Cell counts of the partition's units
# Maps wl_port as flow/synth.tcl does, but keeps each unit a module of its
# own, so that the counts of the partition description's unit table come
# from one run. Run from the top of the checkout:
#   yosys -c scripts/unit_cells.tcl
# and read build/unit_cells/stat.txt.

yosys -import
set level wl_port
set out build/unit_cells
file mkdir $out
source flow/platform.tcl
source flow/$level/settings.tcl

# Read cells, macros and the RTL
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $bank_lib
set rtl_files [concat rtl/wl_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/wl_pkg.sv]]]
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top_module {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module

# Elaborate and map without flattening
synth -top $top_module -run :fine -noabc
synth -top $top_module -run fine: -noabc
chformal -remove
delete t:\$print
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
opt_clean -purge

# Report each module
tee -o $out/stat.txt stat
