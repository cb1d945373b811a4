# Database of the small top for the shift-mode output hold check

source flow/platform.tcl
set database $::env(CASE_DB)
file mkdir [file dirname $database]

# Link the netlist on the kit's cells and the partition abstract
source flow/slvt.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $slvt_lef $bank_lef] {
  read_lef $lef
}
read_lef tests/cases/output_hold_shift_port.lef
read_verilog tests/cases/output_hold_shift_top.v
link_design output_hold_shift_top

write_db $database
puts "case: wrote $database"
