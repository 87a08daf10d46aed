# Global routing and repair on its wires
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set_propagated_clock [all_clocks]

# Route on the tile's layers and keep the congestion report
utl::teeStringBegin
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Repair slew, capacitance and setup on the global routes
estimate_parasitics -global_routing
hold_budgets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Repair hold where it misses the margin, keeping setup's margin
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin $SETUP_MARGIN {*}[hold_options]

# Legalize the new cells and route what the repairs changed
detailed_placement
check_placement -verbose
global_connect
utl::teeStringBegin
global_route -end_incremental -verbose
append route_log [utl::teeStringEnd]

# Count the overflow that the last route left
set overflow 0
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
    set overflow $count
  }
}

estimate_parasitics -global_routing
report_stage 5_1_grt
set out [open $::env(REPORTS_DIR)/5_1_grt.summary.rpt a]
puts $out "overflow $overflow"
close $out
puts "5_1_grt: overflow $overflow"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
if {$overflow > 0} {
  error "global route: $overflow overflow left"
}
