# Timing ECO on the routed tile
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_fill.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the routed wires
proc time_routes {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/6_1_eco.spef
  read_spef $::env(RESULTS_DIR)/6_1_eco.spef
}
time_routes
hold_budgets

# Hold or free the ports that the flow keeps constant
# Sign-off judges the slew and capacitance of every net, a constant one too, and reads
# a little more slew than this extraction, so the limits are checked with those ports
# free and a margin kept, and timing with the ports held.
proc constant_ports {action} {
  foreach {port value} $::REPAIR_CONSTANT_PORTS {
    if {$action eq "free"} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis $value [get_ports $port]
    }
  }
}

# Find what is left to mend: setup, hold within its margin at either corner, slew and capacitance within theirs
proc open_violations {} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  constant_ports free
  set margin [expr {$::REPAIR_SLEW_MARGIN / 100.0}]
  set slew [sta::max_slew_check_slack_limit]
  set capacitance [sta::max_capacitance_check_slack_limit]
  constant_ports hold
  puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, least slew and capacitance slack %.1f%% and %.1f%% of their limits" \
    $setup $hold [expr {100.0 * $slew}] [expr {100.0 * $capacitance}]]
  return [expr {$setup < 0 || $hold < $::ECO_HOLD_MARGIN || $slew < $margin || $capacitance < $margin}]
}

# Copy the layout through when nothing fails
if {![open_violations]} {
  puts "eco: nothing to mend, the routed layout is copied through"
  write_db $::env(RESULTS_DIR)/6_1_eco.odb
  exit
}

# Record every cell's master and place before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires with the fillers out of the way
remove_fillers
global_route -start_incremental
constant_ports free
repair_design -slew_margin $REPAIR_SLEW_MARGIN -cap_margin $REPAIR_SLEW_MARGIN
constant_ports hold
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}[hold_options]

# Legalize only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changes, fill again and time the result
global_route -end_incremental
detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
  -output_drc $::env(REPORTS_DIR)/6_1_eco.drc.rpt -verbose 1
filler_placement $FILL_CELLS
global_connect
time_routes
open_violations
write_db $::env(RESULTS_DIR)/6_1_eco.odb
