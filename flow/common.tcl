# ----------------------------------------------------------------------------
# common.tcl : cell list and procedures shared by the stages
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival on the wires estimated when
# the constraints are read, so the constraints are read again whenever the
# wires change.
proc read_modes {} {
    read_sdc -mode func  $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}

# extraction, then the constraints again
proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_modes
}

# both modes at the slow and the fast corner
proc define_scenes {} {
    define_scene func_slow  -mode func  -liberty $::env(SLOW_LIBS)
    define_scene func_fast  -mode func  -liberty $::env(FAST_LIBS)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
}

proc timing_line {stage label} {
    set line [format "%s: %-22s setup %7.3f (TNS %9.3f)" $stage $label \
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
# Names
# ----------------------------------------------------------------------------
# A cell named as a wire or port stops the netlist written from the layout
# from being read back.
proc check_names {stage} {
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
        error "$stage: [llength $clashes] cells named as a net or port: [lrange $clashes 0 4]"
    }
    puts "$stage: no cell named as a net or port"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tcl::mathfunc::mean {args} {
    return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
