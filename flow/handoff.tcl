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
    # delay to every arc of the model. It is made from the hand-off
    # constraints, so its port budgets name the reference pins resolved once
    # on the layout at all three corners. A session of one corner would pick
    # its own register, and at the typical corner several lie within a
    # femtosecond of the mean arrival.
    set ::clock_tree_built 1
    read_sdc -mode func $env(HANDOFF_SDC)

    # worst slacks, to set beside the route reports
    foreach {delay label} {max setup min hold} {
        puts [format "handoff: %-4s %-5s worst slack %8.3f ns" $corner $label \
            [expr {1e9 * [sta::worst_slack_cmd $delay]}]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # ------------------------------------------------------------------------
    # Derates and reference pins
    # ------------------------------------------------------------------------
    # The output arcs can only be scaled by one early and one late factor, so
    # each must hold on every cell and wire, with no edge, path or instance
    # of its own.
    close [file tempfile resolved]
    write_sdc $resolved
    set channel [open $resolved]
    set lines [split [read $channel] \n]
    close $channel
    file delete $resolved

    set derates [dict create early {} late {}]
    set references {}
    foreach line $lines {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\] .*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+)\])} \
                 $line -> clock braced bare]} {
            dict set references "$clock $braced$bare" 1
        }
        if {![regexp {^set_timing_derate\s} $line]} {
            continue
        }
        set side   ""
        set kinds  {}
        set factor ""
        set other  {}
        foreach word [lrange [split $line] 1 end] {
            switch -- $word {
                -early - -late {
                    set side [string range $word 1 end]
                }
                -cell_delay - -net_delay - -cell_check {
                    lappend kinds [string range $word 1 end]
                }
                default {
                    if {$factor eq "" && [string is double -strict $word]} {
                        set factor $word
                    } else {
                        lappend other $word
                    }
                }
            }
        }
        if {$side eq "" || $factor eq "" || [llength $other]} {
            error "handoff: '$line' is not one factor on every cell and wire"
        }
        if {$kinds eq "cell_check"} {
            continue
        }
        foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] {
            dict set derates $side $kind $factor
        }
    }
    foreach side {early late} {
        set factors [dict get $derates $side]
        if {![dict size $factors]} {
            set $side 1.0
        } elseif {[lsort [dict keys $factors]] ne {cell_delay net_delay} || [llength [lsort -unique -real [dict values $factors]]] != 1} {
            error "handoff: the $side derates ($factors) differ between cells and wires"
        } else {
            set $side [lindex [dict values $factors] 0]
        }
    }
    foreach reference [lsort [dict keys $references]] {
        puts "handoff: $corner reference $reference"
    }

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # The model writer gives the clock-to-output arcs as nominal delays, while
    # its setup, hold and clock tree arcs carry the derates, and no derate
    # setting reaches those arcs. The project's script scales their tables.
    set model $env(FLOW_OUT)_$corner.lib
    write_timing_model -library_name ${top}_$corner $model.nominal
    puts [exec $env(PYTHON) [file join [file dirname [info script]] .. scripts derate_model.py] \
        --early $early --late $late $model.nominal $model.new]
    file delete $model.nominal
    file rename -force $model.new $model

} else {
    error "handoff: unknown step $step"
}
