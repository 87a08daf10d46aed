# Top level, functional mode

source constraints/budgets.tcl

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock, divided by two outside and rising with every second core edge
create_clock -name axi_aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_aclk]

# Uncertainty of both clocks
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay [expr {1.0 - $cell_derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $cell_derate}]
set_timing_derate -early -net_delay [expr {1.0 - $net_derate}]
set_timing_derate -late -net_delay [expr {1.0 + $net_derate}]

# Hold scan_en low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low so that the resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
set_load $port_load [all_outputs]

# Budgets from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# DFE input stream and the output stream's ready
set dfe_inputs [get_ports {dfe_in_tdata* dfe_in_tvalid dfe_out_tready}]
set_input_delay {*}$core -max $dfe_delay $dfe_inputs
set_input_delay {*}$core -min $port_min_delay $dfe_inputs

# DFE output stream and the input stream's ready
set dfe_outputs [get_ports {dfe_out_tdata* dfe_out_tvalid dfe_in_tready}]
set_output_delay {*}$core -max $dfe_delay $dfe_outputs
set_output_delay {*}$core -min $port_min_delay $dfe_outputs

# L1 fabric inputs
set l1_inputs [get_ports {l1_in_data* l1_in_valid l1_out_ready}]
set_input_delay {*}$core -max $l1_delay $l1_inputs
set_input_delay {*}$core -min $port_min_delay $l1_inputs

# L1 fabric outputs
set l1_outputs [get_ports {l1_out_data* l1_out_valid l1_in_ready}]
set_output_delay {*}$core -max $l1_delay $l1_outputs
set_output_delay {*}$core -min $port_min_delay $l1_outputs

# AXI4-Lite inputs
set axil_inputs [get_ports -filter "direction == input" {axil_*}]
set_input_delay {*}$axi -max $axil_delay $axil_inputs
set_input_delay {*}$axi -min $port_min_delay $axil_inputs

# AXI4-Lite outputs and the interrupt
set axil_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_output_delay {*}$axi -max $axil_delay $axil_outputs
set_output_delay {*}$axi -min $port_min_delay $axil_outputs

# Bound the core reset, which only clears its two synchronizer flops, to one core period
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports rst_n]

# Leave the core reset's removal to its synchronizer, which releases it on its own clock
set_false_path -hold -from [get_ports rst_n]

# Bound the AXI reset, which only clears its two synchronizer flops, to one AXI period
set_max_delay -ignore_clock_latency $axi_reset_bound -from [get_ports axi_aresetn]

# Leave the AXI reset's removal to its synchronizer, which releases it on its own clock
set_false_path -hold -from [get_ports axi_aresetn]

# Scan inputs
set scan_input_max [expr {$scan_input_share * $core_period}]
set_input_delay {*}$core -max $scan_input_max [get_ports {scan_in*}]
set_input_delay {*}$core -min $port_min_delay [get_ports {scan_in*}]

# Scan outputs
set scan_output_max [expr {$scan_output_share * $core_period}]
set_output_delay {*}$core -max $scan_output_max [get_ports {scan_out*}]
set_output_delay {*}$core -min $port_min_delay [get_ports {scan_out*}]
