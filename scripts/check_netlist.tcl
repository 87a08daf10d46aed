# Flat netlist link check

set netlist $::env(NETLIST_FILE)
set top $::env(NETLIST_TOP)
set tile $::env(NETLIST_TILE)
set copies $::env(NETLIST_COPIES)
set failures {}
puts "netlist check: $netlist"

proc verdict {name passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $name: $text"
  if {!$passed} {
    lappend ::failures "$name ($text)"
  }
}

# Read the cells' and the SRAMs' Liberty, then link the netlist alone
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $top} message]} {
  verdict link 0 "link_design $top stopped: $message"
  puts "ERROR: netlist check failed: [join $failures {; }]"
  exit 1
}
verdict link 1 "$top linked"

# Count the tile copies, each a module of the netlist
set tiles [get_cells -filter "ref_name == $tile"]
set hierarchical [get_cells -filter "ref_name == $tile && is_hierarchical == true"]
verdict tile_copies [expr {[llength $tiles] == $copies && [llength $hierarchical] == $copies}] \
  "[llength $tiles] instances of $tile, [llength $hierarchical] of them expanded from the netlist, expected $copies"

# Find instances that the linker left as empty boxes: any module but the tile's, or a leaf without a Liberty cell
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true"] {
  if {[get_property $cell ref_name] ne $tile} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
verdict empty_boxes [expr {[llength $boxes] == 0}] \
  "[llength $boxes] instances of unknown cells or modules[expr {[llength $boxes] ? ", first [lindex $boxes 0]" : ""}]"
set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
set unbound {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unbound [get_full_name $cell]
  }
}
verdict leaf_cells [expr {[llength $unbound] == 0 && [llength $leaves] > 0}] \
  "[llength $leaves] leaf instances, [llength $unbound] without a Liberty cell[expr {[llength $unbound] ? ", first [lindex $unbound 0]" : ""}]"

# Count the leaf cells inside each tile copy, which must all be equal
set sizes {}
foreach cell $tiles {
  current_instance $cell
  dict incr sizes [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
  current_instance
}
verdict tile_cells [expr {[dict size $sizes] == 1 && [lindex [dict keys $sizes] 0] > 0}] \
  "leaf cells in each copy: [join [dict keys $sizes] {, }]"

# Fail with every failed item in the message
if {[llength $failures]} {
  puts "ERROR: netlist check failed: [join $failures {; }]"
  exit 1
}
puts "netlist check: 0 failed"
