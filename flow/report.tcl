# ----------------------------------------------------------------------------
# report.tcl : slow-corner timing and congestion of a placed step
# ----------------------------------------------------------------------------

read_db $env(FLOW_IN).odb
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
set mode $env(MODE)
read_sdc $env(SDC_[string toupper $mode])
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set file  $env(REPORTS)/timing_$mode.txt
set out   [open $file w]

proc section {title} {
    puts $::out ""
    puts $::out [string repeat - 78]
    puts $::out $title
    puts $::out [string repeat - 78]
}

proc path_line {path_end} {
    return [format "%9.3f  %-44s  %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
section "Mode $mode, slow corner, ideal clocks, placement parasitics"
puts $out [format "%-24s %9.3f" "worst setup slack ns" [sta::worst_slack -max]]
puts $out [format "%-24s %9.3f" "total negative slack ns" [sta::total_negative_slack -max]]
foreach clock [all_clocks] {
    set slacks [lmap path_end [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        get_property $path_end slack
    }]
    if {[llength $slacks]} {
        puts $out [format "%-24s %9.3f" "worst to [get_name $clock] ns" [tcl::mathfunc::min {*}$slacks]]
    }
}

# ----------------------------------------------------------------------------
# Match loop
# ----------------------------------------------------------------------------
# match flags of the compare rows, through the any-match reduction and the
# restart broadcast back to themselves
set match_flags [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *row.match*]
section "Match loop ([llength $match_flags] flags)"
foreach path_end [find_timing_paths -path_delay max -from $match_flags -to $match_flags -group_path_count 5] {
    puts $out [path_line $path_end]
}

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------
section "SRAM read paths, worst through each macro port"
set macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
foreach macro [lsort $macros] {
    set label [string map {\\ ""} $macro]
    foreach port {A B} {
        set pins [get_pins -quiet "$macro/${port}_DOUT*"]
        if {![llength $pins]} continue
        set worst [find_timing_paths -path_delay max -through $pins -group_path_count 1]
        if {[llength $worst]} {
            puts $out [format "%-52s %s %s" $label $port [path_line [lindex $worst 0]]]
        } else {
            puts $out [format "%-52s %s %9s" $label $port "untimed"]
        }
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
section "Worst endpoints"
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
foreach path_end [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $worst] 0 29] {
    puts $out [path_line $path_end]
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -allow_congestion -verbose -congestion_report_file $env(REPORTS)/congestion.rpt
}
