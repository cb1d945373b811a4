# Top grid

# Rails, M5 straps over the standard-cell areas, and the upper mesh
# The top supply pins are the M9 straps. M8 and M9 carry no signals, so their
# straps stand every 10.8 um, where the bump lattice needs only every 43.2 um,
# because the upper mesh carried about half of the band's drop at 21.6 um.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts for the deck
# pdngen's default arrays put V6 cuts 34 nm apart, under the deck's 45 nm, and
# V8 cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Rail ends beside macros
# The 5.4 um M5 pattern can leave up to 5.4 um of rail between a strap and the
# end of a row at a bank or partition, and the clock, hold and mesh buffers
# packed there drop most of their supply along it. A strap pair is added 1.0 um
# inside every row end that has no pattern strap within 2.0 um. A pattern pair
# that reaches into a macro halo is not built, so it does not count.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set rail_straps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] / double($micron)}]
    set right [expr {[$box xMax] / double($micron)}]
    foreach {end inward} [list $left 1.0 $right -1.0] {
        if {abs($end - $core_left) < 1.0 || abs($end - $core_right) < 1.0} {
            continue
        }
        set nearest 1e9
        set first [expr {int(ceil(($left - $core_left - 1.5) / 5.4))}]
        for {set k $first} {$core_left + 1.5 + $k * 5.4 <= $right} {incr k} {
            set strap [expr {$core_left + 1.5 + $k * 5.4 + 0.096}]
            if {$strap > $left + 0.2 && $strap < $right - 0.2} {
                set nearest [expr {min($nearest, abs($strap - $end))}]
            }
        }
        set strap [expr {$end + $inward - 0.096}]
        foreach placed [dict keys $rail_straps] {
            if {abs($placed - $strap) < 1.0} {
                set nearest 0
            }
        }
        if {$nearest > 2.0} {
            dict set rail_straps [format %.3f $strap] 1
        }
    }
}
foreach strap [dict keys $rail_straps] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr {$strap - $core_left}] -number_of_straps 1
}
puts "grid: [dict size $rail_straps] M5 strap pairs at row ends: [lsort -real [dict keys $rail_straps]]"

# Partitions, joined at their M5 supply pins from the M6 straps
define_pdn_grid -name partitions -macro -cells $partition_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# Banks, whose M4 supply pins the M5 straps cross
define_pdn_grid -name banks -macro -cells $bank_master -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
