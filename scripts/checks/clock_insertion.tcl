# Clock insertion delay

source scripts/checks/flat_design.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set sinks [read_clocked_design $stage]

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "insertion: sourcing $::env(FAULT)"
  source $::env(FAULT)
}
set latencies [sink_latencies $sinks]

# Judge the latest sink of each limited clock
set limits {clk_port* 350.0 clk_mesh 350.0 clk_log 600.0}
set misses 0
set judged {}
foreach clock [lsort [dict keys $latencies]] {
  set limit ""
  dict for {pattern value} $limits {
    if {[string match $pattern $clock]} {
      set limit $value
    }
  }
  set latest {"" -1e9}
  foreach {pin time} [dict get $latencies $clock] {
    if {$time > [lindex $latest 1]} {
      set latest [list $pin $time]
    }
  }
  if {$limit eq ""} {
    puts [format "     %-10s insertion %6.1f ps, no limit" $clock [lindex $latest 1]]
    continue
  }
  lappend judged $clock
  set good [expr {[lindex $latest 1] <= $limit}]
  incr misses [expr {!$good}]
  puts [format "%s %-10s insertion %6.1f ps (limit %.0f) at %s" \
    [expr {$good ? "ok  " : "MISS"}] $clock [lindex $latest 1] $limit [lindex $latest 0]]
}

# Require the clocks of both levels
if {[lsearch $judged clk_log] < 0 || [lsearch -glob $judged clk_port?] < 0 || [lsearch $judged clk_mesh] < 0} {
  puts "FAIL insertion: clk_log, clk_mesh and the port clocks need both levels"
  exit 1
}
if {$misses > 0} {
  puts "FAIL insertion: $misses clocks over their limit"
  exit 1
}
puts "PASS insertion"
