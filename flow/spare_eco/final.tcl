# Final database, netlist, parasitics and figures of a metal-only fix
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/3_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set_propagated_clock [all_clocks]
read_base_cells
check_cells final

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

# Report the slack through each spare that the fix took, before the base's figures
set file [open $::env(REPORTS_DIR)/2_spares.rpt]
set taken {}
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend taken [lindex $line 0]
  }
}
close $file
set out [open $::env(REPORTS_DIR)/6_final.spares.slack.rpt w]
puts $out "# spare, worst setup slack at the slow corner (ps), worst hold slack at the fast corner (ps)"
foreach name $taken {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -corner fast] 0] slack]
  puts $out [format "%s %.1f %.1f" $name $setup $hold]
}
close $out

# Compare with the base
set file [open $::env(REPORTS_DIR)/base.slack.rpt]
set base [read $file]
close $file
regexp {setup WNS slow ([-0-9.]+)} $base -> setup_before
regexp {hold WNS fast ([-0-9.]+)} $base -> hold_before
set file [open $::env(REPORTS_DIR)/3_route.rpt]
set route [read $file]
close $file
regexp {nets rerouted (\d+)} $route -> rerouted
set lines [list \
  "spares taken [llength $taken]" \
  "nets rerouted $rerouted" \
  [format "setup WNS at the slow corner %.1f ps before, %.1f ps after" $setup_before [worst_slack -max -corner slow]] \
  [format "hold WNS at the fast corner %.1f ps before, %.1f ps after" $hold_before [worst_slack -min -corner fast]]]
set out [open $::env(REPORTS_DIR)/6_final.figures.rpt w]
foreach line $lines {
  puts "final: $line"
  puts $out $line
}
close $out
