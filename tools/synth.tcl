# Synthesis of one level
set level [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out
puts "synth: $level into $out"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first for their units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar flops without a scan twin, scan cells and clock gates
set_dont_use $::env(SYNTH_DONT_USE)

# Free the clear flop for the spine's reset synchronizers, which stay out of the chains
if {$level eq "cgra_top"} {
  unset_dont_use DFFASRHQNx1*
}

# Keep registers as written for the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
read_rtl -top $level $::env(SYNTH_RTL)
if {$level eq "cgra_top"} {
  read_rtl -blackbox cgra_row
}

# Keep every module apart when counting cells by module
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}
link_design

# Hold every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates held"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Constrain and build
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}
# Build the operators as a base run did, where a fix must stay close to it
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}

# Write netlist and reports
write_netlist $out/netlist.v
report_choices > $out/choices.txt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_results > $out/results.rpt
puts "synth: done"
