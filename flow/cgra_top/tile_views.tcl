# Tile abstract and timing view

set corner $::env(TILE_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views
puts "tile views: $corner corner from $::env(TILE_DB)"

# Read one corner only, so that every arc of the view belongs to it
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set block [ord::get_db_block]

# Find whether the clock tree is built: the clock port then drives buffers only
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set ::clock_tree_built 0
  }
}
puts "tile views: clock tree built $::clock_tree_built"

# Copy the constraints without their driving cells
# A driving cell on the clock port would count into every arc of the view.
set plain_sdc $views/cgra_row_${corner}_views.sdc
set copy [open $plain_sdc w]
foreach sdc $::env(TILE_SDC) {
  set source [open $sdc]
  set skipping 0
  foreach line [split [read $source] "\n"] {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      set skipping [regexp {\\\s*$} $line]
      continue
    }
    puts $copy $line
  }
  close $source
}
close $copy
read_sdc $plain_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take wire loads from routes where they exist, else from the placement
# Extraction reaches the timer only with -for_timing; without it the views saw no wires at all.
source $::env(SET_RC_TCL)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the tile's own insertion delay: the mean late arrival at its registers after its clock pin
# The timing view's clock tree arcs give only the earliest and latest registers, so the top's clock
# report holds its tiles' lead over the spine against this figure.
set sum 0.0
set count 0
if {$::clock_tree_built} {
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "ICG*" $master] || [string match "fakeram*" $master]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set insertion [expr {$count > 0 ? $sum / $count : 0.0}]
set file [open $views/cgra_row_${corner}.insertion w]
puts $file [format "%.1f" $insertion]
close $file
puts [format "tile views: mean insertion %.1f ps over %d registers" $insertion $count]

# Write the abstract, every used layer blocked over the tile
write_abstract_lef -bloat_occupied_layers $views/cgra_row.lef

# Allow both mirrors, since the top places the tile MY in the west column and MX in the east
# The abstract writer gives no SYMMETRY, which leaves a reader free to place the tile in N only.
set source [open $views/cgra_row.lef]
set abstract [read $source]
close $source
if {![regsub -line {^(\s*SIZE .*;)$} $abstract "\\1\n  SYMMETRY X Y ;" abstract]} {
  error "tile views: the abstract has no SIZE line to put SYMMETRY behind"
}
set target [open $views/cgra_row.lef w]
puts -nonewline $target $abstract
close $target

# Write the timing view
write_timing_model -library_name cgra_row_${corner} $views/cgra_row_${corner}.lib
puts "tile views: wrote $views/cgra_row.lef and cgra_row_${corner}.lib"
