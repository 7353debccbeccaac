# ----------------------------------------------------------------------------
# route.tcl : global route, detailed route, antennas and fill
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}

source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]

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

# Both modes behind the trees, at the slow and the fast corner. Port budgets
# count from the tree's mean arrival on the wires estimated when the
# constraints are read, so they are read again on global-route wires.
set ::clock_tree_built 1
proc read_modes {} {
    read_sdc -mode func  $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}
foreach lib $env(FAST_LIBS) {
    read_liberty $lib
}
estimate_parasitics -placement
read_modes
define_scene func_slow  -mode func  -liberty $env(SLOW_LIBS)
define_scene func_fast  -mode func  -liberty $env(FAST_LIBS)
define_scene shift_slow -mode shift -liberty $env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $env(FAST_LIBS)

proc timing_line {label} {
    set line [format "route: %-22s setup %7.3f (TNS %9.3f)" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    foreach corner {slow fast} {
        set scenes [list [sta::find_scene func_$corner] [sta::find_scene shift_$corner]]
        set worst [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack_scene $scene min}]]
        set total [tcl::mathfunc::min {*}[lmap scene $scenes {sta::total_negative_slack_scene_cmd $scene min}]]
        append line [format "  hold %s %7.3f (TNS %7.3f)" $corner [expr {1e9 * $worst}] [expr {1e9 * $total}]]
    }
    puts $line
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -allow_congestion \
    -congestion_report_file $env(REPORTS)/congestion_groute.rpt
estimate_parasitics -global_routing
read_modes
timing_line "global route"

# Repair on global-route wires, hold with the same margin as at the tree.
# Sign-off extracts the slow corner at 1.12 times nominal capacitance, and
# read a weak gate's 400 um net (2 ns slew) 0.32 ns later than the flow's
# extraction, so setup is repaired to a margin of 0.3 ns.
if {$env(ROUTE_STEP) eq "global"} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.3
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental -verbose \
        -congestion_report_file $env(REPORTS)/congestion_groute.rpt
    estimate_parasitics -global_routing
    timing_line "after repair"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Diodes are added on the global routes, and the router bridges what is left.
# The diode cell is named because the repairs above must not use it.
if {$env(ROUTE_STEP) eq "detail"} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental

    detailed_route -output_drc $env(REPORTS)/route_drc.rpt -drc_report_iter_step 4 -verbose 1
    check_antennas -report_file $env(REPORTS)/route_antennas.rpt

    # Decap cells break the kit's rule M1.b, so the rows get fill cells alone.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # A cell named as a wire or port stops the netlist written from the
    # layout from being read back.
    set block [ord::get_db_block]
    set signals [dict create]
    foreach net [$block getNets] {
        dict set signals [$net getName] 1
    }
    foreach bterm [$block getBTerms] {
        dict set signals [$bterm getName] 1
    }
    set clashes [lmap inst [$block getInsts] {
        expr {[dict exists $signals [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $clashes]} {
        error "route: [llength $clashes] cells named as a net or port: [lrange $clashes 0 4]"
    }
    puts "route: no cell named as a net or port"
}

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
