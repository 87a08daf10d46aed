# Tile placement

# Place the tiles by row: west column MY from the south, east column MX from the south
set core [$block getCoreArea]
set tiles [find_tiles $block]
set west_x [$core xMin]
set east_x [expr {[$core xMin] + $tile_width + $spine}]
proc place_tile {inst x y orientation dbu} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation -exact
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "tiles: $name landed at ([$box xMin], [$box yMin]), not ($x, $y)"
  }
  $inst setPlacementStatus FIRM
  puts [format "tiles: %-16s %-2s at (%.3f, %.3f) um" $name $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach row $WEST_ROWS index {0 1 2 3} {
  place_tile [dict get $tiles $row] $west_x [expr {[$core yMin] + $strip + $index * $pitch}] $WEST_ORIENTATION $dbu
}
foreach row $EAST_ROWS index {0 1 2 3} {
  place_tile [dict get $tiles $row] $east_x [expr {[$core yMin] + $strip + $east_shift + $index * $pitch}] $EAST_ORIENTATION $dbu
}

# Check every tile against the top's tracks, fins, rows and sites
fail_on "tile placement" [check_tiles $block]

# Cut the rows around the tiles
cut_rows -halo_width_x $TILE_HALO_X -halo_width_y $TILE_HALO_Y

# Trim the rows that cross a channel to the spine, so that no cell stands between two tiles of a column
# The end strips' rows are trimmed too, to the spine and a short reach beside it, since the placer
# otherwise spills the crowded ends' cells up to 100 um along them, away from the logic they serve.
set spine_lx [expr {$west_x + $tile_width + round($TILE_HALO_X * $dbu)}]
set spine_ux [expr {$east_x - round($TILE_HALO_X * $dbu)}]
set reach [expr {int(round($END_STRIP_REACH * $dbu) / [$site getWidth]) * [$site getWidth]}]
set stack_ly [expr {[$core yMin] + $strip}]
set stack_uy [expr {[$core yMax] - $strip}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx $spine_lx
  set row_ux $spine_ux
  if {[$box yMin] < $stack_ly || [$box yMax] > $stack_uy} {
    set row_lx [expr {max([$box xMin], $spine_lx - $reach)}]
    set row_ux [expr {min([$box xMax], $spine_ux + $reach)}]
  }
  if {[$box xMin] >= $row_lx && [$box xMax] <= $row_ux} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_lx $y $orient HORIZONTAL \
    [expr {($row_ux - $row_lx) / [$row_site getWidth]}] [$row_site getWidth]
  incr trimmed
}
puts "tiles: $trimmed channel and end rows trimmed to the spine"

# Place taps in the rows that are left
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $TILE_HALO_X -halo_width_y $TILE_HALO_Y
