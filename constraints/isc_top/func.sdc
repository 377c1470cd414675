# isc_top functional mode

# Clocks
# Both PLL outputs start at time zero, so every path between clk and aclk is timed as an
# ordinary one-cycle path of clk. They are related, and no group or exception separates them.
create_clock -name clk -period 833.334 -waveform {0 416.667} [get_ports clk]
create_clock -name aclk -period 1666.668 -waveform {0 833.334} [get_ports s_axi_aclk]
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

# Scan off
# Hold test_mode and scan_en low so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# Row stream, from the far side of the die
set row_inputs [get_ports {row_valid row_data[*] row_sof row_last row_event[*] row_time[*]}]
set_input_delay -max 450 {*}$core_edge $row_inputs
set_input_delay -min 0 {*}$core_edge $row_inputs
set_output_delay -max 450 {*}$core_edge [get_ports row_ready]
set_output_delay -min 0 {*}$core_edge [get_ports row_ready]

# Decision port, to the adjacent pulse-gate driver
set gate_outputs [get_ports {gate_valid gate_event[*] gate_time[*] gate_bin[*] gate_sort gate_reason[*]}]
set_input_delay -max 330 {*}$core_edge [get_ports gate_ready]
set_input_delay -min 0 {*}$core_edge [get_ports gate_ready]
set_output_delay -max 330 {*}$core_edge $gate_outputs
set_output_delay -min 0 {*}$core_edge $gate_outputs

# AXI4-Lite control port on aclk
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -max 750 {*}$axi_edge $axi_inputs
set_input_delay -min 0 {*}$axi_edge $axi_inputs
set_output_delay -max 750 {*}$axi_edge $axi_outputs
set_output_delay -min 0 {*}$axi_edge $axi_outputs

# Core reset and test ports
# The specification gives these ports no budget, so they get half the clk period. rst_n meets
# the reset tree's pin register, and the scan port paths are relaxed below.
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay -max 417 {*}$core_edge $control_inputs
set_input_delay -min 0 {*}$core_edge $control_inputs
set_output_delay -max 417 {*}$core_edge [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$core_edge [get_ports {scan_out[*]}]

# Scan ports
# scan_en is held low, so scan_in is never selected and scan_out is never sampled in this mode.
# The SDFH views still check SI against the clock, and a chain's first and last flop can lie
# across the die from its scan port, so the port paths get the six cycles of a shift period
# here and are timed at their own period in the shift mode. The cycles are those of clk, the
# clock of the port delays: -start counts them at the scan_in ports, which launch on clk, and
# -end at the scan_out ports, which capture on clk. One chain ends on s_axi_aclk flops, behind a
# lockup latch, and launches its scan_out on aclk.
set_multicycle_path -setup -start 6 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold -start 5 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 6 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 5 -to [get_ports {scan_out[*]}]
