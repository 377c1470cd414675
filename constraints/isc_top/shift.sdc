# isc_top scan shift mode

# Clocks
# Both clock pins carry the 200 MHz shift clock in phase. They are related, and no group or
# exception separates them.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name aclk -period 5000 -waveform {0 2500} [get_ports s_axi_aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane's views rest on SRAM models that the kit ships at the typical corner only, so the
# lane instances carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */isc_lane]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */isc_lane]

# Test mode
# Hold test_mode high, which keeps every SRAM chip enable low while the chains shift. scan_en
# stays free and is timed like scan_in, so that shift paths through the clock gates are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# Scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max 2500 {*}$core_edge $scan_inputs
set_input_delay -min 0 {*}$core_edge $scan_inputs
set_output_delay -max 2500 {*}$core_edge [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_edge [get_ports {scan_out[*]}]

# Functional ports, with their functional budgets
set row_inputs [get_ports {row_valid row_data[*] row_sof row_last row_event[*] row_time[*]}]
set_input_delay -max 450 {*}$core_edge $row_inputs
set_input_delay -min 0 {*}$core_edge $row_inputs
set_output_delay -max 450 {*}$core_edge [get_ports row_ready]
set_output_delay -min 0 {*}$core_edge [get_ports row_ready]

set gate_outputs [get_ports {gate_valid gate_event[*] gate_time[*] gate_bin[*] gate_sort gate_reason[*]}]
set_input_delay -max 330 {*}$core_edge [get_ports gate_ready]
set_input_delay -min 0 {*}$core_edge [get_ports gate_ready]
set_output_delay -max 330 {*}$core_edge $gate_outputs
set_output_delay -min 0 {*}$core_edge $gate_outputs

set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -max 750 {*}$axi_edge $axi_inputs
set_input_delay -min 0 {*}$axi_edge $axi_inputs
set_output_delay -max 750 {*}$axi_edge $axi_outputs
set_output_delay -min 0 {*}$axi_edge $axi_outputs

# Core reset and test_mode
set control_inputs [get_ports {rst_n test_mode}]
set_input_delay -max 2500 {*}$core_edge $control_inputs
set_input_delay -min 0 {*}$core_edge $control_inputs
