# Equivalence job writer
lassign $argv folder top netlist scan_outputs scan_enable libraries threads
puts "eqcheck job: $top in $folder"

# Copy the netlist without the scan outputs, which the reference lacks too
set in [open $netlist]
set text [read $in]
close $in
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\);" $text -> ports]} {
  error "eqcheck job: no module $top in $netlist"
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
foreach port $scan_outputs {
  set names [lsearch -all -inline -not -exact $names $port]
  if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    error "eqcheck job: no output $port in $netlist"
  }
}
regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\);" $text -> ports
set text [string replace $text {*}$ports [join $names ",\n    "]]
set out [open $folder/in/net.v w]
puts -nonewline $out $text
close $out

# Write the job
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: \{[join [lmap port $scan_enable {format {%s: 0} $port}] {, }]\}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
close $job
