# Row tile, functional mode

source constraints/budgets.tcl

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Derate cells and nets
set_timing_derate -early -cell_delay [expr {1.0 - $cell_derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $cell_derate}]
set_timing_derate -early -net_delay [expr {1.0 - $net_derate}]
set_timing_derate -late -net_delay [expr {1.0 + $net_derate}]

# Derate the SRAMs by 10% because their views are typical only
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $srams
set_timing_derate -late -cell_delay [expr {1.0 + $sram_derate}] $srams

# Hold scan_en low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Load the outputs
set_load $port_load [all_outputs]

# Budgets from the spine's registers
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Link from the permute unit before the row
set link_in_max [expr {$tile_link_in_share * $core_period}]
set_input_delay {*}$spine -max $link_in_max [get_ports {link_in_*}]
set_input_delay {*}$spine -min $tile_input_min [get_ports {link_in_*}]

# Load bus and read-back requests
set load_max [expr {$tile_load_share * $core_period}]
set_input_delay {*}$spine -max $load_max [get_ports {ld_* rb_req_*}]
set_input_delay {*}$spine -min $tile_input_min [get_ports {ld_* rb_req_*}]

# Clocked reset
set reset_max [expr {$tile_reset_share * $core_period}]
set_input_delay {*}$spine -max $reset_max [get_ports rst_n]
set_input_delay {*}$spine -min $tile_input_min [get_ports rst_n]

# Scan inputs
set scan_in_max [expr {$tile_scan_in_share * $core_period}]
set_input_delay {*}$spine -max $scan_in_max [get_ports {scan_in*}]
set_input_delay {*}$spine -min $tile_input_min [get_ports {scan_in*}]

# Link to the permute unit after the row
set link_out_max [expr {$tile_link_out_share * $core_period}]
set_output_delay {*}$spine -max $link_out_max [get_ports {link_out_*}]
set_output_delay {*}$spine -min $tile_output_min [get_ports {link_out_*}]

# Read-back answers
set readback_max [expr {$tile_readback_share * $core_period}]
set_output_delay {*}$spine -max $readback_max [get_ports {rb_valid rb_data*}]
set_output_delay {*}$spine -min $tile_output_min [get_ports {rb_valid rb_data*}]

# Scan outputs
set scan_out_max [expr {$tile_scan_out_share * $core_period}]
set_output_delay {*}$spine -max $scan_out_max [get_ports {scan_out*}]
set_output_delay {*}$spine -min $tile_output_min [get_ports {scan_out*}]
