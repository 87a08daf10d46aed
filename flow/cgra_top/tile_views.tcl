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
source $::env(SET_RC_TCL)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the abstract, every used layer blocked over the tile
write_abstract_lef -bloat_occupied_layers $views/cgra_row.lef

# Write the timing view
write_timing_model -library_name cgra_row_${corner} $views/cgra_row_${corner}.lib
puts "tile views: wrote $views/cgra_row.lef and cgra_row_${corner}.lib"
