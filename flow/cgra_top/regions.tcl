# Spine regions by data flow

# Give each lane-permute unit a fence beside the channel between the two rows that it joins
# The placer otherwise fills the channels with the L1 output FIFO and pushes the units up to 118 um away.
set fences {}
foreach inst [$block getInsts] {
  if {[string match {g_permute*} [set unit [unit_name $inst]]] && $unit ni $fences} {
    lappend fences $unit
  }
}
set fences [lsort -dictionary $fences]
set members [fence_members $block [concat {*}[lmap unit $fences {list $unit [list $unit.]}]]]

# Size each fence from its cells at 70% and centre it on the tile pins that they reach
# Broadcast nets such as the configuration bus and the resets say nothing of where a unit belongs.
set core [$block getCoreArea]
set fence_lx [expr {$spine_lx + round($TILE_HALO_X * $dbu)}]
set fence_ux [expr {$spine_ux - round($TILE_HALO_X * $dbu)}]
set boxes {}
foreach name $fences {
  set cells [dict get $members $name]
  set pins {}
  foreach inst $cells {
    lappend pins {*}[cell_pins $inst 16]
  }
  if {[llength $pins] == 0} {
    error "regions: the cells of $name reach no tile pin or port"
  }
  set box [fence_box $cells $pins $fence_lx $fence_ux 0.7]

  # Move the fence clear of those before it, since two units share each channel of the columns
  set placed [clear_box $box $boxes [$core yMin] [$core yMax]]
  if {$placed eq ""} {
    error "regions: no room in the spine for $name"
  }
  lappend boxes $placed

  # Make the region and put the unit's movable cells in its group
  # The placer holds a group's cells inside its region and every other cell outside, whatever the kind.
  set label [string map {[ _ ] {}} $name]
  set region [odb::dbRegion_create $block $label]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$placed
  set group [odb::dbGroup_create $region $label]
  foreach inst $cells {
    if {![$inst isFixed]} {
      $group addInst $inst
    }
  }
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  lassign $placed lx ly ux uy
  puts [format "regions: %-12s %5d cells, pins at y %.1f to %.1f um, fence at y %.1f to %.1f um" \
    $name [llength [$group getInsts]] [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}] \
    [expr {$ly / double($dbu)}] [expr {$uy / double($dbu)}]]
}
