# Filler cells
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# Fill every gap in the rows and join the fillers to the supplies
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_3_fill.odb
