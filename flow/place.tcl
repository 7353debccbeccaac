# ----------------------------------------------------------------------------
# place.tcl : global placement, design repair, legal placement
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $env(SDC_FUNC)

source $env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Ties and buffers that the flow adds join no region, and a region is closed
# to every cell outside it. Each such cell whose loads all lie in one region
# joins that region, leaves first, so that whole buffer trees follow.
proc join_regions {} {
    set pending {}
    foreach inst [$::block getInsts] {
        if {[$inst getRegion] eq "NULL"
            && [regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
            lappend pending $inst
        }
    }
    set joined 1
    set total  0
    while {$joined} {
        set joined 0
        set left {}
        foreach inst $pending {
            set region ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    set region NULL
                }
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    set owner [[$load getInst] getRegion]
                    if {$region eq ""} {
                        set region $owner
                    } elseif {$owner ne $region} {
                        set region NULL
                    }
                }
            }
            if {$region ni {"" NULL}} {
                $region addInst $inst
                incr joined
            } else {
                lappend left $inst
            }
        }
        set pending $left
        incr total $joined
    }
    puts "place: $total added cells joined a channel region"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] layers.tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
if {$env(PLACE_STEP) eq "global"} {
    # Each tied pin gets a tie cell of its own beside it; repair_design
    # merges neighbours again.
    repair_tie_fanout sg13g2_tiehi/L_HI
    repair_tie_fanout sg13g2_tielo/L_LO
    join_regions

    source [file join [file dirname [info script]] capture.tcl]

    # Each register goes FIRM into the row nearest its pin, at the first free
    # sites from the core's west edge inwards.
    proc place_beside_pin {register port} {
        global block row_levels row_height occupied capture_gap dbu
        set pin_box [[$block findBTerm $port] getBBox]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set level   ""
        dict for {candidate segments} $row_levels {
            set distance [expr {abs($candidate + $row_height / 2 - $pin_y)}]
            if {$level eq "" || $distance < $nearest} {
                set level   $candidate
                set nearest $distance
            }
        }
        lassign [lindex [lsort -integer -index 0 [dict get $row_levels $level]] 0] left right origin pitch orientation

        set reserve [expr {[[$register getMaster] getWidth] + $capture_gap * $pitch}]
        set x [snap $left $origin $pitch ceil]
        set taken [expr {[dict exists $occupied $level] ? [dict get $occupied $level] : {}}]
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval low high
            if {$x < $high && $low < $x + $reserve} {
                set x [snap $high $origin $pitch ceil]
            }
        }
        if {$x + $reserve > $right} {
            error "place: no free site beside $port for [$register getName]"
        }
        dict lappend occupied $level [list $x [expr {$x + $reserve}]]
        $register setOrient $orientation
        $register setLocation $x $level
        $register setPlacementStatus FIRM
        puts [format "place: %-40s at (%.2f, %.2f) um, pin %s at y %.2f um" [$register getName] \
            [expr {double($x) / $dbu}] [expr {double($level) / $dbu}] $port [expr {double($pin_y) / $dbu}]]
    }

    # Reset synchronizers: both stages of each beside their reset pin. Left
    # to global placement, the second stages landed at the east end, 5 mm
    # from the reset pins that also clear them.
    foreach {port sync} {rst_core_n core_reset_sync rst_buf_n buf_reset_sync} {
        set stages [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match "$sync.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? [$inst getName] : [continue]}
        }]]
        if {![llength $stages]} {
            error "place: no registers of $sync"
        }
        foreach stage $stages {
            place_beside_pin [$block findInst $stage] $port
        }
    }

    # Register port: the register that captures each input and the one that
    # drives each output, beside its pin. Left to global placement, they sat
    # with the shared logic up to 5 mm away, and the timing model's output
    # arcs over such wires came out 90 ps short of the block's own timing.
    set port_registers 0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set port [$bterm getName]
        if {![string match "reg_*" $port] || [$bterm getNet] eq "NULL"} continue
        set registers {}
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[$inst findITerm CLK] eq "NULL"} continue
            if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q")} {
                lappend registers $inst
            }
        }
        if {[$bterm getIoType] eq "OUTPUT" && [llength $registers] != 1} {
            error "place: output $port is driven by [llength $registers] registers, not one"
        }
        foreach register $registers {
            place_beside_pin $register $port
            incr port_registers
        }
    }
    puts "place: $port_registers register port registers beside their pins"

    # Buffers made inside placement would join no region and crowd the shared
    # strips, so placement only weights nets by timing, and repair_design
    # buffers afterwards.
    global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.65
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The regions hold global placement only. Cells that repairs add belong to no
# region and are legalized outside every box, far from their nets, so with
# the regions in place setup repair took its own buffering back. They are
# dropped ahead of the repairs, and legalizing then keeps the placed cells
# where they are.
if {$env(PLACE_STEP) eq "detail"} {
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------------
# Planned fanout trees
# ----------------------------------------------------------------------------
# The restart of each channel's match loop reaches every compare row in the
# same cycle, so it is built here as a balanced tree from its gate at the
# array's centre, in place of the buffers of synthesis: each level groups its
# loads by halving their box along its longer side into groups of 8 at most,
# the fanout limit, and drives each group from a buffer at its centre. The
# byte broadcast and scan_en get trees of the same kind. Their nets are kept
# from the repairs, which still size their buffers. Buffers and nets take
# different prefixes (restart_buffer_, restart_net_), because a netlist with
# a cell and a wire of one name cannot be read back.
set broadcast_fanout 8

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# gate that most of the match flags' next-state gates reach through repeaters
proc restart_root {channel} {
    set count [dict create]
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match "channel\\\[$channel\\\].unit.encoder.array.*row.match\$*" $name]
            || [$inst findITerm D] eq "NULL"} continue
        set gate [[driver_of [[$inst findITerm D] getNet]] getInst]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [driver_of [$iterm getNet]]
            while {$driver ne "" && [is_repeater [$driver getInst]]} {
                set input [lindex [lmap pin [[$driver getInst] getITerms] {
                    expr {[$pin isInputSignal] ? $pin : [continue]}
                }] 0]
                set driver [driver_of [$input getNet]]
            }
            if {$driver ne ""} {
                dict incr count [$driver getInst]
            }
        }
    }
    set best ""
    dict for {gate rows} $count {
        if {$best eq "" || $rows > [dict get $count $best]} {
            set best $gate
        }
    }
    return $best
}

# loads behind the repeaters of a net, as {iterm parity}, and the repeaters
proc repeater_loads {net parity} {
    set loads {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inverting [string match *inv* [[$inst getMaster] getName]]
            lassign [repeater_loads [[output_of $inst] getNet] [expr {$parity ^ $inverting}]] more behind
            lappend loads {*}$more
            lappend repeaters $inst {*}$behind
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return [list $loads $repeaters]
}

# items {x y iterm} in count groups of near-equal size
proc split_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set first  [expr {$count / 2}]
    set cut    [expr {round(double([llength $items]) * $first / $count)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Tree over the loads, named BASE_buffer_PREFIX_LEVEL_INDEX, with SIZES per
# level. It stops once ROOM items are left for the driver, or after LEVELS
# levels where LEVELS is above 0.
proc build_broadcast {driver loads base prefix sizes room {levels 0}} {
    set items [lmap iterm $loads {list {*}[centre_of [$iterm getInst]] $iterm}]
    set level 0
    while {[llength $items] > $room && ($levels == 0 || $level < $levels)} {
        set master [[ord::get_db] findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
        set groups [split_groups $items [expr {([llength $items] + $::broadcast_fanout - 1) / $::broadcast_fanout}]]
        set items {}
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $::block $master ${base}_buffer_${prefix}_${level}_$index]
            set net [odb::dbNet_create $::block ${base}_net_${prefix}_${level}_$index]
            set x [expr {round([tcl::mathfunc::mean {*}[lmap item $group {lindex $item 0}]])}]
            set y [expr {round([tcl::mathfunc::mean {*}[lmap item $group {lindex $item 1}]])}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend items [list $x $y [$buffer findITerm A]]
            incr index
        }
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $driver
    }
    return $level
}

if {$env(PLACE_STEP) eq "detail"} {
    set restart_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
    foreach channel {0 1} {
        set root [restart_root $channel]
        set restart [[output_of $root] getNet]
        lassign [repeater_loads $restart 0] loads repeaters
        set old_nets [lmap inst $repeaters {[output_of $inst] getNet}]
        foreach inst $repeaters {
            odb::dbInst_destroy $inst
        }

        # Loads that take the restart inverted, as synthesis left them, get
        # it from an inverter beside the root.
        set true     [lmap load $loads {expr {[lindex $load 1] ? [continue] : [lindex $load 0]}}]
        set inverted [lmap load $loads {expr {[lindex $load 1] ? [lindex $load 0] : [continue]}}]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_16] restart_inverter_$channel]
        set restart_inverted [odb::dbNet_create $block restart_net_${channel}_inverted]
        lassign [centre_of $root] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $restart
        [$inverter findITerm Y] connect $restart_inverted

        set true_levels     [build_broadcast $restart $true restart $channel $restart_sizes 8]
        set inverted_levels [build_broadcast $restart_inverted $inverted restart ${channel}_inverted $restart_sizes 8]
        $restart setDoNotTouch 1
        $restart_inverted setDoNotTouch 1
        foreach net $old_nets {
            odb::dbNet_destroy $net
        }
        puts [format "place: channel %d restart from %s at (%.1f, %.1f) um, %d repeaters removed, %d loads in %d levels, %d inverted in %d" \
            $channel [$root getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $repeaters] \
            [llength $true] $true_levels [llength $inverted] $inverted_levels]
    }

    # Byte broadcast: each segment's byte register drives 32 history
    # multiplexers and 32 compare gates a bit, so a tree of 8 leaves and one
    # driver replaces the 12 or so buffers a bit that synthesis and fanout
    # repair left. The next flop's scan input stays on the register's own net.
    set byte_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set byte_registers 0
    set byte_removed   0
    set byte_flops [lmap inst [$block getInsts] {
        expr {[string match "*segment_byte*" [$inst getName]] && [$inst findITerm Q] ne "NULL" ? $inst : [continue]}
    }]
    foreach inst $byte_flops {
        set byte [[$inst findITerm Q] getNet]
        lassign [repeater_loads $byte 0] loads repeaters
        set old_nets [lmap repeater $repeaters {[output_of $repeater] getNet}]
        foreach repeater $repeaters {
            odb::dbInst_destroy $repeater
        }
        foreach net $old_nets {
            odb::dbNet_destroy $net
        }

        set direct {}
        set true {}
        set inverted {}
        foreach load $loads {
            lassign $load iterm parity
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend direct $iterm
            } elseif {$parity} {
                lappend inverted $iterm
            } else {
                lappend true $iterm
            }
        }
        foreach iterm $direct {
            $iterm disconnect
            $iterm connect $byte
        }
        set prefix [string trim [regsub -all {[^0-9]+} [$inst getName] _] _]
        set room [expr {$broadcast_fanout - [llength $direct]}]
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] byte_inverter_$prefix]
            set byte_inverted [odb::dbNet_create $block byte_net_${prefix}_inverted]
            $inverter setLocation {*}[centre_of $inst]
            $inverter setPlacementStatus PLACED
            [$inverter findITerm A] connect $byte
            [$inverter findITerm Y] connect $byte_inverted
            build_broadcast $byte_inverted $inverted byte ${prefix}_inverted $byte_sizes $broadcast_fanout
            $byte_inverted setDoNotTouch 1
            incr room -1
        }
        build_broadcast $byte $true byte $prefix $byte_sizes $room
        incr byte_registers
        incr byte_removed [llength $repeaters]
    }
    puts "place: byte broadcast from $byte_registers registers, $byte_removed repeaters removed"

    # scan_en: three levels of the same tree reach every scan enable pin, and
    # fanout repair joins their 50 or so roots to the port.
    set enable [[$block findBTerm scan_en] getNet]
    lassign [repeater_loads $enable 0] loads repeaters
    if {[llength $repeaters]} {
        error "place: scan_en has [llength $repeaters] repeaters before its tree"
    }
    set levels [build_broadcast $enable [lmap load $loads {lindex $load 0}] scan_enable tree \
        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $broadcast_fanout 3]
    # The tree keeps its sizes: setup repair, to which shift paths at 25 MHz
    # look idle, took every buffer down to buf_1 in run r24 and left 2.6 ns
    # slews at the leaves.
    foreach inst [$block getInsts] {
        if {[string match scan_enable_buffer_tree_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "place: scan_en tree over [llength $loads] pins in $levels levels"
    global_connect
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
if {$env(PLACE_STEP) eq "detail"} {
    # Port buffers: every port that switches meets a buffer first, as sign-off
    # requires. Ports held by case analysis (scan_en, test_mode) and the
    # clocks are left out, the former get trees from repair_design. Outputs
    # get buf_8, whose delay stays close to linear over the chip's loads, so
    # that the timing model's load table holds between its points, and the
    # functional outputs' buffers keep that size, so that repairs pad or speed
    # the path ahead of them. Sized down to buf_1, or turned into delay cells
    # by hold repair, the register port's outputs came out up to 38 ps slower
    # at 50 fF than the model's interpolation, and buf_4 still left 12 ps,
    # beyond the 10 ps that the hand-off check allows. The scan outputs are
    # left free, since the clock-tree stage rewires the chain ends.
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell sg13g2_buf_8
    set output_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        if {[string match "scan_out*" [$bterm getName]]} continue
        set driver [driver_of [$bterm getNet]]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"} continue
        [$driver getInst] setDoNotTouch 1
        incr output_buffers
    }
    puts "place: $output_buffers output port buffers kept at buf_8"

    estimate_parasitics -placement
    # -case_ports: scan_en and test_mode, held by case analysis in this mode,
    # still get their buffer trees. Wires are cut at 1 mm, where a Metal3 run
    # alone reaches about 0.15 ns, because the reset and BIST nets cross the
    # 5 mm strip.
    repair_design -case_ports -max_wire_length 1000
    detailed_placement

    # setup repair on placement wires, ideal clocks
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    global_connect
    check_placement -verbose

    report_design_area
    set scan_enable [get_nets -of_objects [get_ports scan_en]]
    puts "place: scan_en drives [llength [get_pins -of_objects $scan_enable -filter {direction == input}]] pins"
}

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
