# Nets across vertical cuts through the bank row (top trial 16 record)
#
# Usage: CUT_DB=shift.odb CUTS="350 400" openroad -no_splash -exit THIS
# For each cut (um from the die's west edge), counts the signal nets whose
# pins lie on both sides of it and sorts them by source: the register, bank
# or port behind the net's driver, traced back through buffers, inverters
# and delay cells, with bus indices folded. Pins of a macro count at their
# own place, every other cell at its center.
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength $::env(CUTS)] == 0} {
  error "cut_counts: no cut given"
}

proc origin {inst depth} {
  if {$depth < 40 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [origin [$iterm getInst] [expr {$depth + 1}]]
        }
      }
      foreach bterm [[$input getNet] getBTerms] {
        return "port [$bterm getName]"
      }
    }
  }
  return [$inst getName]
}

foreach cut $::env(CUTS) {
  set x_cut [expr {$cut * $dbu}]
  set sources [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set driver "undriven"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
          set x $pin_x
        }
      }
      lappend xs $x
      if {[$iterm isOutputSignal]} {
        set driver [origin $inst 0]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend xs [$box xMin]
        }
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port [$bterm getName]"
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    if {[tcl::mathfunc::min {*}$xs] < $x_cut && [tcl::mathfunc::max {*}$xs] > $x_cut} {
      if {[$net getSigType] eq "CLOCK" || [regexp {^clknet_|^clk_} [$net getName]]} {
        set source "clock nets"
      } else {
        set source [regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} $driver {}] {[]}]
      }
      dict incr sources $source
      incr total
    }
  }
  puts "cut at x = $cut um: $total nets"
  foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
    if {$count >= 5} {
      puts [format "  %6d  %s" $count $source]
    }
  }
}
