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
# The outline is frozen with the RTL. The frozen netlist at 58% utilization
# and an aspect of 4 gives 337 rows of 10,618 sites, as derived in the plan.
set rows  337
set sites 10618

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# With the margins below, the die width is a multiple of 12 um, so the five
# tap positions at odd tenths of it fall on the 0.005 um grid.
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

# North and south bands: ten rows between the core edge and the macro rows
# hold the stream port registers beside their pins, and carry the port
# wires along the edge to the gaps between macros. At eight rows their
# horizontal layers overflowed at the mouths of the gaps.
set band [expr {10 * $row_height}]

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
#
# Within a channel, the compare rows with their position encoder and
# readiness mask and the byte feed (label array) and the match control
# (label root) start ahead of the rest, and root ahead of array. The
# any-match tree is then cut about halfway, so that its upper levels follow
# the control to the root. The feed sends each byte to every segment, so it
# stays inside the block.
set array_pattern {^channel\[([0-9]+)\]\.unit\.encoder\.(array|pos_encoder|readiness|feed)\.}
set root_pattern  {^channel\[([0-9]+)\]\.unit\.encoder\.control\.}

set owner [dict create]
set root_seeds    {}
set array_seeds   {}
set channel_seeds {}
set shared_seeds  {}
foreach inst [$block getInsts] {
    set name [path_of $inst]
    if {[regexp $root_pattern $name -> channel]} {
        dict set owner $inst $channel.root
        lappend root_seeds $inst
    } elseif {[regexp $array_pattern $name -> channel]} {
        dict set owner $inst $channel.array
        lappend array_seeds $inst
    } elseif {[regexp $channel_pattern $name -> channel]} {
        dict set owner $inst $channel
        lappend channel_seeds $inst
    } elseif {![string match _* $name]} {
        dict set owner $inst shared
        lappend shared_seeds $inst
    }
}
set frontier [concat $root_seeds $array_seeds $channel_seeds $shared_seeds]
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

# Cell area of each label, flops at the size of the scan flops that replace
# them before placement
set label_area [dict create]
dict for {inst label} $owner {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    if {![dict exists $label_area $label]} {
        dict set label_area $label 0.0
    }
    dict set label_area $label [expr {[dict get $label_area $label] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Match array block
# ----------------------------------------------------------------------------
# The match loop runs from a row's match flag through the any-match tree to
# the root at the block's centre and back by the restart broadcast to every
# row, so its wire is about the block's half perimeter. The block fills the
# middle band between the FIFO macros, less a strip of rows along each pin
# edge that keeps the capture registers and collars against their macros,
# and is as wide as its cells need at the density below, from the centre
# strip westwards. A square of the same area would be taller than the band.
set array_density 0.75
set pin_strip     [expr {6 * $row_height}]
set root_density  0.35

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

set array_area   [dict get $label_area 0.array]
set root_area    [dict get $label_area 0.root]
set array_bottom [snap_up [expr {$south_y + $tall + $halo_y + $pin_strip}] $core_bottom $row_height]
set array_top    [snap_down [expr {$north_y - $halo_y - $pin_strip}] $core_bottom $row_height]
set array_right  [snap_down [expr {$centre - $gap / 2.0}] $core_left $site_width]
set array_width  [expr {($array_area + $root_area) / $array_density / ($array_top - $array_bottom)}]
set array_left   [snap_down [expr {$array_right - $array_width}] $core_left $site_width]
if {$array_left < $cluster_x + $wide + $halo_x} {
    error "match array ([format %.0f $array_width] um wide) does not fit beside the rebuild cluster"
}

# Root: the match control and the upper any-match tree, at a third of full
# density in a square at the block's centre, since all the tree's wires and
# the restart broadcast meet there; at half density its edges overflowed at
# global route.
set root_side   [expr {sqrt($root_area / $root_density)}]
set root_x      [expr {($array_left + $array_right) / 2.0}]
set root_y      [expr {($array_bottom + $array_top) / 2.0}]
set root_left   [snap_down [expr {$root_x - $root_side / 2.0}] $core_left $site_width]
set root_right  [snap_up [expr {$root_x + $root_side / 2.0}] $core_left $site_width]
set root_bottom [snap_down [expr {$root_y - $root_side / 2.0}] $core_bottom $row_height]
set root_top    [snap_up [expr {$root_y + $root_side / 2.0}] $core_bottom $row_height]

# box minus a box inside it, as up to four boxes
proc cut_box {box hole} {
    lassign $box left bottom right top
    lassign $hole hole_left hole_bottom hole_right hole_top
    set pieces {}
    foreach piece [list \
        [list $left $bottom $hole_left $top] \
        [list $hole_right $bottom $right $top] \
        [list $hole_left $bottom $hole_right $hole_bottom] \
        [list $hole_left $hole_top $hole_right $top]] {
        lassign $piece piece_left piece_bottom piece_right piece_top
        if {$piece_right - $piece_left > 1e-6 && $piece_top - $piece_bottom > 1e-6} {
            lappend pieces $piece
        }
    }
    return $pieces
}

proc mirror_box {box} {
    lassign $box left bottom right top
    return [list [expr {$::die_width - $right}] $bottom [expr {$::die_width - $left}] $top]
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
# The shared logic sits outside all regions: the register block at the
# west edge below the rebuild cluster, beside its pins, and the BIST
# controller and flush exchange in a strip at the centre. Both are one gap
# wide, which holds about 1,000 cells at half density. Channel 1's boxes
# mirror channel 0's.
set register_top [expr {$index_y - $halo_y}]
set half_box     [list [expr {$core_left + $gap}] $core_bottom [expr {$centre - $gap / 2.0}] $core_top]
set register_box [list $core_left $register_top [expr {$core_left + $gap}] $core_top]
set array_box    [list $array_left $array_bottom $array_right $array_top]
set root_box     [list $root_left $root_bottom $root_right $root_top]

set west_boxes [dict create \
    channel [concat [cut_box $half_box $array_box] [list $register_box]] \
    array   [cut_box $array_box $root_box] \
    root    [list $root_box]]

foreach channel {0 1} {
    dict for {part list} $west_boxes {
        set name [expr {$part eq "channel" ? "channel_$channel" : "channel_${channel}_$part"}]
        set label [expr {$part eq "channel" ? $channel : "$channel.$part"}]
        if {$channel == 1} {
            if {$part eq "channel"} {
                set list [cut_box [mirror_box $half_box] [mirror_box $array_box]]
            } else {
                set list [lmap box $list {mirror_box $box}]
            }
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $list {
            lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
            odb::dbBox_create $region $left $bottom $right $top
        }
        set members 0
        dict for {inst owner_label} $owner {
            if {$owner_label eq $label} {
                $region addInst $inst
                incr members
            }
        }
        puts "floorplan: region $name holds $members cells"
    }
}
puts "floorplan: [llength [lsearch -all [dict values $owner] shared]] shared cells outside the regions"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin stands where the abstract of release 1.0 puts it, so that
# the block drops into the chip in its place. That release planned them from
# the data flow: stream pins over their own macros, grouped by channel, with
# channel 1's groups mirroring channel 0's; the record and output pins over
# the gap between the two banks of their FIFO, and the rebuild pins over the
# gap beside the rebuild cluster, whose wires go down those gaps to the
# macros' pin edges; and the shared pins on the west edge. The pin placer's
# order within each group follows the netlist, and it moved 224 pins when the
# RTL changed.
set pin_reference [open $env(PIN_REFERENCE)]
set pinned 0
foreach line [split [read $pin_reference] "\n"] {
    if {![regexp {^PIN (\S+) PORT 1 (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
    if {$name in {VDD VSS}} continue
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr pinned
}
close $pin_reference
if {$pinned != [llength [get_ports *]]} {
    error "floorplan: $pinned pins in $env(PIN_REFERENCE), against [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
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
puts $report [format "%-22s %12.2f" "array cell area um2"  [expr {$array_area + $root_area}]]
puts $report [format "%-22s %12.2f" "array width um"       [expr {$array_right - $array_left}]]
puts $report [format "%-22s %12.2f" "array height um"      [expr {$array_top - $array_bottom}]]
puts $report [format "%-22s %12.2f" "array density pct"    [expr {100 * ($array_area + $root_area) / (($array_right - $array_left) * ($array_top - $array_bottom))}]]
puts $report [format "%-22s %12.2f" "root side um"         [expr {$root_right - $root_left}]]
puts $report [format "%-22s %12.2f %10.2f" "root centre um" $root_x $root_y]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %10.2f %10.2f %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
}
close $report

write_db  $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
