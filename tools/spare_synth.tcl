# Synthesis of a fix onto spare kinds
set source [lindex $argv 0]
set out [lindex $argv 1]
file mkdir $out
puts "spare synth: $source onto $::env(SPARE_MASTERS)"

set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar every cell but the spare kinds
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)
set_port_buffer -none
set_design_rules -same_polarity

# Build for the fewest cells, since each one takes a spare
read_verilog $source
link_design fix
synthesize -goal area -effort high

write_netlist -flat $out/fix.v
report_cell_usage > $out/cells.rpt
puts "spare synth: done"
