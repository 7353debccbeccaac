# ----------------------------------------------------------------------------
# synth.tcl : synthesis of aldc_dre at the slow corner
# ----------------------------------------------------------------------------

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cells' Liberty comes first, since the first file sets the units.
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}

# With the technology LEF, wires are estimated from the layers, not from the
# library's wire load model, which more than doubles a large IHP block.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(MACRO_LEFS)] {
    read_lef $lef
}

# The bus holder, delay cells, three-state drivers and latches have no use in
# this logic. Clock gates come only from the RTL's instances of slgcp_1, scan
# flops are swapped in by the flow, and dfrbp_2 is barred as in the kit's flow.
set_dont_use {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $env(TOP) -parameter CHANNELS=$env(CHANNELS) -include $env(RTL_DIR) $env(RTL_FILES)

# Registers stay as written and hold the source's value, so that sign-off's
# register matching and equivalence find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# instantiated clock gates, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Inner stages guide the equivalence check and leave the netlist unchanged.
if {[info exists env(SYNTH_STAGES)]} {
    synthesize -stages $env(SYNTH_STAGES)
} else {
    synthesize
}

write_netlist $env(NETLIST)
report_results             > $env(REPORTS)/synth_results.rpt
report_cell_usage          > $env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(REPORTS)/synth_paths.rpt
