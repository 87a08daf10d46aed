# Final database, netlist, parasitics and figures of the patched top
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/5_fill.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set_propagated_clock [all_clocks]
read_release_cells

# Write the database and the DEF first, since extraction drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat [list $TAP_CELL] $FILL_CELLS] $::env(RESULTS_DIR)/final.v

# Extract, write the parasitics and report at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage 6_final
hold_budgets

# Count the changes against the release and compare the slack
set cells [compare_cells]
set file [open $::env(REPORTS_DIR)/release.slack.rpt]
set release [read $file]
close $file
regexp {setup WNS slow ([-0-9.]+)} $release -> setup_before
regexp {hold WNS fast ([-0-9.]+)} $release -> hold_before
set file [open $::env(REPORTS_DIR)/4_route.rpt]
regexp {nets rerouted (\d+)} [read $file] -> rerouted
close $file
set lines [list \
  "cells added [llength [dict get $cells added]]" \
  "cells removed [llength [dict get $cells removed]]" \
  "cells resized [llength [dict get $cells resized]]" \
  "unchanged cells moved [llength [dict get $cells moved]]" \
  "nets rerouted $rerouted" \
  [format "setup WNS at the slow corner %.1f ps before, %.1f ps after" $setup_before [worst_slack -max -corner slow]] \
  [format "hold WNS at the fast corner %.1f ps before, %.1f ps after" $hold_before [worst_slack -min -corner fast]]]
set out [open $::env(REPORTS_DIR)/6_final.figures.rpt w]
foreach line $lines {
  puts "final: $line"
  puts $out $line
}
close $out

# List the new and resized cells, which the frozen check takes as expected changes
set out [open $::env(REPORTS_DIR)/6_final.changed_cells.rpt w]
foreach kind {added resized} {
  foreach inst [dict get $cells $kind] {
    puts $out "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name [dict get $cells removed] {
  puts $out "removed $name"
}
close $out
if {[llength [dict get $cells moved]] > 0} {
  error "final: [llength [dict get $cells moved]] unchanged cells moved"
}
