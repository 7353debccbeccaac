# ----------------------------------------------------------------------------
# fill.tcl : metal fill on the repaired database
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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
metal_fill $env(FLOW_OUT)_rules.json

# ----------------------------------------------------------------------------
# Fill per layer
# ----------------------------------------------------------------------------
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($units * $units)}]
set shapes [dict create]
set areas [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr shapes $layer
    if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$box dx]) * [$box dy] / ($units * $units)}]
}
foreach layer [dict keys $::fill_rules] {
    if {![dict exists $shapes $layer]} {
        error "fill: no fill on $layer"
    }
    puts [format "fill: %-10s %7d shapes %9.0f um2 %6.2f%% of the die" $layer \
        [dict get $shapes $layer] [dict get $areas $layer] [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}

# ----------------------------------------------------------------------------
# Timing with the fill
# ----------------------------------------------------------------------------
# The flow's extraction counts the coupling to the fill, which the sign-off
# extraction leaves out, so the fill's cost in slack is seen here.
extract
timing_line fill "with metal fill"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
