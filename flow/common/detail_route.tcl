# Detailed routing
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# Route on the tile's layers and write what the router could not mend
detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
  -output_drc $::env(REPORTS_DIR)/5_2_route.drc.rpt -verbose 1

# Count the violations left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_2_route.drc.rpt]} {
  set text [read [set file [open $::env(REPORTS_DIR)/5_2_route.drc.rpt]]][close $file]
  set violations [regexp -all -line {^\s*violation type} $text]
}
puts "5_2_route: $violations router violations"
set out [open $::env(REPORTS_DIR)/5_2_route.summary.rpt w]
puts $out "router violations $violations"
close $out

write_db $::env(RESULTS_DIR)/5_2_route.odb
