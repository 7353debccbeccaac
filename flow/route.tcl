# ----------------------------------------------------------------------------
# route.tcl : global route, detailed route, antennas and fill
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}

source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] common.tcl]

# Both modes behind the trees, at the slow and the fast corner
set ::clock_tree_built 1
foreach lib $env(FAST_LIBS) {
    read_liberty $lib
}
estimate_parasitics -placement
read_modes
define_scenes

# ----------------------------------------------------------------------------
# Straps beside the inner taps
# ----------------------------------------------------------------------------
if {$env(ROUTE_STEP) eq "global"} {
    source [file join [file dirname [info script]] pdn_inner.tcl]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -verbose -allow_congestion \
    -congestion_report_file $env(REPORTS)/congestion_groute.rpt
estimate_parasitics -global_routing
read_modes
timing_line route "global route"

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
    timing_line route "after repair"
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

    check_names route
}

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
