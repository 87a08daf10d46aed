# Flat timing from the hand-off views

set views $::env(FLAT_VIEWS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reference $::env(FLAT_REFERENCE)
set copies $::env(FLAT_COPIES)
set bound 0.1
puts "flat views check: $mode mode at $corner from $views"

# Read the corner's cells and the SRAMs, then the flat netlist alone
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/netlist/cgra_top_flat.v
link_design cgra_top

# Read the mode's constraints from their hand-off copies, which source the budgets beside them
set ::clock_tree_built 1
set here [pwd]
cd $views/sdc
read_sdc constraints/cgra_top/$mode.sdc
source constraints/budgets.tcl
cd $here
set_propagated_clock [all_clocks]

# Derate the SRAMs inside the tiles, as the tile's constraints do
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $srams
set_timing_derate -late -cell_delay [expr {1.0 + $sram_derate}] $srams

# Read each level's parasitics at the instance path that the list gives
set list [open $views/spef/instances.txt]
set annotated 0
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 2 || [string match "#*" $line]} {
    continue
  }
  lassign $line spef path
  if {$path eq "-"} {
    read_spef $views/spef/$spef
  } else {
    read_spef -path $path $views/spef/$spef
    incr annotated
  }
}
close $list
if {$annotated != $copies} {
  puts "ERROR: flat views check failed: $annotated tile copies annotated, expected $copies"
  exit 1
}
puts "PASS  copies: $annotated tile copies annotated"

# Take the figures that the flat timing of the layout reported
set file [open $reference]
set text [read $file]
close $file
if {![regexp "$mode $corner: setup WNS (-?\[0-9.\]+) ps, TNS \[-0-9.\]+ ps; hold WNS (-?\[0-9.\]+) ps" $text -> setup_wns hold_wns]} {
  puts "ERROR: flat views check failed: no $mode $corner WNS in $reference"
  exit 1
}
set expected [dict create "setup WNS" $setup_wns "hold WNS" $hold_wns]
foreach {-> check way slack} [regexp -all -inline {worst (setup|hold) (into|out of) a tile (-?[0-9.]+) ps} $text] {
  set name "$check $way a tile"
  if {![dict exists $expected $name] || $slack < [dict get $expected $name]} {
    dict set expected $name $slack
  }
}

# Find the same figures from the views, and the worst paths across each tile copy's pins
set found [dict create "setup WNS" [worst_slack -max] "hold WNS" [worst_slack -min]]
foreach tile [get_cells -filter "ref_name == cgra_row"] {
  set line "flat views check: [get_full_name $tile]"
  foreach {way direction} {into input "out of" output} {
    set pins [get_pins -of_objects $tile -filter "direction == $direction"]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -sort_by_slack]
      set slack none
      if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        set name "$check $way a tile"
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
          dict set found $name $slack
        }
        set slack [format %.1f $slack]
      }
      append line ", $check $way $slack ps"
    }
  }
  puts $line
}

# Compare each figure with the layout's
set failures {}
dict for {name value} $expected {
  if {![dict exists $found $name]} {
    puts "FAIL  $name: $value ps from the layout's flat timing, none from the views"
    lappend failures $name
    continue
  }
  set difference [expr {[dict get $found $name] - $value}]
  set line [format "%s %s %s %.3f ps from the views, %.1f ps from the layout's flat timing, difference %+.3f ps, bound %.1f ps" \
    $mode $corner $name [dict get $found $name] $value $difference $bound]
  if {abs($difference) > $bound} {
    puts "FAIL  $line"
    lappend failures "$name ($line)"
  } else {
    puts "PASS  $line"
  }
}
if {[dict size $expected] < 6 || [llength $failures]} {
  puts "ERROR: flat views check failed: [dict size $expected] figures in $reference; [join $failures {; }]"
  exit 1
}
puts "flat views check: 0 failed"
