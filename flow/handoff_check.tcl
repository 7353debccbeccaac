# ----------------------------------------------------------------------------
# handoff_check.tcl : link and port timing of the hand-off netlist
# ----------------------------------------------------------------------------

set top    $env(TOP)
set corner $env(CORNER)

# The results are written under a temporary name and renamed at the end, so
# that a failed session leaves no file that make would take as up to date.
set result $env(FLOW_OUT)_$corner.txt
set out    [open $result.new w]
puts $out "corner $corner"

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
# Only the kit's Liberty files are read, as at the top, and a cell that none
# of them holds stops the session instead of becoming an empty box.
foreach lib $env([string toupper $corner]_LIBS) {
    read_liberty $lib
    puts $out "liberty $lib"
}
read_verilog $env(FLOW_IN).v
if {![link_design -no_black_boxes $top]} {
    error "handoff_check: $top does not link from the kit's Liberty files"
}

set cells      [get_cells *]
set unresolved 0
foreach cell $cells {
    if {[get_property $cell liberty_cell] eq ""} {
        incr unresolved
    }
}
puts $out [format "link %d cells %d unresolved" [llength $cells] $unresolved]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $env(FLOW_IN)_$corner.spef

# A driver without parasitics fails only where its net reaches a load. Tie
# cells and unused macro outputs drive nets with no load, which the
# extraction leaves out.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set loaded   0
set dangling 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "handoff_check: no pin or port $name of the annotation report"
    }
    set net   [get_nets -quiet -of_objects $driver]
    set loads {}
    if {[llength $net]} {
        set loads [concat \
            [get_pins -quiet -of_objects $net -filter "direction != output"] \
            [get_ports -quiet -of_objects $net -filter "direction != input"]]
    }
    if {[llength $loads]} {
        incr loaded
    } else {
        incr dangling
    }
}
puts $out [format "parasitics %d unannotated_loaded %d unannotated_dangling" $loaded $dangling]

# ----------------------------------------------------------------------------
# Constraints of the timing model
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc -mode func $env(HANDOFF_SDC)

puts $out [format "slack setup %.3f hold %.3f" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------
# The model's input constraint is the path delay from the port, taken at 0,
# to the register, less the capture clock's latency, plus the register's
# setup time (or its hold time, and the difference the other way round). Its
# clock-to-output delay is the port's arrival after the launching edge. No
# clock uncertainty enters either.
proc input_arc {port clock rise_fall check} {
    set delay [dict get {setup max hold min} $check]
    set worst ""
    foreach path_end [find_timing_paths -${rise_fall}_from $port -path_delay $delay \
                          -group_path_count 10000 -endpoint_path_count 1] {
        if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} continue
        set start   [lindex [get_property $path_end points] 0]
        set data    [expr {1e9 * [$path_end data_arrival_time] - [get_property $start arrival]}]
        set latency [expr {1e9 * [$path_end target_clk_delay]}]
        set margin  [expr {1e9 * [$path_end margin]}]
        set value   [expr {$check eq "setup" ? $data - $latency + $margin : $latency + $margin - $data}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Several registers may launch to one port, each with its own reconvergence
# credit, so every path is taken and not only the one of least slack.
proc output_arc {port clock rise_fall side} {
    set delay [dict get {late max early min} $side]
    set edge  [expr {1e9 * [lindex [[lindex [get_clocks $clock] 0] waveform] 0]}]
    set worst ""
    foreach path_end [find_timing_paths -${rise_fall}_to $port -path_delay $delay \
                          -group_path_count 10000 -endpoint_path_count 10000] {
        if {[get_name [$path_end startpoint_clock]] ne $clock} continue
        set value [expr {1e9 * [$path_end data_arrival_time] - $edge}]
        if {$worst eq "" || ($side eq "late" ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# one path of each interface
#   interface   port            clock
set interfaces {
    record      {rec_data[0]}   clk_buf
    rebuild     {rbd_data[0]}   clk_buf
    compressed  {cmp_data[0]}   clk_buf
    register    {reg_wdata[0]}  clk_core
    register    {reg_rdata[0]}  clk_core
}

# arcs, with the slews and load at which the model is read
set arcs {}
foreach {interface name clock} $interfaces {
    set port       [get_ports $name]
    set clock_slew [get_property [lindex [get_property [get_clocks $clock] sources] 0] slew_max_rise]
    if {[get_property $port direction] eq "input"} {
        set kinds {setup hold}
        set slew  [get_property $port slew_max_rise]
        set load  0.0
    } else {
        set kinds {late early}
        set slew  0.0
        set load  [expr {1e12 * [sta::port_ext_pin_cap $port max]}]
    }
    foreach kind $kinds {
        foreach rise_fall {rise fall} {
            lappend arcs [list $interface $name $clock $kind $rise_fall $slew $clock_slew $load]
        }
    }
}

proc time_arcs {arcs} {
    set values {}
    foreach arc $arcs {
        lassign $arc interface name clock kind rise_fall
        if {$kind in {setup hold}} {
            set value [input_arc [get_ports $name] $clock $rise_fall $kind]
        } else {
            set value [output_arc [get_ports $name] $clock $rise_fall $kind]
        }
        if {$value eq ""} {
            error "handoff_check: no $kind path of $name on $clock"
        }
        lappend values $value
    }
    return $values
}

# Every arc of the model carries the block's derates. Each is also timed
# without them, so that a model arc left nominal is told from one that is
# off for another reason.
set derated [time_arcs $arcs]
unset_timing_derate
set nominal [time_arcs $arcs]

foreach arc $arcs value $derated bare $nominal {
    lassign $arc interface name clock kind rise_fall slew clock_slew load
    puts $out [format "arc %-10s %-13s %-8s %-5s %-4s %9.5f nominal %9.5f slew %.5f clock_slew %.5f load %.5f" \
        $interface $name $clock $kind $rise_fall $value $bare $slew $clock_slew $load]
}

puts $out "end"
close $out
file rename -force $result.new $result
