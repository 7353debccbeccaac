# ----------------------------------------------------------------------------
# handoff.tcl : abstract, netlist and timing views of the block
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
set top  [[ord::get_db_block] getName]
set step $env(HANDOFF_STEP)

if {$step eq "abstract"} {

    # ------------------------------------------------------------------------
    # Abstract and netlist
    # ------------------------------------------------------------------------
    foreach lib $env(SLOW_LIBS) {
        read_liberty $lib
    }

    # Every layer that the block uses is closed over the whole die, so the
    # top routes across it on TopMetal2 alone.
    write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef

    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $env(FLOW_OUT).v

} elseif {$step eq "timing"} {

    # ------------------------------------------------------------------------
    # Corner libraries
    # ------------------------------------------------------------------------
    # One corner a session. With several loaded, the fast model takes the
    # slow clock-to-output and hides hold misses at the top.
    set corner $env(CORNER)
    set libs   $env([string toupper $corner]_LIBS)
    foreach lib $libs {
        read_liberty $lib
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    set spef $env(FLOW_OUT)_$corner.spef
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    # ------------------------------------------------------------------------
    # Functional constraints
    # ------------------------------------------------------------------------
    # The copy has no set_driving_cell, which would add the port driver's
    # delay to every arc of the model.
    set ::clock_tree_built 1
    read_sdc -mode func $env(HANDOFF_SDC)

    # worst slacks, to set beside the route reports
    foreach {delay label} {max setup min hold} {
        puts [format "handoff: %-4s %-5s worst slack %8.3f ns" $corner $label \
            [expr {1e9 * [sta::worst_slack_cmd $delay]}]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    write_timing_model -library_name ${top}_$corner $env(FLOW_OUT)_$corner.lib

} else {
    error "handoff: unknown step $step"
}
