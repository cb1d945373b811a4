# Fill, extraction and final timing

source flow/common.tcl
source flow/slvt.tcl
read_db $::env(IN_DB)

# Read both corners, with a fast view of each macro where the level has one,
# and the SLVT cells that the swap stage may have placed
if {[info exists macro_fast_libs]} {
  define_corners slow fast
  foreach lib [concat $slow_libs $slvt_slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $slvt_fast_libs $macro_fast_libs] {
    read_liberty -corner fast $lib
  }
} else {
  read_corner_libraries
  foreach lib $slvt_slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $slvt_fast_libs {
    read_liberty -corner fast $lib
  }
}
read_constraints_after_tree $::env(SDC_FILE)

# Fill the rows with fillers of each threshold voltage that the rows hold,
# SLVT too where the swap stage placed such cells (the placer asks for a
# filler of each implant next to its cells, DPL-0050)
set fillers {}
foreach cell $filler_cells {
  foreach tag [concat $vt_tags SL] {
    set filler [regsub {_R$} $cell _$tag]
    if {[[ord::get_db] findMaster $filler] != "NULL"} {
      lappend fillers $filler
    }
  }
}
filler_placement $fillers
check_placement
global_connect
check_supply_pins

# Keep the routed database ahead of extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def $out/final.def
write_verilog $out/$top_module.v

# Extract the routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$top_module.spef
read_spef -corner slow $out/$top_module.spef
read_spef -corner fast $out/$top_module.spef

# Report the slack on the extracted routes
file delete $out/final_slack.txt
report_slack $out/final_slack.txt slow max
report_slack $out/final_slack.txt fast min
report_slack $out/final_slack.txt slow min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/final_paths.rpt
report_clock_skew -digits 1 > $out/final_skew.rpt
report_design_area
