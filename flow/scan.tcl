# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Plain flops and their muxed scan twins; pins keep their names, and the
# twin adds SCD (scan data) and SCE (scan enable).
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap, after the floorplan and before the grid
# ----------------------------------------------------------------------------
if {$env(SCAN_STEP) eq "swap"} {
    set enable  [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twin $plain]} continue

        # Rebuild the flop under its own name with the same pins, place and
        # region; the scan input stays open until the chains are stitched.
        set name   [$inst getName]
        set region [$inst getRegion]
        set pins   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# ----------------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------------
# Chains 0 to 13 hold the clk_core flops and chains 14 and 15 the clk_buf
# flops, so that no chain crosses domains and no lockup latch is needed.
# Within a domain the flops are cut into equal strips by x and each strip is
# walked as a serpentine of 20 um bands, from the end nearest the west pins.
if {$env(SCAN_STEP) eq "stitch"} {
    set chains {clk_core {0 14} clk_buf {14 2}}

    # clock port behind a clock pin, through buffers, inverters and gates
    proc clock_root {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            set next "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
            set net $next
        }
        return ""
    }

    # A chain must not end on the first stage of a synchronizer, whose
    # output can be metastable while the tester reads it.
    set sync_first_pattern {*_sync.first_stage*}

    set members [dict create clk_core {} clk_buf {}]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
        set root [clock_root $clock_pin]
        if {![dict exists $members $root]} {
            error "scan flop [$inst getName] is clocked from '$root', neither clk_core nor clk_buf"
        }
        lassign [$inst getLocation] x y
        dict lappend members $root [list $x $y $inst]
    }

    set dbu  [$block getDbUnitsPerMicron]
    set band [expr {20 * $dbu}]
    set report [open $env(REPORTS)/scan_chains.txt w]
    dict for {clock spec} $chains {
        lassign $spec first count
        set flops [lsort -integer -index 0 [dict get $members $clock]]
        set total [llength $flops]
        for {set strip 0} {$strip < $count} {incr strip} {
            set chain [expr {$first + $strip}]
            set part  [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]

            # serpentine: bands from south to north, x alternating
            set keyed {}
            foreach flop $part {
                lassign $flop x y inst
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $along $inst]
            }
            set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

            # keep a synchronizer first stage off the end of the chain
            set last [expr {[llength $order] - 1}]
            for {set position $last} {$position >= 0} {incr position -1} {
                if {![string match $sync_first_pattern [[lindex $order $position] getName]]} break
            }
            if {$position < 0} {
                error "chain $chain holds only synchronizer first stages"
            }
            if {$position != $last} {
                set tail [lindex $order $position]
                set order [concat [lreplace $order $position $position] [list $tail]]
            }

            # scan_in to the first flop, each Q to the next flop's SCD
            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    $q connect $previous
                }
            }

            # The last Q drives scan_out in place of the RTL's constant; the
            # constant's port buffer is left without loads and removed.
            set out [$block findBTerm "scan_out\[$chain\]"]
            set old [$out getNet]
            $out disconnect
            $out connect $previous
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set loads 0
                set drivers {}
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    } else {
                        lappend drivers [$iterm getInst]
                    }
                }
                if {$loads == 0} {
                    odb::dbNet_destroy $old
                    foreach driver $drivers {
                        odb::dbInst_destroy $driver
                    }
                }
            }
            puts $report [format "chain %2d  %-8s  %6d flops  first %s  last %s" $chain $clock \
                [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }
    close $report
}

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
