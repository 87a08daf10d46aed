# Routing of the rewired nets
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/2_spares.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
set block [ord::get_db_block]
read_base_cells

# Destroy the wires of every rewired net and route them globally
global_route -start_incremental
set rewired [rewired_nets]
foreach net [dict values $rewired] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "route: [dict size $rewired] rewired nets to route"

# Route in detail, and again with the wires of nets whose pins lost access destroyed too
# The router can stop on nets that the fix never touched (DRT-1231), whose old
# wires leave a pin without a way in.
set rerouted $rewired
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
    -output_drc $::env(REPORTS_DIR)/3_route.drc.rpt -verbose 1} message]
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
  foreach net [dict values $blocked] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict merge $rerouted $blocked]
}

# Count the router's violations and the antenna violations, which a metal fix can't mend with diodes
set violations 0
if {[file exists $::env(REPORTS_DIR)/3_route.drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/3_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set antennas [check_antennas]
check_cells route
set out [open $::env(REPORTS_DIR)/3_route.rpt w]
puts $out "nets rewired [dict size $rewired]"
puts $out "nets rerouted [dict size $rerouted]"
puts $out "router violations $violations"
puts $out "antenna violations $antennas"
close $out
puts "route: [dict size $rerouted] nets rerouted, $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "route: the rewired nets are not routed clean"
}
write_db $::env(RESULTS_DIR)/3_route.odb
