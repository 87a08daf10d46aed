# Filler cells of the patched top
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_route.odb

# Fill the gaps again and join every cell to the supplies
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_fill.odb
