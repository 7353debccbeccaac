# ----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone hand-off constraints and their timing check
# ----------------------------------------------------------------------------

set step $env(HANDOFF_STEP)
set top  $env(TOP)

if {$step eq "sdc"} {

    # ------------------------------------------------------------------------
    # Layout at three corners
    # ------------------------------------------------------------------------
    # The session reads the constraints as the timing reports of the fill
    # stage do: three scenes, extracted wires, and the constraints read again
    # after extraction, so the port budgets land on the same reference pins.
    read_db $env(FLOW_IN).odb
    foreach lib [concat $env(SLOW_LIBS) $env(TYP_LIBS) $env(FAST_LIBS)] {
        read_liberty $lib
    }
    set mode $env(MODE)
    set sdc  $env(SDC_[string toupper $mode])
    set ::clock_tree_built 1
    set globals [info globals]
    read_sdc -mode $mode $sdc
    foreach corner {slow typ fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $env([string toupper $corner]_LIBS)
    }
    extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc -mode $mode $sdc
    set sdc_variables [lmap name [info globals] {expr {$name in $globals ? [continue] : $name}}]

    set resolved $env(HANDOFF_RUN)/resolved_${mode}
    write_sdc -mode $mode ${resolved}_project.sdc

    # ------------------------------------------------------------------------
    # Port budgets as plain commands
    # ------------------------------------------------------------------------
    # Each set_input_delay and set_output_delay of the budget section is
    # recorded with its clock, reference pin and ports named, in place of
    # being applied again.
    set bus_widths [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
            dict incr bus_widths $bus
        }
    }

    proc port_names {ports} {
        set bits [dict create]
        set names {}
        foreach port $ports {
            set name [get_full_name $port]
            if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
                dict lappend bits $bus $name
            } else {
                lappend names $name
            }
        }
        dict for {bus members} $bits {
            if {[llength [lsort -unique $members]] == [dict get $::bus_widths $bus]} {
                lappend names "$bus\[*\]"
            } else {
                lappend names {*}$members
            }
        }
        return [lsort -dictionary $names]
    }

    proc record_delay {command args} {
        set ports [lindex $args end]
        set options [lrange $args 0 end-1]
        set words [list $command]
        set reference {}
        for {set index 0} {$index < [llength $options]} {incr index} {
            set word [lindex $options $index]
            switch -- $word {
                -clock {
                    lappend words $word [get_name [get_clocks [lindex $options [incr index]]]]
                }
                -reference_pin {
                    set reference "$word \[get_pins {[get_full_name [lindex $options [incr index]]]}\]"
                }
                -max - -min - -rise - -fall - -add_delay - -clock_fall {
                    lappend words $word
                }
                default {
                    if {![string is double -strict $word]} {
                        error "handoff: $command option $word is not resolved"
                    }
                    lappend words $word
                }
            }
        }
        if {![llength $ports]} {
            return
        }
        set lines [list [join $words]]
        if {$reference ne ""} {
            lappend lines "    $reference"
        }
        set line "    \[get_ports {"
        foreach name [port_names $ports] {
            if {[string length $line] + [string length $name] > 76} {
                lappend lines [string trimright $line]
                set line "        "
            }
            append line [expr {[string index $line end] in {\{ " "} ? "" : " "}] $name
        }
        lappend lines "$line}\]"
        lappend ::budget_lines [join $lines " \\\n"]
    }

    # ------------------------------------------------------------------------
    # Hand-off text
    # ------------------------------------------------------------------------
    # The project's text is kept line by line. The common file is inlined at
    # its source line, the clock-tree condition becomes a plain
    # set_propagated_clock, and the delay commands after the helper's source
    # line, with the Tcl that feeds them, are replaced by the budgets they set.
    set layout_sum [lindex [exec sha256sum $env(FLOW_IN).odb] 0]
    set insertion [list \
        "# Resolved on the layout of stage $env(STAGE) ([file tail $env(FLOW_IN)].odb, sha256 [string range $layout_sum 0 11])" \
        "# with extracted wires at the slow, typical and fast corners. Each budget" \
        "# counts from its clock's arrival at the register clock pin nearest the" \
        "# tree's mean arrival, so the pins hold for this layout only."]
    set propagated [list \
        "# The views are of the routed layout, so its clocks are propagated." \
        "set_propagated_clock \[all_clocks\]"]

    proc handoff_lines {file skip_banner} {
        set channel [open $file]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        if {$skip_banner} {
            set lines [lrange $lines [expr {[lsearch -exact $lines ""] + 1}] end]
        }

        set out {}
        set comments {}
        set command ""
        set resolving 0
        foreach line $lines {
            if {$command eq "" && [string match "#*" [string trim $line]]} {
                lappend comments $line
                continue
            }
            if {$command eq "" && [string trim $line] eq ""} {
                lappend out {*}$comments $line
                set comments {}
                continue
            }
            append command $line \n
            if {![info complete $command]} {
                continue
            }
            regexp {^\s*(\S+)} $command -> name

            if {$name eq "source" && [regexp {(\S+\.sdc)\]?\s*$} $command -> sourced]} {
                lappend out {*}$comments {*}[handoff_lines [file join [file dirname $file] [file tail $sourced]] 1]
            } elseif {$name eq "source"} {
                lappend out {*}$comments {*}$::insertion
                set resolving 1
            } elseif {$name eq "if" && [string match "*clock_tree_built*" $command]} {
                lappend out {*}$::propagated
            } elseif {$resolving && $name ni {set_input_delay set_output_delay set lappend incr for foreach}} {
                lappend out {*}$comments {*}[split [string trimright $command \n] \n]
            } elseif {$resolving} {
                set ::budget_lines {}
                namespace eval ::budget $command
                lappend out {*}$comments {*}$::budget_lines
            } else {
                lappend out {*}$comments {*}[split [string trimright $command \n] \n]
            }
            set comments {}
            set command ""
        }
        if {$command ne ""} {
            error "handoff: $file ends inside a command"
        }
        return [concat $out $comments]
    }

    # delay commands that only record
    namespace eval ::budget {
        proc set_input_delay  {args} { record_delay set_input_delay  {*}$args }
        proc set_output_delay {args} { record_delay set_output_delay {*}$args }
    }
    set text [join [handoff_lines $sdc 0] \n]
    regsub -all {\n\n\n+} $text "\n\n" text

    foreach word {source /opt {info script} at_mean_arrival mean_clock_arrival clock_tree_built \{*\}} {
        if {[string first $word $text] >= 0} {
            error "handoff: '$word' left in the $mode constraints"
        }
    }
    set file $env(FLOW_OUT)_$mode.sdc
    set channel [open $file.new w]
    puts $channel $text
    close $channel

    # ------------------------------------------------------------------------
    # Same constraints
    # ------------------------------------------------------------------------
    # The written file is read into a mode of its own, and both modes must
    # write the same constraints. The variables that the project's files set
    # are dropped first, as a fresh session would not have them.
    proc written_commands {file} {
        set channel [open $file]
        set text [string map [list "\\\n" " "] [read $channel]]
        close $channel
        set commands {}
        foreach line [split $text \n] {
            if {[string trim $line] ne "" && ![string match "#*" $line]} {
                lappend commands [regsub -all {\s+} [string trim $line] " "]
            }
        }
        return [lsort $commands]
    }

    foreach name $sdc_variables {
        unset -nocomplain ::$name
    }
    read_sdc -mode ${mode}_handoff $file.new
    write_sdc -mode ${mode}_handoff ${resolved}_handoff.sdc
    set project [written_commands ${resolved}_project.sdc]
    set handoff [written_commands ${resolved}_handoff.sdc]
    if {$project ne $handoff} {
        set missing [lmap command $project {expr {$command in $handoff ? [continue] : $command}}]
        set extra   [lmap command $handoff {expr {$command in $project ? [continue] : $command}}]
        error "handoff: $file.new differs from $sdc on this layout,\
            [llength $missing] commands missing (first: [lindex $missing 0]),\
            [llength $extra] added (first: [lindex $extra 0])"
    }
    puts "handoff: $mode constraints written, [llength $project] commands as the project's"
    file rename -force $file.new $file

} elseif {$step eq "measure"} {

    # ------------------------------------------------------------------------
    # Hand-off views alone
    # ------------------------------------------------------------------------
    set corner $env(CORNER)
    set libs   $env([string toupper $corner]_LIBS)
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $env(FLOW_IN).v
    link_design $top

    set modes $env(MODES)
    foreach mode $modes {
        read_sdc -mode $mode $env(FLOW_IN)_$mode.sdc
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    read_spef $env(FLOW_IN)_$corner.spef

    # ------------------------------------------------------------------------
    # Worst slacks
    # ------------------------------------------------------------------------
    set lines {}
    foreach mode $modes {
        set scene [sta::find_scene ${mode}_$corner]
        foreach {delay label} {max setup min hold} {
            set slack [expr {1e9 * [sta::worst_slack_scene $scene $delay]}]
            if {abs($slack) > 1e3} {
                error "handoff: $mode $corner has no $label check"
            }
            lappend lines [format "%s %s %s %.4f" $mode $corner $label $slack]
        }
    }
    set channel [open $env(FLOW_OUT).txt w]
    puts $channel [join $lines \n]
    close $channel

} elseif {$step eq "compare"} {

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    # The flow's figures are rounded to the picosecond, so the hand-off
    # figures are too before they are compared.
    set tolerance 0.005
    set modes   $env(MODES)
    set corners $env(CORNERS)
    set slacks  [dict create]
    foreach mode $modes {
        set file $env(REFERENCE)_$mode.txt
        if {![file exists $file]} {
            continue
        }
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^worst (setup|hold) slack (\S+) ns\s+(-?\d+\.\d+)$} $line -> label corner slack]} {
                dict set slacks $mode $corner $label flow $slack
            }
        }
        close $channel
    }
    foreach corner $corners {
        set file $env(FLOW_IN)_$corner.txt
        if {![file exists $file]} {
            continue
        }
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            if {![regexp {^(\S+) (\S+) (setup|hold) (-?\d+\.\d+)$} $line -> mode slack_corner label slack]} {
                error "handoff: unreadable line '$line' in $file"
            }
            dict set slacks $mode $slack_corner $label handoff $slack
        }
        close $channel
    }

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    set failures {}
    set rows [list \
        "Worst slack (ns) of the hand-off views against the flow's timing reports of stage fill," \
        "tolerance $tolerance ns" \
        "" \
        [format "%-6s %-6s %10s %9s %11s %10s %9s %11s  %s" mode corner "setup flow" hand-off difference \
            "hold flow" hand-off difference result]]
    foreach mode $modes {
        foreach corner $corners {
            set row [format "%-6s %-6s" $mode $corner]
            set result pass
            foreach label {setup hold} {
                set figures {}
                foreach source {flow handoff} {
                    if {[dict exists $slacks $mode $corner $label $source]} {
                        lappend figures [dict get $slacks $mode $corner $label $source]
                    } else {
                        lappend figures missing
                        lappend failures "$mode $corner $label: no $source figure"
                        set result FAIL
                    }
                }
                lassign $figures flow handoff
                if {"missing" in $figures} {
                    append row [format " %10s %9s %11s" $flow $handoff -]
                    continue
                }
                set handoff [expr {round($handoff * 1000) / 1000.0}]
                set difference [expr {round(($handoff - $flow) * 1000) / 1000.0}]
                if {abs($difference) > $tolerance} {
                    lappend failures [format "%s %s %s: hand-off %.3f against flow %.3f" $mode $corner $label $handoff $flow]
                    set result FAIL
                }
                append row [format " %10.3f %9.3f %11.3f" $flow $handoff $difference]
            }
            lappend rows "$row  $result"
        }
    }
    set table [join $rows \n]
    puts $table

    # A failed check writes its table to a file of its own and leaves no
    # report, so make runs it again.
    file delete $env(FLOW_OUT).txt $env(FLOW_OUT)_failed.txt
    set file [expr {[llength $failures] ? "$env(FLOW_OUT)_failed.txt" : "$env(FLOW_OUT).txt"}]
    set channel [open $file w]
    puts $channel $table
    close $channel
    if {[llength $failures]} {
        error "handoff: [llength $failures] figures off by more than $tolerance ns or missing, see $file: [join $failures {; }]"
    }

} else {
    error "handoff: unknown step $step"
}
