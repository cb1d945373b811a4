# Slack tables against report_checks

set common [expr {[info exists ::env(COMMON_TCL)] ? $::env(COMMON_TCL) : "flow/common.tcl"}]
set out $::env(SLACK_TABLES_DIR)
file mkdir $out

# Take report_slack out of the flow's common script
# Sourcing the whole script would need a level and its platform settings.
set text [read [open $common]]
set start [string first "proc report_slack " $text]
if {$start < 0} {
  puts "slack tables: FAIL no proc report_slack in $common"
  exit 1
}
set body ""
foreach line [split [string range $text $start end] "\n"] {
  append body $line "\n"
  if {[info complete $body]} {
    break
  }
}
eval $body
puts "slack tables: report_slack read from $common"

# Read both corners and the case
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
}
read_verilog tests/cases/slack_tables_bound.v
link_design slack_tables_bound
read_sdc tests/cases/slack_tables_bound.sdc

# Compare every row of the tables with report_checks
set table $out/slack_tables.txt
set checks $out/slack_tables_checks.rpt
set failures 0
set bound_slack ""
foreach {corner side} {slow max fast min slow min fast max} {
  file delete $table
  report_slack $table $corner $side
  set rows [split [string trim [read [open $table]]] "\n"]
  set table_total 0.0
  if {[llength $rows] == 0} {
    puts "slack tables: FAIL no rows for $corner $side"
    incr failures
  }
  foreach row $rows {
    if {[llength [split $row "|"]] != 5} {
      puts "slack tables: FAIL cannot read the row '$row'"
      incr failures
      continue
    }
    lassign [split $row "|"] row_corner row_side group worst total
    if {$row_corner ne $corner || $row_side ne $side} {
      puts "slack tables: FAIL the row '$row' is not for $corner $side"
      incr failures
      continue
    }
    report_checks -path_group [list $group] -path_delay $side -corner $corner -digits 3 > $checks
    set report [read [open $checks]]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $report -> slack]} {
      set expected [expr {min(0.0, $slack)}]
    } elseif {[string match "*No paths found*" $report]} {
      set slack none
      set expected 0.0
    } else {
      puts "slack tables: FAIL cannot read report_checks for $corner $side $group"
      incr failures
      continue
    }
    set table_total [expr {$table_total + $total}]
    if {$corner eq "slow" && $side eq "max" && $group eq "path delay"} {
      set bound_slack $slack
    }
    set verdict [expr {abs($worst - $expected) <= 0.05 ? "agree" : "DISAGREE"}]
    if {$verdict ne "agree"} {
      incr failures
    }
    puts [format "slack tables: %-4s %-3s %-10s table WNS %7.1f ps, report_checks %s ps, %s" \
      $corner $side $group $worst $slack $verdict]
  }

  # Check the total against the timer's own
  # No endpoint of the case lies in two groups, so the groups' totals add up.
  set tns [sta::total_negative_slack -corner $corner -$side]
  set verdict [expr {abs($table_total - $tns) <= 0.05 ? "agree" : "DISAGREE"}]
  if {$verdict ne "agree"} {
    incr failures
  }
  puts [format "slack tables: %-4s %-3s all groups table TNS %7.1f ps, total_negative_slack %.3f ps, %s" \
    $corner $side $table_total $tns $verdict]
}

# The case must plant a miss in the bounded group
if {$bound_slack eq "" || $bound_slack eq "none" || $bound_slack >= 0} {
  puts "slack tables: FAIL the case plants no miss under the bound"
  incr failures
}

if {$failures > 0} {
  puts "slack tables: FAIL $failures rows disagree with the timer or could not be read"
  exit 1
}
puts "slack tables: PASS every row agrees with report_checks and total_negative_slack"
