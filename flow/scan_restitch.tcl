# Scan chains in clock tree order

# Restitch each chain in clock tree order
# Neighbours on a chain that share a leaf see almost no skew between them, so
# their short QN to SI paths need little hold delay. The stitch orders flops
# by location before the tree exists, and in partition run 4 most of the
# tree stage's 2,445 hold buffers went on SI pins. Each chain keeps its own
# flops and its last flop, which the stitch chose as no synchronizer first
# stage. Repair buffers left without loads are taken out.
proc next_on_chain {net} {
  set nets [list $net]
  set buffers {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        return [list $inst $buffers]
      }
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $buffers]
}

proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set buffers {}
  while {1} {
    lassign [next_on_chain $net] flop passed
    lappend buffers {*}$passed
    if {$flop == ""} {
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $buffers]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc tree_order {flops start} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  set here $start
  while {[dict size $leaves] > 0} {
    set best ""
    set best_distance 1e30
    dict for {leaf members} $leaves {
      foreach flop $members {
        set d [distance $here [$flop getLocation]]
        if {$d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance 1e30
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance $here [[lindex $members $i] getLocation]]
        if {$d < $nearest_distance} {
          set nearest $i
          set nearest_distance $d
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set here [$flop getLocation]
    }
  }
  return $order
}

set block [ord::get_db_block]
foreach entry $scan_chains {
  set index [lindex $entry 0]
  lassign [chain_members $index] flops buffers
  if {[llength $flops] < 2} {
    error "scan chain $index has [llength $flops] flops"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  lassign [$scan_in getFirstPinLocation] found pin_x pin_y
  set order [concat [tree_order [lrange $flops 0 end-1] [list $pin_x $pin_y]] [lindex $flops end]]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set leaves_before 0
  set leaves_after 0
  set last_before ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf != $last_before} {
      incr leaves_before
    }
    set last_before $leaf
  }
  set last_after ""
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf != $last_after} {
      incr leaves_after
    }
    set last_after $leaf
  }
  set removed 0
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "scan: chain $index, [llength $order] flops, leaf changes $leaves_before before and $leaves_after after, $removed buffers removed"
}
