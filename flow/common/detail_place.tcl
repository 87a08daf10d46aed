# Electrical repair and legal placement
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/3_3_spares.odb
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl

# Buffer every port but the clock
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# Mend slew, capacitance and fanout, the stitched scan paths included
estimate_parasitics -placement
repair_design

# Legalize and shorten wires by flipping cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the scan enable tree that repair has built
set enable_buffers 0
set enable_nets [list [get_nets $SCAN_ENABLE_PORT]]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach pin [get_pins -of_objects [lindex $enable_nets $i] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match "BUF*" [get_property $cell ref_name]]} {
      incr enable_buffers
      lappend enable_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
puts "detail place: $SCAN_ENABLE_PORT drives a tree of $enable_buffers buffers"

estimate_parasitics -placement
report_stage 3_4_detail
write_db $::env(RESULTS_DIR)/3_4_detail.odb
