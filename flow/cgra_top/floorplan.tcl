# Top floorplan
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source [file dirname [info script]]/checks.tcl
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the tile and the site
set tile [$db findMaster $TILE_MASTER]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set fin [expr {round($FIN_PITCH * $dbu)}]
set pitch [expr {round($TILE_PITCH * $dbu)}]
set margin [expr {round($CORE_MARGIN * $dbu)}]
puts [format "floorplan: tile %.3f x %.3f um on a %.3f um pitch" \
  [expr {$tile_width / double($dbu)}] [expr {$tile_height / double($dbu)}] $TILE_PITCH]

# Check the pitch against the row grid and the channel limit
set channel [expr {$pitch - $tile_height}]
if {$channel < 0 || $channel > 10 * $dbu || $pitch % $row_height != 0} {
  error "floorplan: a tile pitch of $TILE_PITCH um leaves a channel of [expr {$channel / double($dbu)}] um"
}

# Make die, core, rows and tracks, all in database units
proc make_floorplan {core_width core_height margin dbu} {
  global PLACE_SITE
  set um [expr {1.0 / $dbu}]
  set die_ux [expr {($core_width + 2 * $margin) * $um}]
  set die_uy [expr {($core_height + 2 * $margin) * $um}]
  initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list [expr {$margin * $um}] [expr {$margin * $um}] \
      [expr {$die_ux - $margin * $um}] [expr {$die_uy - $margin * $um}]]
  source $::env(MAKE_TRACKS)
}

# Lay a trial floorplan for its track grids, which count from the die's corner
make_floorplan [expr {3 * $tile_width}] [expr {3 * $pitch + $tile_height + 4 * $margin}] $margin $dbu

# Collect the tile's signal pin centres in its own frame
set pin_shapes {}
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_shapes [list [$box getTechLayer] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set pin_layers [lsort -unique [lmap shape $pin_shapes {[lindex $shape 0] getName}]]
puts "floorplan: [llength $pin_shapes] tile pin shapes on $pin_layers"
foreach shape $pin_shapes {
  if {[[lindex $shape 0] getDirection] ne "HORIZONTAL"} {
    error "floorplan: tile pins on [[lindex $shape 0] getName], which does not run along the port edge"
  }
}

# Find the east column's shift above the south end strip, the least on the fin grid that puts every mirrored pin on a track
# Under MX a pin at y lands at origin + height - y, so the tile's own track offset no longer cancels.
set strip [expr {round($END_STRIP * $dbu)}]
set east_shift -1
for {set shift 0} {$shift < $channel} {incr shift $fin} {
  set fits 1
  foreach shape $pin_shapes {
    lassign $shape layer y
    if {![on_tracks [$block findTrackGrid $layer] y [expr {$margin + $strip + $shift + $tile_height - $y}]]} {
      set fits 0
      break
    }
  }
  if {$fits} {
    set east_shift $shift
    break
  }
}
if {$east_shift < 0} {
  error "floorplan: no shift on the fin grid puts the east column's pins on tracks"
}
puts [format "floorplan: east column %.3f um up, %d fin pitches, %.3f um off the row grid" \
  [expr {$east_shift / double($dbu)}] [expr {$east_shift / $fin}] [expr {($east_shift % $row_height) / double($dbu)}]]

# Size the core: the columns and end strips high, 2:3 wide with the widest spine on whole sites
set core_height [expr {3 * $pitch + $tile_height + $east_shift + 2 * $strip}]
set core_height [expr {int(ceil($core_height / double($row_height))) * $row_height}]
set spine [expr {int(floor(($CORE_ASPECT * $core_height - 2 * $tile_width) / $site_width)) * $site_width}]

# Widen the spine to its least width where the tiles leave less, within the outline's tolerance
set least_spine [expr {int(ceil($SPINE_LEAST_WIDTH * $dbu / $site_width)) * $site_width}]
if {$spine < $least_spine} {
  set spine $least_spine
}
set core_width [expr {2 * $tile_width + $spine}]
set aspect [expr {double($core_width) / $core_height}]
if {abs($aspect / $CORE_ASPECT - 1.0) > $CORE_ASPECT_TOLERANCE} {
  error [format "floorplan: width to height %.4f is more than %.0f%% off %.4f" $aspect \
    [expr {100 * $CORE_ASPECT_TOLERANCE}] $CORE_ASPECT]
}
make_floorplan $core_width $core_height $margin $dbu

# Place the tiles
source [file dirname [info script]]/tiles.tcl

# Report the floorplan
set core [$block getCoreArea]
set die [$block getDieArea]
set um [expr {1.0 / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f), %d rows" \
  [expr {[$die dx] * $um}] [expr {[$die dy] * $um}] [expr {[$core dx] * $um}] [expr {[$core dy] * $um}] \
  [expr {[$core xMin] * $um}] [expr {[$core yMin] * $um}] [llength [$block getRows]]]
puts [format "floorplan: spine %.3f um, channels %.3f um, end strips %.3f um, east shift %.3f um, width to height %.4f" \
  [expr {$spine * $um}] [expr {$channel * $um}] [expr {$strip * $um}] [expr {$east_shift * $um}] \
  [expr {double([$core dx]) / [$core dy]}]]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
