# Top clock trees and repair behind them
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/3_4_detail.odb
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on their layer and build both trees with bounded skew
# Each tile's clock pin is a sink whose view gives the tile's own insertion delay, so the tree reaches
# the tile that much before the spine's registers, and registers on both sides of every tile port line up.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -tree_buf $CTS_TRUNK_BUFFER \
  {*}[tree_options $CTS_MAX_SKEW]

# Move the clk root buffer to its pin
# The tree builder seats the root where the rows have room, which was 15 um from the pin, and the port
# then drives that wire. Detailed placement below makes room for it at the pin.
set clock_port [$block findBTerm $CLOCK_PORT]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
foreach iterm [[$clock_port getNet] getITerms] {
  set root [$iterm getInst]
  set root_x [expr {$pin_x - [[$root getMaster] getWidth] / 2}]
  set root_y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$root getMaster] getHeight]))}]
  $root setLocation $root_x $root_y
  puts [format "cts: %s moved to (%.1f, %.1f) um, at the %s pin" [$root getName] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $CLOCK_PORT]
}
detailed_placement

# Time the trees as built
proc time_trees {} {
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
time_trees

# Give the bridge's mean arrival on clk less that on axi_aclk, in ps
proc bridge_offset {} {
  global BRIDGE_REGISTERS
  set core [lsearch -all -inline -glob [lmap pin [register_clock_pins clk] {get_full_name $pin}] $BRIDGE_REGISTERS]
  set axi [lsearch -all -inline -glob [lmap pin [register_clock_pins axi_aclk] {get_full_name $pin}] $BRIDGE_REGISTERS]
  if {[llength $core] == 0 || [llength $axi] == 0} {
    error "cts: no bridge registers on both clocks"
  }
  return [expr {[lindex [arrival_spread $core slow] 1] - [lindex [arrival_spread $axi slow] 1]}]
}

# Delay the AXI tree at its root, beside its pin, until it meets clk at the bridge
# The bridge trades requests and answers between the clocks every cycle, and the small AXI tree
# would otherwise arrive a whole spine tree earlier and break hold on every crossing.
set axi_port [$block findBTerm $AXI_CLOCK_PORT]
lassign [$axi_port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set delay_location [list [expr {$pin_x / double($dbu)}] [expr {min($pin_y, [$core yMax] - 2 * $dbu) / double($dbu)}]]
set offset [bridge_offset]
puts [format "cts: bridge on clk %.1f ps after axi_aclk" $offset]
set added 0
while {$offset > $AXI_DELAY_STEP / 2.0 && $added < $AXI_DELAY_LIMIT} {
  insert_buffer -net [get_nets -of_objects [get_ports $AXI_CLOCK_PORT]] -buffer_cell $AXI_DELAY_BUFFER \
    -location $delay_location -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr added
  time_trees
  set offset [bridge_offset]
}
puts [format "cts: %d delay buffers at the root of %s, bridge now %.1f ps apart" $added $AXI_CLOCK_PORT $offset]
if {abs($offset) > $AXI_DELAY_STEP} {
  error [format "cts: the bridge's clocks stay %.1f ps apart" $offset]
}

# Hold each tile's clock pin back while a delay buffer brings its lead over the spine's mean nearer the tile's own insertion
# The tree balances the tile's latest registers against the spine's, so without this the tiles' registers
# arrive on average ahead of the spine's, which shifts the mean that flat timing counts the port budgets from.
set insertion [string trim [read [set file [open $::env(TILE_INSERTION)]]][close $file]]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $TILE_MASTER"] -filter "name == clk"] {
  set held 0
  set lead [expr {[lindex [arrival_spread [register_clock_pins clk] slow] 1] - [get_property $pin arrival_max_rise]}]
  while {$held < $TILE_DELAY_LIMIT} {
    lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
    set buffer [insert_buffer -load_pins $pin -buffer_cell $TILE_DELAY_BUFFER \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name tile_clock_delay -net_name tile_clock_delay]
    time_trees
    set next [expr {[lindex [arrival_spread [register_clock_pins clk] slow] 1] - [get_property $pin arrival_max_rise]}]
    if {abs($next - $insertion) >= abs($lead - $insertion)} {
      remove_buffers [list [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]]
      time_trees
      break
    }
    set lead $next
    incr held
  }
  puts [format "cts: %s leads the spine's mean by %.1f ps after %d delay buffers, against a mean insertion of %.1f ps" \
    [get_full_name $pin] $lead $held $insertion]
}
detailed_placement
time_trees

# Report the arrivals that the trees give the port registers and the tiles
set port_offset [report_clock_arrivals $::env(REPORTS_DIR)/4_cts.clocks.rpt slow]
puts [format "cts: port registers at most %.1f ps off their clock's mean arrival" $port_offset]

# Repair setup at both corners with the spine held to its budgets, and leave hold to the routing stages
hold_budgets
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
set port_offset [report_clock_arrivals $::env(REPORTS_DIR)/4_cts.clocks.rpt slow]
set out [open $::env(REPORTS_DIR)/4_cts.summary.rpt a]
puts $out [format "port registers at most %.1f ps off their clock's mean arrival" $port_offset]
puts $out [format "%d delay buffers at the AXI tree's root" $added]
close $out
write_db $::env(RESULTS_DIR)/4_cts.odb
