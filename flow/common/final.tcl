# Final database, netlist, parasitics and reports
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/6_1_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set_propagated_clock [all_clocks]

# Write the database and the DEF first, since extraction drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $::env(RESULTS_DIR)/final.v

# Extract, write the parasitics and report at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage 6_final
