# Scan enable and shift-mode hold

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners, with the macros' own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SHIFT_SDC)

# Keep the functional bounds on ports
# The functional SDC bounds quasi-static and Gray ports by set_max_delay
# (150 ps for cfg_mode, against a 109 ps delay cell that this stage's hold
# repair put there in partition run 3). Its bounds that name only ports are
# applied here too, so that hold repair, which keeps setup slack, never
# breaks them. Bounds that name clocks or variables stay with the later
# stages, which read the functional SDC. A bound counts the port's own
# delay, which the functional SDC sets to 0 and the shift SDC to its port
# budget counted from the mean clock arrival, so the bounded ports' maximum
# delays are set to 0 here; their minimum delays, which hold repair reads,
# stay as the shift SDC sets them.
set functional_bounds 0
set functional_sdc [open $::env(SDC_FILE)]
foreach line [split [read $functional_sdc] "\n"] {
  if {![regexp {^set_max_delay .*get_ports} $line] || [string match {*get_clocks*} $line] || \
      [string first "\$" $line] >= 0} {
    continue
  }
  if {[regexp -- {-from (\[get_ports [^]]*\])} $line -> ports]} {
    eval "set_input_delay -clock clk_shift -max 0 $ports"
  } elseif {[regexp -- {-to (\[get_ports [^]]*\])} $line -> ports]} {
    eval "set_output_delay -clock clk_shift -max 0 $ports"
  } else {
    error "shift: cannot read the bound: $line"
  }
  eval $line
  incr functional_bounds
}
close $functional_sdc
if {$functional_bounds == 0} {
  error "shift: no functional port bound found in $::env(SDC_FILE)"
}
puts "shift: $functional_bounds functional port bounds applied"
set_dont_use $dont_use_cells
set_placement_rc
estimate_parasitics -placement

# Buffer the scan enable
# Case analysis holds scan_en in both modes, so the repairs never see its
# fanout of several thousand pins. Freed here, it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 1 [get_ports scan_en]
puts "shift: scan_en drives [[[ord::get_db_block] findNet scan_en] getITermCount] pins after repair"

# Repair hold in shift mode
# Sign-off times every hold check of the shift mode: the chains, the ports
# into the synchronizers' first stages, the paths between domains, which
# share the shift clock here, and the functional outputs. All are repaired
# here, since the later stages repair the functional mode only. (Partition
# sign-off run 4 set the D pins and outputs aside here and missed 73
# endpoints, rst_port_n into a first stage by 48.8 ps at SS.)
estimate_parasitics -placement
# A bound missed by more than a few hundred ps here means that the budget
# above no longer matches the shift SDC's.
set bounded [find_timing_paths -path_group [list "path delay"] -path_delay max -corner slow \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $bounded] == 0} {
  error "shift: no path under a functional bound"
}
set bound_slack [get_property [lindex $bounded 0] slack]
puts [format "shift: worst functional bound slack before hold repair %.1f ps" $bound_slack]
if {$bound_slack < -500} {
  error "shift: the functional bounds read $bound_slack ps: the port budget does not match the shift SDC"
}
file delete $out/shift_slack.txt
report_slack $out/shift_slack.txt fast min
report_slack $out/shift_slack.txt slow min
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack $out/shift_slack.txt slow max
report_slack $out/shift_slack.txt fast min
report_slack $out/shift_slack.txt slow min
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
