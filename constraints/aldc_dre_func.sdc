# ----------------------------------------------------------------------------
# aldc_dre_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 6.451 [get_ports clk_core]
create_clock -name clk_buf  -period 7.518 [get_ports clk_buf]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_buf]
set_clock_uncertainty -hold  0.05 [get_clocks clk_buf]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# shift paths off in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates and reset synchronizers in functional use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] aldc_dre_common.sdc]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_buf}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# buffer manager, abutting
set_load 0.010 [get_ports -filter "direction == output" {rec_* rbd_*}]
# formatter, across a channel
set_load 0.025 [get_ports -filter "direction == output" cmp_*]
# register hub
set_load 0.050 [get_ports -filter "direction == output" reg_*]
# test controller
set_load 0.020 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# buffer manager streams, north edge
set outside [at_mean_arrival clk_buf]
set inputs  [get_ports -filter "direction == input"  {rec_* rbd_*}]
set outputs [get_ports -filter "direction == output" {rec_* rbd_*}]
set_input_delay  {*}$outside -max 3.0 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# dataset formatter stream, south edge
set inputs  [get_ports -filter "direction == input"  cmp_*]
set outputs [get_ports -filter "direction == output" cmp_*]
set_input_delay  {*}$outside -max 3.4 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# register port, west edge
set outside [at_mean_arrival clk_core]
set inputs  [get_ports -filter "direction == input"  reg_*]
set outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$outside -max 3.2 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.2 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# resets and test ports, 40% of their own clock rounded up; chains 0 to 13
# shift on clk_core and chains 14 and 15 on clk_buf
set core_inputs  {rst_core_n scan_en test_mode}
set core_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay  {*}$outside -max 2.581 $core_inputs
set_input_delay  {*}$outside -min 0.0   $core_inputs
set_output_delay {*}$outside -max 2.581 $core_outputs
set_output_delay {*}$outside -min 0.0   $core_outputs

set outside [at_mean_arrival clk_buf]
set buf_inputs  [get_ports {rst_buf_n scan_in[14] scan_in[15]}]
set buf_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$outside -max 3.008 $buf_inputs
set_input_delay  {*}$outside -min 0.0   $buf_inputs
set_output_delay {*}$outside -max 3.008 $buf_outputs
set_output_delay {*}$outside -min 0.0   $buf_outputs
