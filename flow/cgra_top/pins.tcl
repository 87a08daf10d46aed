# Top pin placement
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(RESULTS_DIR)/2_2_scan.odb
source $::env(FLOW_COMMON)/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the tile columns
set tiles [find_tiles $block]
set spine_lx [expr {[[[dict get $tiles [lindex $WEST_ROWS 0]] getBBox] xMax] / double($dbu)}]
set spine_ux [expr {[[[dict get $tiles [lindex $EAST_ROWS 0]] getBBox] xMin] / double($dbu)}]
puts [format "pins: spine from x=%.3f to %.3f um" $spine_lx $spine_ux]

# Expand bus slices such as scan_in[7:0] into ports
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports [get_ports "$base\[$bit\]"]
      }
    } else {
      lappend ports [get_ports $pattern]
    }
  }
  return [concat {*}$ports]
}

# Put the streams, clocks and resets on the spine, south and north
set spine_span [format "%.3f-%.3f" $spine_lx $spine_ux]
set_io_pin_constraint -pin_names [ports_of $SOUTH_PINS] -region bottom:$spine_span
set_io_pin_constraint -pin_names [ports_of $NORTH_PINS] -region top:$spine_span

# Put each tile pair's scan ports beside the spine, over the tiles that they serve
set west_reach [format "%.3f-%.3f" [expr {$spine_lx - $SCAN_PIN_REACH}] $spine_lx]
set east_reach [format "%.3f-%.3f" $spine_ux [expr {$spine_ux + $SCAN_PIN_REACH}]]
set_io_pin_constraint -pin_names [ports_of $SOUTH_WEST_PINS] -region bottom:$west_reach
set_io_pin_constraint -pin_names [ports_of $SOUTH_EAST_PINS] -region bottom:$east_reach
set_io_pin_constraint -pin_names [ports_of $NORTH_WEST_PINS] -region top:$west_reach
set_io_pin_constraint -pin_names [ports_of $NORTH_EAST_PINS] -region top:$east_reach

# Place the pins and check that none is left out
place_pins -hor_layers $PIN_LAYERS_HORIZONTAL -ver_layers $PIN_LAYERS_VERTICAL \
  -corner_avoidance $PIN_CORNER_AVOIDANCE -write_pin_placement $::env(REPORTS_DIR)/2_3_pins.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
fail_on "unplaced pins" $unplaced
puts "pins: [llength [$block getBTerms]] ports placed"

write_db $::env(RESULTS_DIR)/2_3_pins.odb
