# isc_lane scan shift mode

# Scan shift clock, 200 MHz on the core clock pin
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test mode
# Hold test_mode high, which keeps every SRAM chip enable low during test. scan_en stays an
# ordinary input so that the shift paths through every clock gate are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Every input, the clock too, is driven by the top's spine buffers, and every output meets the
# top's capture register beside the lane: a short stub and one buffer input. The flow
# constraints leave the driver out, since the lane's timing views must not count it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_edge [at_mean_arrival clk]

# Port budgets
# budgets.tcl, written by scripts/rebudget.tcl from flat timing, sits beside this file. The flow
# reads a copy of this file from its results folder, so there it is found through ISC_FLOW_SDC.
set budget_file [file join [file dirname [info script]] budgets.tcl]
if {![file exists $budget_file] && [info exists ::env(ISC_FLOW_SDC)]} {
    set budget_file [file join [file dirname $::env(ISC_FLOW_SDC)] budgets.tcl]
}
source $budget_file
set budgets [dict get $lane_budgets shift]

# Crop bus, from the hub
set crop_inputs [get_ports {crop_valid crop_word[*] crop_take crop_start crop_event[*]}]
set_input_delay -max [dict get $budgets crop input max] {*}$lane_edge $crop_inputs
set_input_delay -min [dict get $budgets crop input min] {*}$lane_edge $crop_inputs

# Result bus, to the hub
set result_outputs [get_ports {res_valid res_score[*] res_event[*]}]
set_input_delay -max [dict get $budgets result input max] {*}$lane_edge [get_ports res_ready]
set_input_delay -min [dict get $budgets result input min] {*}$lane_edge [get_ports res_ready]
set_output_delay -max [dict get $budgets result output max] {*}$lane_edge $result_outputs
set_output_delay -min [dict get $budgets result output min] {*}$lane_edge $result_outputs

# Configuration bus, from the control column
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay -max [dict get $budgets config input max] {*}$lane_edge $config_inputs
set_input_delay -min [dict get $budgets config input min] {*}$lane_edge $config_inputs

# Status
set_output_delay -max [dict get $budgets status output max] {*}$lane_edge [get_ports lane_idle]
set_output_delay -min [dict get $budgets status output min] {*}$lane_edge [get_ports lane_idle]

# Reset branch, from the top's reset tree
set_input_delay -max [dict get $budgets reset input max] {*}$lane_edge [get_ports rst_n]
set_input_delay -min [dict get $budgets reset input min] {*}$lane_edge [get_ports rst_n]

# Test ports
set test_inputs [get_ports {test_mode scan_in[*]}]
set_input_delay -max [dict get $budgets test input max] {*}$lane_edge $test_inputs
set_input_delay -min [dict get $budgets test input min] {*}$lane_edge $test_inputs
set_output_delay -max [dict get $budgets test output max] {*}$lane_edge [get_ports {scan_out[*]}]
set_output_delay -min [dict get $budgets test output min] {*}$lane_edge [get_ports {scan_out[*]}]

# Scan enable
set_input_delay -max [dict get $budgets scan_enable input max] {*}$lane_edge [get_ports scan_en]
set_input_delay -min [dict get $budgets scan_enable input min] {*}$lane_edge [get_ports scan_en]
