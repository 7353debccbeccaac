# ----------------------------------------------------------------------------
# capture.tcl : SRAM read registers at their macro's pin edge
# ----------------------------------------------------------------------------

# Every register whose D input a macro's A_DOUT or B_DOUT pin drives goes to
# the nearest free sites beside that pin, in the rows just outside the macro's
# halo, and is made FIRM, so that placement, repairs and legalization build
# round it. Read data leaves the macro 5.3 ns after its clock, which leaves
# about 0.35 ns of a clk_core period for the wire.
#
# One free site is kept to the right of each register, so that a repair can
# size it up without pushing into its neighbour. Two-port macros interleave
# A and B read pins at 17.7 um, so each port fills a row of its own.
set dbu           [$block getDbUnitsPerMicron]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_reach [expr {12 * $row_height}]
set capture_gap   1

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# row segments by their lower edge: {left right origin pitch orientation}
set row_levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_levels [$box yMin] [list [$box xMin] [$box xMax] \
        [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
}

proc snap {value origin pitch rounding} {
    set steps [tcl::mathfunc::$rounding [expr {double($value - $origin) / $pitch}]]
    return [expr {$origin + $pitch * int($steps)}]
}

# ----------------------------------------------------------------------------
# Registers behind the read pins
# ----------------------------------------------------------------------------
# macro: list of {pin_x pin_y pin_name register}
set captures [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_DOUT} $pin] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL"} continue
            dict lappend captures [$inst getName] [list $pin_x $pin_y $pin $register]
        }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each register, in the order of its pin along the edge, takes the free
# position with the least distance to its pin, counted along the edge plus
# the rows that it stands off.
set occupied [dict create]
set report   [open $env(REPORTS)/capture.txt w]
set farthest 0.0
set placed   0
foreach macro [lsort [dict keys $captures]] {
    set macro_box [[$block findInst $macro] getBBox]
    set pin_y [lindex [dict get $captures $macro] 0 1]
    set pin_edge_south [expr {2 * $pin_y < [$macro_box yMin] + [$macro_box yMax]}]
    if {$pin_edge_south} {
        set edge [$macro_box yMin]
        set levels [lsort -integer -decreasing [lmap level [dict keys $row_levels] {
            expr {$level + $row_height <= $edge && $edge - $level - $row_height <= $capture_reach ? $level : [continue]}
        }]]
    } else {
        set edge [$macro_box yMax]
        set levels [lsort -integer -increasing [lmap level [dict keys $row_levels] {
            expr {$level >= $edge && $level - $edge <= $capture_reach ? $level : [continue]}
        }]]
    }

    foreach capture [lsort -integer -index 0 [dict get $captures $macro]] {
        lassign $capture pin_x pin_y pin register
        set span [[$register getMaster] getWidth]
        set best ""
        foreach level $levels {
            set standoff [expr {abs(($pin_edge_south ? $level + $row_height : $level) - $edge)}]
            if {$best ne "" && $standoff >= [lindex $best 0]} break
            set taken [expr {[dict exists $occupied $level] ? [dict get $occupied $level] : {}}]
            foreach segment [dict get $row_levels $level] {
                lassign $segment left right origin pitch orientation
                set reserve [expr {$span + $capture_gap * $pitch}]
                set target  [expr {$pin_x - $span / 2}]
                set candidates [list [snap $target $origin $pitch round] \
                    [snap $left $origin $pitch ceil] [snap [expr {$right - $reserve}] $origin $pitch floor]]
                foreach interval $taken {
                    lassign $interval low high
                    lappend candidates [snap $high $origin $pitch ceil] \
                        [snap [expr {$low - $reserve}] $origin $pitch floor]
                }
                foreach x $candidates {
                    if {$x < $left || $x + $reserve > $right} continue
                    set free 1
                    foreach interval $taken {
                        lassign $interval low high
                        if {$x < $high && $low < $x + $reserve} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    set cost [expr {abs($x - $target) + $standoff}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $level $x $reserve $orientation]
                    }
                }
            }
        }
        if {$best eq ""} {
            error "capture: no free site within reach of $macro/$pin for [$register getName]"
        }
        lassign $best cost level x reserve orientation
        dict lappend occupied $level [list $x [expr {$x + $reserve}]]
        $register setOrient $orientation
        $register setLocation $x $level
        $register setPlacementStatus FIRM

        set distance [expr {double($cost) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        incr placed
        puts $report [format "%-60s %-11s %-64s %8.2f" [string map {\\ ""} $macro] $pin \
            [string map {\\ ""} [$register getName]] $distance]
    }
}
close $report
puts [format "capture: %d read registers at their pin edges, farthest %.1f um from its pin" $placed $farthest]
