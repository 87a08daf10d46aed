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

# Put every pin where release 1.1 placed it, box for box
# The pins were placed once by the pin placer within the spine's span, and that placer
# follows the netlist, so a new synthesis would move them. The hand-off froze them.
proc frozen_pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name for its frozen place"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
source $PIN_PLACES
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
fail_on "unplaced pins" $unplaced
puts "pins: [llength [$block getBTerms]] ports placed"

write_db $::env(RESULTS_DIR)/2_3_pins.odb
