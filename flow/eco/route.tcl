# Routing of the patch
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/3_repair.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
set block [ord::get_db_block]
read_release_cells

# Destroy the wires of every net whose pins changed or moved, and route them globally
global_route -start_incremental
set touched [touched_nets [compare_cells]]
destroy_wires $touched
global_route -end_incremental
puts "route: [dict size $touched] nets to route again"

# Route in detail, and route again with the wires of nets whose pins lost access destroyed too
# The router can stop on nets that the patch never touched (DRT-1231), whose old
# wires leave a pin without a way in.
set rerouted $touched
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
    -output_drc $::env(REPORTS_DIR)/4_route.drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked {}
  foreach line [split "$route_log\n$message" \n] {
    if {[string match "*DRT-1231*" $line]} {
      foreach word [regexp -all -inline {\S+} $line] {
        set net [$block findNet [string trim $word ".,;:'()"]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set blocked [$net getName] $net
        }
      }
    }
  }
  if {$attempt == 3 || [dict size $blocked] == 0} {
    error "route: detailed routing failed: $message"
  }
  puts "route: [dict size $blocked] nets without pin access lose their wires too"
  destroy_wires $blocked
  set rerouted [dict merge $rerouted $blocked]
}

# Repair slew and capacitance on the routed wires, where the estimates fell short, and route again
# Long new wires onto released nets, and new nets of high fanout, came out over
# the slew limit only once routed.
proc routed_limits {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/4_route.spef
  read_spef $::env(RESULTS_DIR)/4_route.spef
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set_propagated_clock [all_clocks]
set limits [routed_limits]
for {set round 1} {$limits > 0 && $round <= 2} {incr round} {
  puts "route: $limits slew and capacitance violations on the routed wires, repaired"
  global_route -start_incremental
  repair_design
  legalize_changes
  global_connect
  set again [touched_nets [compare_cells]]
  destroy_wires $again
  global_route -end_incremental
  detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
    -output_drc $::env(REPORTS_DIR)/4_route.drc.rpt -verbose 1
  set rerouted [dict merge $rerouted $again]
  set limits [routed_limits]
}

# Count the violations left
proc route_violations {} {
  if {![file exists $::env(REPORTS_DIR)/4_route.drc.rpt]} {
    return 0
  }
  set file [open $::env(REPORTS_DIR)/4_route.drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Repair antennas on the rerouted nets where the check finds any, and route again
set antennas [check_antennas]
if {$antennas > 0} {
  puts "route: $antennas antenna violations, repaired with diodes"
  repair_antennas
  legalize_changes
  detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
    -output_drc $::env(REPORTS_DIR)/4_route.drc.rpt -verbose 1
  set antennas [check_antennas]
}

set out [open $::env(REPORTS_DIR)/4_route.rpt w]
puts $out "nets rerouted [dict size $rerouted]"
puts $out "router violations [route_violations]"
puts $out "antenna violations $antennas"
puts $out "slew and capacitance violations $limits"
close $out
puts "route: [dict size $rerouted] nets rerouted, [route_violations] router violations, $antennas antenna violations"
write_db $::env(RESULTS_DIR)/4_route.odb
