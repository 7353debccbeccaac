# ----------------------------------------------------------------------------
# aldc_dre_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The test controller drives both clock ports at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_buf  -period 40.0 [get_ports clk_buf]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_buf]
set_clock_uncertainty -hold  0.05 [get_clocks clk_buf]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# every scan flop on its shift path
set_case_analysis 1 [get_ports scan_en]
# clock gates open and reset pins on the reset ports
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] aldc_dre_common.sdc]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_buf}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every port has 40% of the 40 ns shift period outside, against the clock of
# its own domain; chains 0 to 13 shift on clk_core, 14 and 15 on clk_buf.
set core_inputs  {rst_core_n scan_en test_mode reg_*}
set core_outputs {reg_*}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports -filter "direction == input"  $core_inputs]
set core_outputs [get_ports -filter "direction == output" $core_outputs]

set buf_inputs  [get_ports -filter "direction == input"  {rst_buf_n rec_* rbd_* cmp_* scan_in[14] scan_in[15]}]
set buf_outputs [get_ports -filter "direction == output" {rec_* rbd_* cmp_* scan_out[14] scan_out[15]}]

# clk_core domain
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 16.0 $core_inputs
set_input_delay  {*}$outside -min 0.0  $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0  $core_outputs

# clk_buf domain
set outside [at_mean_arrival clk_buf]
set_input_delay  {*}$outside -max 16.0 $buf_inputs
set_input_delay  {*}$outside -min 0.0  $buf_inputs
set_output_delay {*}$outside -max 16.0 $buf_outputs
set_output_delay {*}$outside -min 0.0  $buf_outputs
