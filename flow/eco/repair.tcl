# Timing and electrical repair of the patch
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/2_place.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_release_cells

# Time the released wires as extracted, and the patch's new nets from their placement
# Released nets keep their wires until the route, which times them closely enough.
# New nets have none, and their entries in the extracted parasitics would give
# them no wire at all, so they are dropped to keep the estimate.
estimate_parasitics -placement
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(RESULTS_DIR)/3_repair.all.spef

# Copy the parasitics without the touched nets
set input [open $::env(RESULTS_DIR)/3_repair.all.spef]
set output [open $::env(RESULTS_DIR)/3_repair.spef w]
set names {}
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $touched $name]} {
    dict set names "*$index" 1
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set skip [dict exists $names $index]
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && $line eq "*END"} {
    set skip 0
  }
}
close $input
close $output
puts "repair: [dict size $names] new nets left to the placement estimate"
read_spef $::env(RESULTS_DIR)/3_repair.spef
hold_budgets

# Aim at the release's slack less 5 ps for setup, and at the flow's ECO margin for hold
# Each repair runs only where an end misses its aim, so that it stays with the
# paths that the patch made or slowed. Hold repair pads ends past its margin by
# itself, and run with nothing to mend it padded 30 released ends that met it.
set file [open $::env(REPORTS_DIR)/release.slack.rpt]
regexp {setup WNS slow ([-0-9.]+)} [read $file] -> release_setup
close $file
set setup_aim [expr {$release_setup - 5.0}]
proc slack_line {stage} {
  puts [format "repair: %s setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner and %.1f ps at the slow, %d slew and capacitance violations" \
    $stage [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
slack_line before

# Repair on the extracted and estimated wires
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[worst_slack -max -corner slow] < $setup_aim} {
  repair_timing -setup -setup_margin $setup_aim
}
if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $ECO_HOLD_MARGIN} {
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
}
slack_line after

# Legalize only the new and resized cells
legalize_changes
check_placement -verbose
global_connect
global_route -end_incremental

set cells [compare_cells]
puts "repair: [llength [dict get $cells added]] cells added in all, [llength [dict get $cells resized]] resized, [llength [dict get $cells removed]] removed"
write_db $::env(RESULTS_DIR)/3_repair.odb
