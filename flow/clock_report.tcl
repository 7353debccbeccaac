# ----------------------------------------------------------------------------
# clock_report.tcl : clock tree figures of the routed block
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb

# One corner a session. With several corners read, the last library read
# sets the cell delays, so figures of two corners would be mixed.
set corner $env(CORNER)
foreach lib $env([string toupper $corner]_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)

set clocks {clk_core clk_buf}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock_report: no clock $clock in $env(SDC_FUNC)"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "clock_report: $clock is not propagated"
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# A pin that no clock reaches reads -INF, so every arrival is checked before
# it enters a figure.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || !($value > 0.0 && $value < 1e6)} {
        error "clock_report: no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# minimum, mean and maximum
proc spread {values what} {
    if {![llength $values]} {
        error "clock_report: no values for $what"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

# Walk a tree from its port through buffers, inverters and the clock input
# of clock gates. Every other load is a sink, kept with the count of cells
# and of gates between it and the port. Cells whose output drives nothing
# are counted, and loaded nets without a routed wire are listed, since
# extraction gives them no parasitics.
proc walk_tree {clock} {
    set counts   [dict create buffers 0 inverters 0 gates 0 unloaded 0]
    set sinks    [dict create]
    set unrouted {}
    set nets     [list [list [get_nets -of_objects [get_property [get_clocks $clock] sources]] 0 0]]
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net cells gates
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {![llength $loads]} {
                dict incr counts unloaded
                continue
            }
            if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
                lappend unrouted [get_full_name $net]
            }
            foreach pin $loads {
                set cell   [get_cells -of_objects $pin]
                set master [get_lib_cells -of_objects $cell]
                set gate   0
                if {[get_property $master is_buffer]} {
                    dict incr counts buffers
                } elseif {[get_property $master is_inverter]} {
                    dict incr counts inverters
                } elseif {[get_property $master is_clock_gate] && [get_property $pin is_clock]} {
                    dict incr counts gates
                    set gate 1
                } else {
                    dict set sinks [get_full_name $pin] [list $cells $gates]
                    continue
                }
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {[llength $output]} {
                    lappend next [list $output [expr {$cells + 1}] [expr {$gates + $gate}]]
                } else {
                    dict incr counts unloaded
                }
            }
        }
        set nets $next
    }
    return [list $counts $sinks $unrouted]
}

# Clock pins of the flip-flops on a clock among the given endpoints or
# startpoints, and the count of the other points. The macro's own inputs
# that are tied off are startpoints of their own and are left out.
proc port_flops {points clock macro} {
    set flops {}
    set other 0
    foreach point $points {
        set cell [get_full_name [get_cells -quiet -of_objects $point]]
        if {$cell eq $macro} continue
        if {[dict exists $::flop_clock_pins $cell] && $clock in [clock_names [dict get $::flop_clock_pins $cell]]} {
            dict set flops $cell [dict get $::flop_clock_pins $cell]
        } else {
            incr other
        }
    }
    return [list [dict values $flops] $other]
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
# all_registers also returns the SRAMs, whose clock pins are taken apart.
set flop_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_memory]} {
        dict set flop_clock_pins [get_full_name $cell] $pin
    }
}
if {![dict size $flop_clock_pins]} {
    error "clock_report: no flip-flop clock pins"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set macro_clock_pins [dict create]
foreach clock $clocks {
    lassign [walk_tree $clock] counts sinks unrouted
    if {[dict get $counts buffers] + [dict get $counts inverters] == 0} {
        error "clock_report: no buffer or inverter in the $clock tree"
    }
    if {[llength $unrouted]} {
        error "clock_report: [llength $unrouted] nets of the $clock tree are not routed: [lrange $unrouted 0 4]"
    }

    set arrivals {}
    set levels   {}
    set gates    {}
    set bist     0
    set strange  {}
    dict for {name depth} $sinks {
        set pin  [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[dict exists $flop_clock_pins $cell_name] && [get_full_name [dict get $flop_clock_pins $cell_name]] eq $name} {
            lappend arrivals [arrival $pin]
            lappend levels [lindex $depth 0]
            lappend gates  [lindex $depth 1]
        } elseif {[get_property $cell is_memory] && [get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            dict set macro_clock_pins $name [list $clock [lindex $depth 0]]
        } elseif {[get_property $cell is_memory] && [get_property $pin lib_pin_name] in {A_BIST_CLK B_BIST_CLK}} {
            incr bist
        } else {
            lappend strange $name
        }
    }
    if {[llength $strange]} {
        error "clock_report: $clock reaches [llength $strange] pins that are no clock pin: [lrange $strange 0 4]"
    }
    if {![llength $arrivals]} {
        error "clock_report: $clock reaches no flip-flop"
    }

    # every flip-flop that the timer clocks by it is on the tree walked
    set timed 0
    dict for {cell pin} $flop_clock_pins {
        if {$clock in [clock_names $pin]} {
            incr timed
        }
    }
    if {$timed != [llength $arrivals]} {
        error "clock_report: $clock clocks $timed flip-flops, its tree reaches [llength $arrivals]"
    }

    lassign [spread $arrivals "$clock arrivals"] earliest mean latest
    lassign [spread $levels "$clock levels"] fewest - most
    lassign [spread $gates "$clock gates"] fewest_gates - most_gates
    dict set tree_rows $clock [format "%-10s %9d %9d %9d %9d %9d %5d %5d %5d %5d" $clock \
        [dict get $counts buffers] [dict get $counts inverters] [dict get $counts gates] \
        [dict get $counts unloaded] $bist $fewest $most $fewest_gates $most_gates]
    dict set delay_rows $clock [format "%-10s %10d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set macros [get_cells -quiet -filter "is_memory == 1" *]
if {![llength $macros]} {
    error "clock_report: no SRAM macros"
}
set macro_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "name == A_CLK || name == B_CLK"] {
        if {![dict exists $macro_clock_pins [get_full_name $pin]]} {
            error "clock_report: [get_full_name $pin] is on no clock tree"
        }
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} {
    error "clock_report: no SRAM clock pins"
}

# Read data is captured by the fan-out of the port's data outputs, and the
# address, write data, mask and enables are launched by their fan-in.
set capture_rows {}
set launch_rows  {}
set leads [dict create]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    lassign [dict get $macro_clock_pins [get_full_name $pin]] clock level
    set cell  [get_cells -of_objects $pin]
    set macro [get_full_name $cell]
    set port  [string index [get_property $pin lib_pin_name] 0]
    set label [format "%-56s %s" $macro $port]
    set macro_arrival [arrival $pin]

    set outputs [get_pins -of_objects $cell -filter "name =~ ${port}_DOUT*"]
    set inputs  [get_pins -of_objects $cell -filter \
        "name =~ ${port}_ADDR* || name =~ ${port}_DIN* || name =~ ${port}_BM* || name == ${port}_MEN || name == ${port}_WEN || name == ${port}_REN"]
    set points [dict create capture {} launch {}]
    if {[llength $outputs]} {
        dict set points capture [get_fanout -from $outputs -endpoints_only -flat]
    }
    if {[llength $inputs]} {
        dict set points launch [get_fanin -to $inputs -startpoints_only -flat]
    }

    set compared 0
    dict for {kind kind_points} $points {
        lassign [port_flops $kind_points $clock $macro] flops other
        if {![llength $flops]} {
            lappend ${kind}_rows [format "%-58s %-8s %5d %8.3f %5s %5d  %s" $label $clock $level $macro_arrival \
                none $other "no flip-flop on $clock, not compared"]
            continue
        }
        lassign [spread [lmap flop $flops {arrival $flop}] "$macro $port $kind"] earliest mean latest
        lappend ${kind}_rows [format "%-58s %-8s %5d %8.3f %5d %5d %8.3f %8.3f %8.3f %+8.3f %+8.3f" \
            $label $clock $level $macro_arrival [llength $flops] $other $earliest $mean $latest \
            [expr {$earliest - $macro_arrival}] [expr {$mean - $macro_arrival}]]
        dict lappend leads "$clock $kind earliest" [expr {$earliest - $macro_arrival}]
        dict lappend leads "$clock $kind mean" [expr {$mean - $macro_arrival}]
        incr compared
    }
    if {!$compared} {
        error "clock_report: $macro port $port exchanges data with no flip-flop on $clock"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report {}
proc section {title} {
    lappend ::report "" [string repeat - 118] $title [string repeat - 118]
}

lappend report "Clock trees of [[ord::get_db_block] getName] at the $corner corner, functional constraints,\
propagated clocks, extracted parasitics."
lappend report "Arrivals are the latest rising arrivals in ns from the clock port, with the constraints' late derate."
lappend report "A positive lead means that the macro pin is clocked before the flip-flops."

section "Trees"
lappend report "Levels count the buffers, inverters and clock gates from the port to a flip-flop clock pin, and gates"
lappend report "count the clock gates among them. Unloaded counts the cells of the tree whose output drives no pin,"
lappend report "and BIST pins the SRAMs' BIST clock pins that the tree reaches."
lappend report ""
lappend report [format "%-10s %9s %9s %9s %9s %9s %11s %11s" Clock Buffers Inverters Gates Unloaded "BIST pins" Levels Gates]
lappend report [format "%-10s %9s %9s %9s %9s %9s %5s %5s %5s %5s" "" "" "" "" "" "" min max min max]
foreach clock $clocks {
    lappend report [dict get $tree_rows $clock]
}

section "Insertion delay to flip-flops"
lappend report "Skew is the latest minus the earliest arrival over all flip-flops of the clock, whether or not a path"
lappend report "joins them, so it bounds the skew of every path between flip-flops of the clock."
lappend report ""
lappend report [format "%-10s %10s %9s %9s %9s %9s" Clock Flip-flops Minimum Mean Maximum Skew]
foreach clock $clocks {
    lappend report [dict get $delay_rows $clock]
}

foreach {kind title} {
    capture "SRAM read data and its capture flip-flops"
    launch  "SRAM address, data and enables and their launch flip-flops"
} {
    section $title
    lappend report "Level counts the cells from the port to the macro pin. Lead is the flip-flops' arrival, at the"
    lappend report "earliest and at their mean, minus the macro pin's arrival. Other counts the points that are"
    lappend report "not compared, on the other clock or not a flip-flop."
    lappend report ""
    lappend report [format "%-58s %-8s %5s %8s %5s %5s %8s %8s %8s %8s %8s" "Macro port" Clock Level Arrival \
        Flops Other Earliest Mean Latest Lead Lead]
    lappend report [format "%-58s %-8s %5s %8s %5s %5s %8s %8s %8s %8s %8s" "" "" "" "" "" "" "" "" "" earliest mean]
    lappend report {*}[set ${kind}_rows]
}

section "SRAM clock lead by clock"
lappend report [format "%-10s %-10s %-9s %9s %9s" Clock Flip-flops Lead Minimum Maximum]
foreach clock $clocks {
    foreach kind {capture launch} {
        foreach reference {earliest mean} {
            if {[dict exists $leads "$clock $kind $reference"]} {
                lassign [spread [dict get $leads "$clock $kind $reference"] "$clock $kind lead"] least - most
                lappend report [format "%-10s %-10s %-9s %+9.3f %+9.3f" $clock $kind $reference $least $most]
            } else {
                lappend report [format "%-10s %-10s %-9s %19s" $clock $kind $reference "no port compared"]
            }
        }
    }
}

# written once every figure is known, so a failed session writes no report
set file $env(REPORTS)/clock_tree_$corner.txt
set out [open $file w]
puts $out [join $report \n]
close $out
foreach clock $clocks {
    puts "clock_report: $corner [dict get $delay_rows $clock]"
}
