# Placement guidance of the spine

# Find the register behind a port, through at most a few buffers and inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$wanted} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      return NULL
    }
    set inst [[lindex $next 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return NULL
    }
    if {[$master isSequential]} {
      return [expr {[string match "ICG*" [$master getName]] ? "NULL" : $inst}]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return NULL
    }
    set net [expr {[$bterm getIoType] eq "INPUT" ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
  }
  return NULL
}

# Seat each port register in the spine's nearest free sites to its pin, south or north, and hold it there
# The placer would otherwise pull them toward the logic they feed, since the port paths have slack to spare.
proc seat_port_registers {block spine_lx spine_ux depth} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  # Collect the rows that cross the spine, nearest each edge first
  set south {}
  set north {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $spine_lx || [$box xMin] >= $spine_ux} {
      continue
    }
    if {[$box yMin] < $middle} {
      lappend south [list [$box yMin] $row]
    } else {
      lappend north [list [$box yMin] $row]
    }
  }
  set rows(south) [lmap entry [lrange [lsort -integer -index 0 $south] 0 $depth-1] {lindex $entry 1}]
  set rows(north) [lmap entry [lrange [lsort -integer -decreasing -index 0 $north] 0 $depth-1] {lindex $entry 1}]

  # Mark the sites that fixed cells already take
  set site_width [[[lindex $rows(south) 0] getSite] getWidth]
  array set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach side {south north} {
      foreach row $rows($side) {
        set row_box [$row getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} {
          continue
        }
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
          set taken([$row getName],[expr {($x - [$row_box xMin]) / $site_width}]) 1
        }
      }
    }
  }

  # Seat the registers in pin order along each edge
  set wanted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [set inst [port_register $bterm]] eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend wanted [list $pin_x [expr {$pin_y < $middle ? "south" : "north"}] $inst]
  }
  set seated 0
  set seen {}
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry pin_x side inst
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set place {}
    foreach row $rows($side) {
      set row_box [$row getBBox]
      set low [expr {max(0, ($spine_lx - [$row_box xMin] + $site_width - 1) / $site_width)}]
      set high [expr {min([$row getSiteCount], ($spine_ux - [$row_box xMin]) / $site_width)}]
      set aim [expr {max($low, min($high - $sites, ($pin_x - [$row_box xMin]) / $site_width - $sites / 2))}]
      for {set step 0} {$step < $high - $low && $place eq ""} {incr step} {
        foreach start [list [expr {$aim + $step}] [expr {$aim - $step}]] {
          if {$start < $low || $start + $sites > $high} {
            continue
          }
          set free 1
          for {set i 0} {$i < $sites} {incr i} {
            if {[info exists taken([$row getName],[expr {$start + $i}])]} {
              set free 0
              break
            }
          }
          if {$free} {
            set place [list $row $start]
            break
          }
        }
      }
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      error "port registers: no free site for [$inst getName] within $depth rows of the $side edge"
    }
    lassign $place row start
    for {set i 0} {$i < $sites} {incr i} {
      set taken([$row getName],[expr {$start + $i}]) 1
    }
    set row_box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$row_box xMin] + $start * $site_width}] [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr seated
  }
  return [dict keys $seen]
}

# Seat a unit's registers over a box of rows, evenly spread, and hold them there
# Only registers keep their unit's name, so the unit's logic follows them by its wires alone.
proc seat_unit {block patterns box} {
  set site_width 0
  set slots {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [lindex $box 1] || [$row_box yMax] > [lindex $box 3] ||
        [$row_box xMax] <= [lindex $box 0] || [$row_box xMin] >= [lindex $box 2]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set low [expr {max(0, ([lindex $box 0] - [$row_box xMin] + $site_width - 1) / $site_width)}]
    set high [expr {min([$row getSiteCount], ([lindex $box 2] - [$row_box xMin]) / $site_width)}]
    lappend slots [list $row $low $high]
  }
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0 || [llength $slots] == 0} {
    error "guides: nothing to seat for $patterns"
  }

  # Give each row an equal share of the registers, spread evenly along it
  set per_row [expr {int(ceil([llength $registers] / double([llength $slots])))}]
  set index 0
  foreach slot [lsort -integer -index 0 [lmap slot $slots {list [[[lindex $slot 0] getBBox] yMin] {*}$slot}]] {
    lassign $slot y row low high
    set row_box [$row getBBox]
    set spacing [expr {($high - $low) / double($per_row)}]
    for {set i 0} {$i < $per_row && $index < [llength $registers]} {incr i} {
      set inst [lindex $registers $index]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$row_box xMin] + ($low + int($i * $spacing)) * $site_width}] [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr index
    }
  }
  return [lmap inst $registers {$inst getName}]
}
