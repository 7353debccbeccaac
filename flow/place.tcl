# ----------------------------------------------------------------------------
# place.tcl : global placement, design repair, legal placement
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $env(SDC_FUNC)

source $env(PLATFORM_DIR)/setRC.tcl

# cells that repairs must not add
set_dont_use {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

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
# Signals stay on Metal2 to Metal5; TopMetal1 holds the grid. Metal2 takes
# the cells' pin access, so its capacity is cut most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
if {$env(PLACE_STEP) eq "global"} {
    # Each tied pin gets a tie cell of its own beside it; repair_design
    # merges neighbours again.
    repair_tie_fanout sg13g2_tiehi/L_HI
    repair_tie_fanout sg13g2_tielo/L_LO
    join_regions

    # Buffers made inside placement would join no region and crowd the shared
    # strips, so placement only weights nets by timing, and repair_design
    # buffers afterwards.
    global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.65
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
if {$env(PLACE_STEP) eq "detail"} {
    estimate_parasitics -placement
    # -case_ports: scan_en and test_mode, held by case analysis in this mode,
    # still get their buffer trees. Wires are cut at 1 mm, where a Metal3 run
    # alone reaches about 0.15 ns, because the reset and BIST nets cross the
    # 5 mm strip.
    repair_design -case_ports -max_wire_length 1000
    join_regions
    detailed_placement
    check_placement -verbose

    report_design_area
    set scan_enable [get_nets -of_objects [get_ports scan_en]]
    puts "place: scan_en drives [llength [get_pins -of_objects $scan_enable -filter {direction == input}]] pins"
}

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
