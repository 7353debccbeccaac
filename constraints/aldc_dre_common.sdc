# ----------------------------------------------------------------------------
# aldc_dre_common.sdc : derates and clock crossings of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The flow sets ::clock_tree_built once the tree exists; sign-off reads the
# file with it set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# clk_core and clk_buf crossings
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends at the first
# stage of a two-flop synchronizer, and is bounded by one clk_core period so
# that Gray-coded pointers and their SRAM words arrive within a cycle of each
# other. Hold is meaningless across the crossing.
set crossing_delay 6.451

# data inputs of synchronizer first stages; their resets stay timed as
# resets, against the port's own budget
set sync_first [get_pins -of_objects [get_cells -hierarchical *_sync.first_stage*] -filter "name == D"]

set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_buf] -to $sync_first \
    -comment "clk_buf levels and Gray pointers into clk_core synchronizers, within one clk_core period"
set_false_path -hold -from [get_clocks clk_buf] -to $sync_first \
    -comment "no hold check on an asynchronous capture"
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to $sync_first \
    -comment "clk_core levels and Gray pointers into clk_buf synchronizers, within one clk_core period"
set_false_path -hold -from [get_clocks clk_core] -to $sync_first \
    -comment "no hold check on an asynchronous capture"

# ----------------------------------------------------------------------------
# BIST reads
# ----------------------------------------------------------------------------
# Each collar captures a read at the macro pins two BIST clock edges after
# the macro samples it. The macro's timing model has no arc from its BIST
# clock, so these paths are timed from the port clocks, which are clk_buf on
# some ports and lead the BIST clock on the others. The data path alone is
# bounded to one clk_core period, and the second period covers the BIST
# clock's arrival at the macro against its collar. The collar's assertion
# holds the cycle with no read that the second period relies on.
set macros       [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set collar_data  [get_pins -of_objects [get_cells -hierarchical *.collar.read_capture*] -filter "name == D"]

set_max_delay $crossing_delay -ignore_clock_latency -from $macros -to $collar_data \
    -comment "BIST read data into the collar capture, two clk_core periods after the read"
set_false_path -hold -from [get_clocks clk_buf] -to $collar_data \
    -comment "no hold check on clk_buf ports: the macro runs on the BIST clock in BIST"
