# Spare cell groups
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_2_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find every master first, so that a misspelt kind stops the stage
set kinds {}
foreach {kind name count} $SPARE_KINDS {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name for kind $kind"
  }
  lappend kinds [list $kind $master $count]
}
set tie_master [$db findMaster $SPARE_TIE_CELL]
if {$tie_master eq "NULL"} {
  error "spares: no tie cell $SPARE_TIE_CELL"
}

# Mark the cells whose nets reach the dense control units
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $SPARE_CONTROL_UNITS {
    if {[string match $pattern $name]} {
      dict set control $name 1
      break
    }
  }
}
set near_control {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $control [[$iterm getInst] getName]]} {
      set reaches 1
      break
    }
  }
  if {$reaches} {
    foreach iterm [$net getITerms] {
      dict set near_control [[$iterm getInst] getName] 1
    }
  }
}

# Collect the placed logic cells with their weights
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  set weight [expr {[dict exists $near_control [$inst getName]] ? $SPARE_CONTROL_WEIGHT : 1.0}]
  lappend points [list $x $y $weight]
}
set cell_count [llength $points]
puts "spares: $cell_count logic cells, [dict size $near_control] of them beside control units"

# Add the die's pins and the macros' pins, where repair will put port and hold buffers
set pin_points {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pin_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1.0]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 1.0]
    }
  }
}
puts "spares: [llength $pin_points] die and macro pins where buffers will stand"
set points [concat $points $pin_points]

# Settle the centres on one cell of each small bin, which keeps the edges of the logic exactly
set sample {}
set bins {}
foreach point $points {
  lassign $point x y
  set bin [expr {int($x / $SPARE_SAMPLE_BIN)}],[expr {int($y / $SPARE_SAMPLE_BIN)}]
  if {![dict exists $bins $bin]} {
    dict set bins $bin 1
    lappend sample $point
  }
}
puts "spares: [llength $sample] sample cells, one a bin of $SPARE_SAMPLE_BIN um"

# Nearest centre of a point, and its distance
proc nearest {x y centres} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Seed centres farthest first from a start, over a list of points
# Seeding without chance keeps the groups where they were from run to run.
proc farthest_first {points centres count} {
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach point $points {
      lassign $point x y
      set distance [lindex [nearest $x $y $centres] 1]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $x $y]
      }
    }
    lappend centres $far
  }
  return $centres
}

# Largest distance from any point to its nearest centre
proc reach {points centres} {
  set worst 0.0
  set far {}
  foreach point $points {
    lassign $point x y
    set distance [lindex [nearest $x $y $centres] 1]
    if {$distance > $worst} {
      set worst $distance
      set far [list $x $y]
    }
  }
  return [list $worst {*}$far]
}

# Cover the logic with the fewest groups that reach every cell
# Each round moves a centre to the middle of the box around its cells, which shrinks the
# largest reach, and the best set of centres seen is kept.
set middle_x 0.0
set middle_y 0.0
foreach point $sample {
  lassign $point x y
  set middle_x [expr {$middle_x + $x / [llength $sample]}]
  set middle_y [expr {$middle_y + $y / [llength $sample]}]
}
set centres [farthest_first $sample [list [list $middle_x $middle_y]] $SPARE_GROUPS]
set best_centres $centres
set best_reach [lindex [reach $sample $centres] 0]
for {set round 0} {$round < $SPARE_ROUNDS} {incr round} {
  set boxes [lrepeat [llength $centres] {1e30 1e30 -1e30 -1e30}]
  foreach point $sample {
    lassign $point x y
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $boxes $index] x0 y0 x1 y1
    lset boxes $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 >= $x0} {
      lset centres $index [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    incr index
  }
  set round_reach [lindex [reach $sample $centres] 0]
  if {$round_reach < $best_reach} {
    set best_reach $round_reach
    set best_centres $centres
  }
}

# Then pull the centre nearest the farthest cell a step toward it, again keeping the best
set centres $best_centres
for {set step 0} {$step < $SPARE_PULLS} {incr step} {
  lassign [reach $sample $centres] worst far_x far_y
  if {$worst < $best_reach} {
    set best_reach $worst
    set best_centres $centres
  }
  set index [lindex [nearest $far_x $far_y $centres] 0]
  lassign [lindex $centres $index] cx cy
  set share [expr {0.25 * (1.0 - double($step) / $SPARE_PULLS)}]
  lset centres $index [list [expr {$cx + $share * ($far_x - $cx)}] [expr {$cy + $share * ($far_y - $cy)}]]
}
set centres $best_centres
puts [format "spares: %d covering groups reach every sampled cell within %.1f um" [llength $centres] $best_reach]

# Pull the centre nearest the farthest of all cells toward it, until every cell is close enough
# The covering settles on the sample, whose reach can fall short of every cell's by up to a
# bin's diagonal, and a group added for that alone would cover almost nothing.
proc pull_to_radius {points centres radius steps} {
  set best_centres $centres
  set best_reach [lindex [reach $points $centres] 0]
  for {set step 0} {$step < $steps && $best_reach > $radius} {incr step} {
    lassign [reach $points $centres] worst far_x far_y
    if {$worst < $best_reach} {
      set best_reach $worst
      set best_centres $centres
    }
    set index [lindex [nearest $far_x $far_y $centres] 0]
    lassign [lindex $centres $index] cx cy
    set share [expr {0.02 + 0.1 * (1.0 - double($step) / $steps)}]
    lset centres $index [list [expr {$cx + $share * ($far_x - $cx)}] [expr {$cy + $share * ($far_y - $cy)}]]
  }
  lassign [reach $points $centres] worst
  if {$worst < $best_reach} {
    set best_centres $centres
  }
  return $best_centres
}

# Add a group at the farthest cell only where pulling leaves a cell too far
set centres [pull_to_radius $points $centres $SPARE_PLACE_RADIUS $SPARE_EDGE_PULLS]
while {1} {
  lassign [reach $points $centres] far_distance far_x far_y
  if {$far_distance <= $SPARE_PLACE_RADIUS} {
    break
  }
  lappend centres [list $far_x $far_y]
  puts [format "spares: group added at (%.1f, %.1f), %.1f um from the nearest" $far_x $far_y $far_distance]
  set centres [pull_to_radius $points $centres $SPARE_PLACE_RADIUS $SPARE_EDGE_PULLS]
}
puts [format "spares: %d groups reach every logic cell within %.1f um" [llength $centres] [lindex [reach $points $centres] 0]]

# Put more groups among the control logic, at the weighted middles of its cells
set control_points [lmap point $points {expr {[lindex $point 2] > 1.0 ? $point : [continue]}}]
set control_centres [farthest_first $control_points $centres [expr {[llength $centres] + $SPARE_CONTROL_GROUPS}]]
set control_centres [lrange $control_centres [llength $centres] end]
for {set round 0} {$round < $SPARE_ROUNDS} {incr round} {
  set sums [lrepeat [llength $control_centres] {0.0 0.0 0}]
  foreach point $control_points {
    lassign $point x y
    lassign [nearest $x $y [concat $centres $control_centres]] index
    set index [expr {$index - [llength $centres]}]
    if {$index < 0} {
      continue
    }
    lassign [lindex $sums $index] sx sy n
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  }
  set index 0
  foreach sum $sums {
    lassign $sum sx sy n
    if {$n > 0} {
      lset control_centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    incr index
  }
}
set centres [concat $centres $control_centres]
lassign [reach $points $centres] final_reach
puts [format "spares: %d groups, %d among the control logic, every logic cell within %.1f um of one" \
  [llength $centres] [llength $control_centres] $final_reach]

# Keep each centre out of the macros with their halos and out of placement blockages
set keep_outs {}
set margin [expr {$SPARE_KEEP_OUT_MARGIN * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($SPARE_HALO * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc clear_of {x y keep_outs core_box margin} {
  lassign $core_box cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0 + $margin), $cx1 - $margin)}]
  set y [expr {min(max($y, $cy0 + $margin), $cy1 - $margin)}]
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      set moves [list \
        [list [expr {$x0 - $margin}] $y [expr {$x - $x0 + $margin}]] \
        [list [expr {$x1 + $margin}] $y [expr {$x1 + $margin - $x}]] \
        [list $x [expr {$y0 - $margin}] [expr {$y - $y0 + $margin}]] \
        [list $x [expr {$y1 + $margin}] [expr {$y1 + $margin - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  return [list $x $y]
}

# Order the groups west to east, then south to north, for stable names
set placed {}
foreach centre $centres {
  lassign $centre x y
  lappend placed [clear_of [expr {$x * $dbu}] [expr {$y * $dbu}] $keep_outs $core_box $margin]
}
set placed [lsort -real -index 0 [lsort -real -index 1 $placed]]

# Build each group as a short stack of rows about its centre
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(REPORTS_DIR)/3_3_spares.rpt w]
puts $report "group x_um y_um cells"
set group 0
set spare_count 0
foreach centre $placed {
  lassign $centre cx cy
  set prefix [format "%s%02d" $SPARE_PREFIX $group]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  set cells {}
  foreach entry $kinds {
    lassign $entry kind master count
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list "${prefix}_${kind}_$k" $master]
    }
  }
  lappend cells [list "${prefix}_tie" $tie_master]

  # Spread the cells over rows, alternating above and below the centre
  set rows $SPARE_ROWS
  set widths [lrepeat $rows 0]
  set row_cells [lrepeat $rows {}]
  foreach cell $cells {
    set row [lindex [lsort -integer -indices $widths] 0]
    lset widths $row [expr {[lindex $widths $row] + [[lindex $cell 1] getWidth]}]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  }
  for {set row 0} {$row < $rows} {incr row} {
    set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2)}]
    set y [expr {round(($cy - $row_height / 2.0) / $row_height + $offset) * $row_height}]
    set x [expr {round(($cx - [lindex $widths $row] / 2.0) / $site_width) * $site_width}]
    foreach cell [lindex $row_cells $row] {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
        } elseif {$master eq $tie_master} {
          odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
        }
      }
      if {$master ne $tie_master} {
        incr spare_count
      }
    }
  }
  puts $report [format "%s %.2f %.2f %d" $prefix [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {[llength $cells] - 1}]]
  incr group
}
close $report
global_connect

# Keep repair off the spare gates and their ties
# The flops stay free, since a held flop stops the tree builder.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "${SPARE_PREFIX}*" $name] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match "${SPARE_PREFIX}*_tie_lo" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d groups, %d spare cells, %.2f%% of %d logic cells" \
  $group $spare_count [expr {100.0 * $spare_count / $cell_count}] $cell_count]
write_db $::env(RESULTS_DIR)/3_3_spares.odb
