# Placement of the patch's cells
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(RESULTS_DIR)/1_patch.odb
set block [ord::get_db_block]
read_release_cells

# Put each new cell at the mean of the placed pins that it connects
# A cell that reaches only other new cells waits for them, round by round, and
# the later rounds count the new cells' places too, which pulls a chain of new
# cells together instead of leaving each halfway between far pins.
set waiting {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} {
    lappend waiting $inst
  }
}
puts "place: [llength $waiting] new cells"
set new_cells $waiting
for {set round 0} {$round < 40 && ([llength $waiting] > 0 || $round < 20)} {incr round} {
  set still {}
  foreach inst [expr {[llength $waiting] > 0 ? $waiting : $new_cells}] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "place: [llength $waiting] new cells reach no placed pin, first [[lindex $waiting 0] getName]"
}

# Legalize the new cells with every released cell held, fillers out of the way
remove_fillers
legalize_changes
check_placement -verbose
global_connect

# Report how far the new cells lie from their first guess
set cells [compare_cells]
puts "place: [llength [dict get $cells added]] cells placed, [llength [dict get $cells moved]] released cells moved"
write_db $::env(RESULTS_DIR)/2_place.odb
