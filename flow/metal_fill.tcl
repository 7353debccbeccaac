# ----------------------------------------------------------------------------
# metal_fill.tcl : metal fill rules for the ECO and fill stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# The fill tool tries the shapes in order and turns each one so that its
# length lies in the layer's routing direction. Every shape keeps the kit's
# filler limits, 1 um to 5 um on each side (Metal(n):filler in the SG13G2
# layout rules), and 4 um2 of area. The wide shapes fill open ground more
# densely, and the narrow shapes fit the gaps between routed wires. With only
# 5 by 2, 2 by 2 and 4 by 1 um, Metal2 and Metal3 stayed under the 35% global
# density (run r21).
#   length (um)  width (um)
set lower_fill_shapes {
    {5           5}
    {5           4}
    {5           3}
    {4           4}
    {5           2}
    {4           2}
    {3           2}
    {2           2}
    {2.5         1.6}
    {2.9         1.4}
    {3.4         1.2}
    {5           1}
    {4           1}
}

# ----------------------------------------------------------------------------
# Rules by layer
# ----------------------------------------------------------------------------
# Spaces are the kit's filler minimums. Fill keeps its space to metal from the
# outline as well, so that a neighbour's metal at the abutting edge meets the
# rule. TopMetal2 belongs to the chip and is left empty.
#   layer      shapes                       space to fill  space to metal
set fill_rules [dict create \
    Metal1     [list $lower_fill_shapes     0.42           0.42] \
    Metal2     [list $lower_fill_shapes     0.42           0.42] \
    Metal3     [list $lower_fill_shapes     0.42           0.42] \
    Metal4     [list $lower_fill_shapes     0.42           0.42] \
    Metal5     [list $lower_fill_shapes     0.42           0.42] \
    TopMetal1  [list {{10 5} {5 5}}         3.0            3.0]]

# The fill tool takes its rules from a file, written beside the stage's
# database.
proc metal_fill {rules_file} {
    set entries {}
    dict for {layer rule} $::fill_rules {
        lassign $rule shapes to_fill to_metal
        set lengths [lmap shape $shapes {lindex $shape 0}]
        set widths [lmap shape $shapes {lindex $shape 1}]
        lappend entries [format {"%s": {"name": "%s", "space_to_outline": %s, "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $layer $layer $to_metal [join $lengths ", "] [join $widths ", "] $to_fill $to_metal]
    }
    set out [open $rules_file w]
    puts $out "{\"layers\": {\n    [join $entries ",\n    "]\n}}"
    close $out
    density_fill -rules $rules_file
}

proc remove_metal_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}
