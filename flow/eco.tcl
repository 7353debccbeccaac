# ----------------------------------------------------------------------------
# eco.tcl : last setup and hold repair on the routed database
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib [concat $env(SLOW_LIBS) $env(FAST_LIBS)] {
    read_liberty $lib
}

source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_fill.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
define_scenes

# Pins of every signal net, with their places, so that a net whose pins the
# repair changed or moved is found afterwards.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The metal fill that the fill stage adds after routing took 0.16 ns from the
# clk_core paths at the slow corner (run r19), so the wires are extracted
# with the fill in place. It is taken out again before any net is rerouted.
#
# Sign-off takes 1.12 times the nominal capacitance at the slow corner and
# read a nand4_1 on a 100 fF net 0.33 ns later than this extraction (run
# r16), so setup keeps a margin of 0.4 ns and capacitance and slew keep 15%.
proc repair_pass {pass} {
    set block $::block
    metal_fill $::env(FLOW_OUT)_rules.json
    extract
    remove_metal_fill
    timing_line eco "pass $pass, with metal fill"

    remove_fillers
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    set before [net_pins]

    global_route -start_incremental
    repair_design -cap_margin 15 -slew_margin 15
    repair_timing -setup -setup_margin 0.4
    repair_timing -hold -hold_margin 0.05

    # Setup repair sizes buffers down, and in run r24 left a buf_1 on a
    # 389 fF net, so capacitance and slew are repaired once more.
    repair_design -cap_margin 15 -slew_margin 15

    # Only new and resized cells are legalized; the rest stay where they were
    # routed and get their own status back.
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        lassign [dict get $cells $name] master status
        if {$master ne [[$inst getMaster] getName]} continue
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $kept {
        $inst setPlacementStatus $status
    }
    check_placement -verbose

    # every net whose pins changed is routed again
    set after [net_pins]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: pass $pass, [expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, $rerouted nets to route"
    global_route -end_incremental

    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -drc_report_iter_step 4 -verbose 1

    # Rerouted long nets can break the antenna rule again, so one more round
    # of diodes follows where the check finds any.
    if {[check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_placement
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -drc_report_iter_step 4 -verbose 1
        check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt
    }
}

# The first pass sizes new buffers on estimated wires. A buffer legalized into
# a channel of the rebuild macro stack then drove a 503 um hop that was routed
# 1,689 um around the shadow macro, 397 fF at sign-off (run r20), so a second
# pass repairs on the routed wires.
repair_pass 1
repair_pass 2

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_names eco

extract
timing_line eco "after repair"

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
