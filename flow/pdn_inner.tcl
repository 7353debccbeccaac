# ----------------------------------------------------------------------------
# pdn_inner.tcl : TopMetal1 pairs beside the inner taps, built after the tree
# ----------------------------------------------------------------------------
# Sourced by route.tcl ahead of global routing. A rail between two regular
# straps feeds the cells on it from both ends, and beside a tap it also
# carries its share of the tap's east-west current. The three inner taps feed
# four fifths of the load, so the rail segments just outward of their first
# regular straps carry the most. A pair in the middle of each such segment,
# one pitch from the tap, halves it. These straps are no pins, since the chip
# reaches the block at the taps alone.
#
# They are built here rather than with the grid, since the routability-driven
# global placement reads the routing capacity that their via stacks take:
# built with the grid, they gave a new placement with 1,751 more buffers and
# delay cells (run r37).
#
# The tap straps exist by now, and pdngen joins the rails to every TopMetal1
# strap of the net, theirs too. The tap straps must reach Metal5 alone (see
# pdn.tcl), so the via stacks that it puts on the rails under them are taken
# out again, their count is printed, and the grid's connectivity is checked.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pitch     [expr {$die_width / 20.0}]

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name inner_taps -voltage_domains CORE

for {set tap 1} {$tap < 4} {incr tap} {
    set x [expr {(2 * $tap + 1) * $die_width / 10.0}]
    foreach middle [list [expr {$x - $pitch}] [expr {$x + $pitch}]] {
        add_pdn_stripe -grid inner_taps -layer TopMetal1 -width 4.0 -pitch $die_width -number_of_straps 1 -nets VDD \
            -offset [expr {$middle + 5.0 - $core_left}]
        add_pdn_stripe -grid inner_taps -layer TopMetal1 -width 4.0 -pitch $die_width -number_of_straps 1 -nets VSS \
            -offset [expr {$middle - 5.0 - $core_left}]
    }
}

add_pdn_connect -grid inner_taps -layers {Metal1 TopMetal1}
add_pdn_connect -grid inner_taps -layers {Metal5 TopMetal1}
pdngen

# Vias and the pads of their stack under a tap strap that stand on a rail, at
# a whole number of rows from the core's bottom; the strap's own vias to
# Metal5 lie between two rails, and the rails themselves span the core.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set removed 0
foreach net {VDD VSS} side {-10.0 10.0} {
    set spans {}
    for {set tap 0} {$tap < 5} {incr tap} {
        set centre [expr {((2 * $tap + 1) * $die_width / 10.0 + $side) * $dbu}]
        lappend spans [list [expr {$centre - 5.0 * $dbu}] [expr {$centre + 5.0 * $dbu}]]
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && ([$sbox getWireShapeType] eq "FOLLOWPIN"
                                    || [[$sbox getTechLayer] getName] in {Metal1 TopMetal1}
                                    || [$sbox getDX] > 12.0 * $dbu)} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0}]
            set rows [expr {($y - $core_bottom) / double($row_height)}]
            if {abs($rows - round($rows)) > 0.05} continue
            foreach span $spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn_inner: $removed vias and pads on rails under the tap straps removed"

check_power_grid -net VDD
check_power_grid -net VSS
