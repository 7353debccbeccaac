# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and channel regions
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# instance path without the escapes of its bus indexes
proc path_of {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at 58% and is four
# times as long as it is high.
set utilization 0.58
set aspect      4.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites       [expr {round($aspect * $rows * $row_height / $site_width)}]

# The die is a whole number of sites with the margins below; its width is
# made a multiple of 12 um so that the five tap positions at odd tenths of it
# fall on the 0.005 um grid.
set sites       [expr {25 * round(($sites + 32) / 25.0) - 32}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Two rows and sixteen sites of margin keep the pins clear of the rows and
# leave both on the routing tracks.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Metal1 to Metal5 take the cells' own grid, which the technology's pitches
# miss; the top layers keep the technology's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch  [um [$tech_layer getPitch]]
    set offset [um [$tech_layer getOffset]]
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
set centre      [expr {$die_width / 2.0}]

# ----------------------------------------------------------------------------
# Macro geometry
# ----------------------------------------------------------------------------
# Halos: two rows and sixteen sites round every macro keep cells off the
# pin access of its bottom edge and off its Metal4 supply stripes.
set halo_x [expr {16 * $site_width}]
set halo_y [expr {2 * $row_height}]

# North and south bands: eight rows between the core edge and the macro rows
# hold the stream port registers beside their pins, and carry the port
# wires along the edge to the gaps between macros.
set band [expr {8 * $row_height}]

# Facing channel: two macros whose pin edges face each other share about 100
# registers (7,000 um2, 17 um of rows at 60%) and about 300 wires that run
# along the channel on Metal3 and Metal5 (90 um at 70% use), so 32 rows.
# Their 400 tied pins get tie cells at the pins.
set facing [expr {32 * $row_height}]

# Gaps between macros of one row: about 100 port and control wires run
# north to south on Metal2 and Metal4 (35 um at 70% use), plus both halos.
set gap [expr {160 * $site_width}]

# The rebuild stream comes down beside the rebuild cluster and meets the
# decoder's reads of the record banks there, so that gap is twice as wide.
set cluster_gap [expr {2 * $gap}]

set two_port    [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set one_port    [[ord::get_db] findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set wide        [um [$two_port getWidth]]
set tall        [um [$two_port getHeight]]
set index_tall  [um [$one_port getHeight]]

# Rebuild cluster stack, flush with the north edge: bank 0 and bank 1 face
# each other across the decoder, bank 1 and the shadow history stand back to
# back, the shadow history and the record index face each other across the
# refill logic. A band of rows above the cluster would draw decoder logic
# away from the banks' pins.
set cluster_height [expr {3 * $tall + $index_tall + 2 * $facing + 2 * $halo_y}]
if {$cluster_height > $core_height - $band} {
    error "rebuild cluster ($cluster_height um) does not fit a core of $core_height um"
}
if {$core_left + 3 * $wide + $cluster_gap + $gap > $centre - $gap / 2.0} {
    error "a channel's macros do not fit half of a core of $core_width um"
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

# West channel, counted from the core's west edge; pin edges per orientation:
# R0 faces south, MX faces north.
set north_y   [snap_down [expr {$core_top - $band - $tall}] $core_bottom $row_height]
set south_y   [expr {$core_bottom + $band}]
set cluster_y [snap_down [expr {$core_top - $tall}] $core_bottom $row_height]
set bank1_y   [snap_down [expr {$cluster_y - $facing - $tall}] $core_bottom $row_height]
set shadow_y  [snap_down [expr {$bank1_y - $halo_y - $tall}] $core_bottom $row_height]
set index_y   [snap_down [expr {$shadow_y - $facing - $index_tall}] $core_bottom $row_height]
set cluster_x $core_left
set record_x  [list [expr {$cluster_x + $wide + $cluster_gap}] [expr {$cluster_x + 2 * $wide + $cluster_gap + $gap}]]

# role: {x y orientation} in the west channel
set west_places [dict create \
    rebuild_0 [list $cluster_x $cluster_y R0] \
    rebuild_1 [list $cluster_x $bank1_y MX] \
    shadow    [list $cluster_x $shadow_y R0] \
    index     [list $cluster_x $index_y MX] \
    record_0  [list [lindex $record_x 0] $north_y R0] \
    record_1  [list [lindex $record_x 1] $north_y R0] \
    output_0  [list [lindex $record_x 0] $south_y MX] \
    output_1  [list [lindex $record_x 1] $south_y MX]]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Macros are found by master and told apart by their instance path: channel
# index, then the memory and bank.
set channel_pattern {^channel\[([0-9]+)\]\.}
set role_patterns {
    record_0  {(record|rec)[^.]*fifo.*bank[^.]*0}
    record_1  {(record|rec)[^.]*fifo.*bank[^.]*1}
    rebuild_0 {(rebuild|rbd)[^.]*fifo.*bank[^.]*0}
    rebuild_1 {(rebuild|rbd)[^.]*fifo.*bank[^.]*1}
    output_0  {(output|out|cmp)[^.]*fifo.*bank[^.]*0}
    output_1  {(output|out|cmp)[^.]*fifo.*bank[^.]*1}
    shadow    {shadow}
    index     {index}
}

# Channel 1 is channel 0 mirrored about the die's centre line.
set mirror {R0 MY MX R180}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [path_of $inst]
    if {![regexp $channel_pattern $name -> channel]} {
        error "macro $name belongs to no channel"
    }
    set role ""
    dict for {candidate pattern} $role_patterns {
        if {[regexp $pattern $name]} {
            set role $candidate
            break
        }
    }
    if {$role eq ""} {
        error "macro $name has no place in the floorplan"
    }
    lassign [dict get $west_places $role] x y orientation
    if {$channel == 1} {
        set width [um [[$inst getMaster] getWidth]]
        set x [expr {$die_width - $x - $width}]
        set orientation [dict get $mirror $orientation]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
puts "floorplan: $placed macros placed"

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Channel regions
# ----------------------------------------------------------------------------
# Synthesis names registers, clock gates and macros by their path, but not
# the logic between them. Each unnamed cell joins the owner of the nearest
# named cell, found breadth first over signal nets; clock, reset and other
# nets of more than 32 pins are not followed. Channel cells go first in each
# step, so that a gate as near to a BIST collar as to the BIST controller
# stays beside the collar. Cells of the shared logic get no region.
set owner [dict create]
set frontier {}
set shared_seeds {}
foreach inst [$block getInsts] {
    set name [path_of $inst]
    if {[regexp $channel_pattern $name -> channel]} {
        dict set owner $inst $channel
        lappend frontier $inst
    } elseif {![string match _* $name]} {
        dict set owner $inst shared
        lappend shared_seeds $inst
    }
}
set frontier [concat $frontier $shared_seeds]
set followed [dict create]
while {[llength $frontier]} {
    set next {}
    set next_shared {}
    foreach inst $frontier {
        set label [dict get $owner $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $followed $net]} continue
            dict set followed $net 1
            if {[$net getITermCount] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![dict exists $owner $neighbour]} {
                    dict set owner $neighbour $label
                    if {$label eq "shared"} {
                        lappend next_shared $neighbour
                    } else {
                        lappend next $neighbour
                    }
                }
            }
        }
    }
    set frontier [concat $next $next_shared]
}

# The shared logic sits outside both regions: the register block at the
# west edge below the rebuild cluster, beside its pins, and the BIST
# controller and flush exchange in a strip at the centre. Both are one gap
# wide, which holds about 1,000 cells at half density.
set register_top [expr {$index_y - $halo_y}]
set boxes [dict create \
    0 [list [list [expr {$core_left + $gap}] $core_bottom [expr {$centre - $gap / 2.0}] $core_top] \
            [list $core_left $register_top [expr {$core_left + $gap}] $core_top]] \
    1 [list [list [expr {$centre + $gap / 2.0}] $core_bottom $core_right $core_top]]]

dict for {channel list} $boxes {
    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType INCLUSIVE
    foreach box $list {
        lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
    }
    set members 0
    dict for {inst label} $owner {
        if {$label eq $channel} {
            $region addInst $inst
            incr members
        }
    }
    puts "floorplan: region channel_$channel holds $members cells"
}
puts "floorplan: [llength [lsearch -all [dict values $owner] shared]] shared cells outside the regions"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Stream pins sit over their own macros, grouped by channel; channel 1's
# groups mirror channel 0's. The rebuild pins sit over the gap beside the
# rebuild cluster, which their wires go down, since the cluster reaches the
# north edge. Shared pins are on the west edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc bits_of_channel {names channel} {
    set kept {}
    foreach name $names {
        if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
            set base $name
            set bit 0
        }
        set width [expr {[llength [get_ports "$base*"]]}]
        if {$width == 1 || $bit * 2 / $width == $channel} {
            lappend kept $name
        }
    }
    return $kept
}

set stream_groups [dict create \
    rebuild [list top    [port_names {rbd_*}] [expr {$cluster_x + $wide}] [expr {$cluster_x + $wide + $cluster_gap}]] \
    record  [list top    [port_names {rec_*}] [lindex $record_x 0] [expr {[lindex $record_x 1] + $wide}]] \
    output  [list bottom [port_names {cmp_*}] [lindex $record_x 0] [expr {[lindex $record_x 1] + $wide}]]]

foreach channel {0 1} {
    dict for {group spec} $stream_groups {
        lassign $spec edge names left right
        if {$channel == 1} {
            lassign [list [expr {$die_width - $right}] [expr {$die_width - $left}]] left right
        }
        set_io_pin_constraint -pin_names [bits_of_channel $names $channel] \
            -region "$edge:[format %.2f $left]-[format %.2f $right]"
    }
}

set west_pins [port_names {clk_* rst_* reg_* scan_* test_mode}]
set_io_pin_constraint -pin_names $west_pins \
    -region "left:[format %.2f [expr {$core_bottom + $band}]]-[format %.2f [expr {$index_y - $halo_y}]]"

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $env(REPORTS)/floorplan.txt w]
puts $report [format "%-22s %12.2f" "cell area um2"        $cell_area]
puts $report [format "%-22s %12.2f" "macro area um2"       $macro_area]
puts $report [format "%-22s %12.2f" "core width um"        $core_width]
puts $report [format "%-22s %12.2f" "core height um"       $core_height]
puts $report [format "%-22s %12.2f" "die width um"         $die_width]
puts $report [format "%-22s %12.2f" "die height um"        $die_height]
puts $report [format "%-22s %12.2f" "utilization pct"      [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %12.2f" "halo x um"            $halo_x]
puts $report [format "%-22s %12.2f" "halo y um"            $halo_y]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %10.2f %10.2f %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
}
close $report

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
