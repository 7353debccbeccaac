# ----------------------------------------------------------------------------
# write_netlist.tcl : logic netlist of a layout database
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb

# Fill, decap, tap and antenna cells carry no logic, and the equivalence
# check has no model for them.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $env(FLOW_OUT)
