# ----------------------------------------------------------------------------
# cts.tcl : clock trees, early SRAM clocks, repair in both modes
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $env(SDC_FUNC)

source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the trees too, so leaf clusters hold 8
# sinks at most. The trees are left to space their own buffers: with a
# distance of 100 to 300 um between them, clk_core, which enters at the west
# edge of the 5 mm strip, came out 21 to 37 levels deep with 2.8 to 4.5 ns
# of latency, against 9 to 15 levels and 1.8 to 2.7 ns without.
clock_tree_synthesis \
    -root_buf             sg13g2_buf_16 \
    -buf_list             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8

# ----------------------------------------------------------------------------
# Leaves behind the row gates
# ----------------------------------------------------------------------------
# The leaves aim at a slew of 92 ps at the slow corner, so the tree splits
# each row gate's 8 history flops over two buf_4 leaves. One buf_4 drives all
# 8 well inside the 150 ps clock slew that sign-off allows at typical, and
# these flops are clocked only when their row is written.
set merged 0
set gates [lmap inst [$block getInsts] {
    expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $gates {
    set leaves {}
    set sinks  {}
    set plain  1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match clkbuf_leaf* [$leaf getName]]} {
            set plain 0
            break
        }
        lappend leaves $leaf
        foreach load [[[$leaf findITerm X] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
                set plain 0
            }
            lappend sinks $load
        }
    }
    if {!$plain || [llength $leaves] < 2 || [llength $sinks] > 8} continue

    set kept [lindex $leaves 0]
    set net  [[$kept findITerm X] getNet]
    foreach load $sinks {
        if {[$load getNet] ne $net} {
            $load disconnect
            $load connect $net
        }
    }
    foreach leaf [lrange $leaves 1 end] {
        set old [[$leaf findITerm X] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    $kept swapMaster $master
    set x [expr {round([tcl::mathfunc::mean {*}[lmap load $sinks {lindex [centre_of [$load getInst]] 0}]])}]
    set y [expr {round([tcl::mathfunc::mean {*}[lmap load $sinks {lindex [centre_of [$load getInst]] 1}]])}]
    $kept setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr merged
}
puts "cts: $merged row gates drive their flops from one leaf"

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------
# Read data leaves a two-port macro 5.3 ns after its clock at this corner.
# Each macro clock pin is moved up its own branch, through buffers only,
# until it leads by the time below the earliest register of the same clock
# that its port's read data reaches (its own balanced arrival where there is
# none), so that the read paths gain that much. Address and write data have
# nanoseconds to spare. The BIST clock pins stay on the gated branch that
# also clocks their collars.
# The aim is 0.05 ns above the plan's 0.4 ns, because the routed wires took
# up to 0.045 ns of the lead that the placement estimates gave.
set macro_lead 0.45

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $env(SDC_FUNC)

proc arrival_of {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# earliest clock arrival at the registers of one clock that a port's read
# data reaches
proc capture_arrival {inst port clock} {
    set earliest ""
    set outputs [get_pins -quiet "[$inst getName]/${port}_DOUT*"]
    if {![llength $outputs]} {
        return ""
    }
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
        if {![llength $clock_pin] || [get_name [get_property $clock_pin clocks]] ne $clock} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

proc input_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set clock [get_name [get_property [get_pins "[$inst getName]/$pin"] clocks]]
        set reference [capture_arrival $inst [string index $pin 0] $clock]
        if {$reference eq ""} {
            set reference [arrival_of $inst $pin]
        }
        # A net that already drives 8 pins is passed by, so the pin can land
        # further up than the aim needs.
        set net    [$iterm getNet]
        set lead   [expr {$reference - [arrival_of $inst $pin]}]
        set levels 0
        set chosen [list $net $lead 0]
        while {$lead < $macro_lead || [input_count $net] >= 8} {
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
            set net  [[[$driver getInst] findITerm A] getNet]
            set lead [expr {$reference - [arrival_of [$driver getInst] A]}]
            incr levels
            if {[input_count $net] < 8} {
                set chosen [list $net $lead $levels]
            }
        }
        lassign $chosen net lead levels
        if {$levels > 0} {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
        puts [format "cts: %-58s %s %d levels up, %.3f ns ahead" [string map {\\ ""} [$inst getName]] $pin $levels $lead]
    }
}
puts "cts: $moved macro clock pins moved up their trees"

# Buffers that fed a moved pin and nothing else
set removed 0
set again   1
while {$again} {
    set again 0
    set buffers [lmap inst [$block getInsts] {
        expr {[string match clkbuf* [$inst getName]] ? $inst : [continue]}
    }]
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts "cts: $removed clock buffers left without a load removed"

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched before the trees existed, so neighbours in a chain
# mostly hang on different leaves, and each such pair needed hold cells. Each
# chain keeps its flops and is walked again leaf by leaf, the leaves taken in
# the order in which they first appear along the old chain.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

proc is_scan_input {load} {
    return [expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"}]
}

# the scan input or scan port behind a net, through repeaters that keep the
# polarity, and the net that holds it; a port buffer moves with its port
proc scan_load {net {inverted 0}} {
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [list $iterm $net]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_repeater [$iterm getInst]]} continue
        set repeater [$iterm getInst]
        set output [[lindex [lmap pin [$repeater getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        set found  [scan_load $output [expr {$inverted ^ [string match sg13g2_inv_* [[$repeater getMaster] getName]]}]]
        if {![llength $found]} continue
        if {!$inverted && ![is_scan_input [lindex $found 0]] && [llength [$output getITerms]] == 1} {
            return [list $iterm $net]
        }
        return $found
    }
    return {}
}

set sync_first_pattern {*_sync.first_stage*}
set report [open $env(REPORTS)/scan_chains.txt w]
set neighbours_before 0
set neighbours_after  0
for {set chain 0} {$chain < 16} {incr chain} {
    # old order, with the net that holds each flop's successor
    lassign [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]] load head
    set order {}
    set slot  [dict create]
    while {[is_scan_input $load]} {
        set flop [$load getInst]
        lappend order $flop
        lassign [scan_load [[$flop findITerm Q] getNet]] load net
        if {$load eq ""} {
            error "cts: chain $chain breaks after [$flop getName]"
        }
        dict set slot $flop $net
    }
    set tail $load

    # leaves in order of first appearance
    set groups [dict create]
    foreach flop $order {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set new [concat {*}[dict values $groups]]

    set last [expr {[llength $new] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match $sync_first_pattern [[lindex $new $position] getName]]} break
    }
    if {$position != $last} {
        set new [concat [lreplace $new $position $position] [list [lindex $new $position]]]
    }

    foreach {list counter} [list $order neighbours_before $new neighbours_after] {
        for {set index 1} {$index < [llength $list]} {incr index} {
            if {[[[lindex $list $index] findITerm CLK] getNet] eq [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }

    # rewire: each successor slot takes the new successor
    foreach flop $new {
        [$flop findITerm SCD] disconnect
    }
    $tail disconnect
    set previous $head
    foreach flop $new {
        [$flop findITerm SCD] connect $previous
        set previous [dict get $slot $flop]
    }
    $tail connect $previous

    set clock [expr {$chain < 14 ? "clk_core" : "clk_buf"}]
    puts $report [format "chain %2d  %-8s  %6d flops  first %s  last %s" $chain $clock \
        [llength $new] [[lindex $new 0] getName] [[lindex $new end] getName]]
}
close $report
puts "cts: scan neighbours on one leaf, $neighbours_before before and $neighbours_after after the new order"

# ----------------------------------------------------------------------------
# Repair, both modes
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again, each mode as a scene of its own at the slow
# and the fast corner. The fast views are read only here, since the last
# library read sets the delays of a session without scenes.
foreach lib $env(FAST_LIBS) {
    read_liberty $lib
}
read_sdc -mode func  $env(SDC_FUNC)
read_sdc -mode shift $env(SDC_SHIFT)
define_scene func_slow  -mode func  -liberty $env(SLOW_LIBS)
define_scene func_fast  -mode func  -liberty $env(FAST_LIBS)
define_scene shift_slow -mode shift -liberty $env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $env(FAST_LIBS)

estimate_parasitics -placement
repair_timing -setup
# Hold into IHP's SRAMs needs a margin of 0.1 ns. The estimates read fast
# hold about 0.02 ns better than sign-off's own extraction with min RC.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

report_design_area

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
