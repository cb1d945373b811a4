# Clock skew per domain

source scripts/checks/flat_design.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set sinks [read_clocked_design $stage]

# Plant a fault for the self-test
if {[info exists ::env(FAULT)]} {
  puts "skew: sourcing $::env(FAULT)"
  source $::env(FAULT)
}
set latencies [sink_latencies $sinks]

# Judge each domain
# clk_log is one domain across both levels, with its own wider limit.
set misses 0
set clocks [dict keys $latencies]
foreach clock [lsort $clocks] {
  set limit [expr {$clock eq "clk_log" ? 100.0 : 80.0}]
  set early {"" 1e9}
  set late {"" -1e9}
  foreach {pin time} [dict get $latencies $clock] {
    if {$time < [lindex $early 1]} {
      set early [list $pin $time]
    }
    if {$time > [lindex $late 1]} {
      set late [list $pin $time]
    }
  }
  set skew [expr {[lindex $late 1] - [lindex $early 1]}]
  set good [expr {$skew <= $limit}]
  incr misses [expr {!$good}]
  puts [format "%s %-10s skew %6.1f ps (limit %.0f) over %6d sinks, %.1f to %.1f ps" \
    [expr {$good ? "ok  " : "MISS"}] $clock $skew $limit [expr {[llength [dict get $latencies $clock]] / 2}] \
    [lindex $early 1] [lindex $late 1]]
  puts "     earliest [lindex $early 0], latest [lindex $late 0]"
}

# Require clk_log across the hierarchy
if {[lsearch $clocks clk_log] < 0 || [lsearch -glob $clocks clk_port?] < 0} {
  puts "FAIL skew: clk_log across the hierarchy needs both levels"
  exit 1
}
if {$misses > 0} {
  puts "FAIL skew: $misses domains over their limit"
  exit 1
}
puts "PASS skew"
