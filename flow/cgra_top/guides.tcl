# Placement guidance of the spine

# Find the register on a net, through at most a few buffers and inverters, among its loads or behind its driver
proc net_register {net loads} {
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$loads ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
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
    set net [expr {$loads ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
  }
  return NULL
}

# Find the register behind a port
proc port_register {bterm} {
  return [net_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
}

# Write the distance from each pin group's registers to the pins, for the ports and the tile pins
# A group is named by the first two words of a bus name, or the first where there are only two.
proc report_pin_registers {block file} {
  set dbu [$block getDbUnitsPerMicron]
  array set distances {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [set inst [port_register $bterm]] eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend distances(port\ [pin_group [$bterm getName]]) [pin_distance $inst $x $y $dbu]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" ||
          [set register [net_register $net [$iterm isOutputSignal]]] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend distances(tile\ [pin_group [[$iterm getMTerm] getName]]) \
        [pin_distance $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $dbu]
    }
  }
  set out [open $file w]
  foreach group [lsort [array names distances]] {
    set values $distances($group)
    puts $out [format "%-14s %4d pins, register %6.1f um from its pin on average, %6.1f um at most" $group \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  close $out
}

# Name a pin's group, as in dfe_in, l1_out, axil or link_in
proc pin_group {name} {
  set words [split [regsub {\[\d+\]$} $name {}] _]
  return [join [lrange $words 0 [expr {[llength $words] > 2 ? 1 : 0}]] _]
}

# Measure from a pin to the middle of a cell
proc pin_distance {inst x y dbu} {
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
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

# Name a cell's unit, the first level of its name, as in g_permute[3] or u_l1_port
proc unit_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Collect each fence's cells: the registers whose names begin with one of its prefixes, and the logic that feeds
# no other fence's registers
# Synthesis keeps the unit's name on registers only, so the logic is found by its cone.
proc fence_members {block fences} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {fence prefixes} $fences {
      if {[lsearch -exact [lmap prefix $prefixes {string equal -length [string length $prefix] $prefix $name}] 1] >= 0} {
        dict lappend registers $fence $inst
        break
      }
    }
  }
  array set feeds {}
  dict for {fence insts} $registers {
    set pending {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
          lappend pending $iterm
        }
      }
    }
    array unset seen
    while {[llength $pending] > 0} {
      set iterm [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] ||
            [info exists seen([$inst getName])]} {
          continue
        }
        set seen([$inst getName]) 1
        lappend feeds([$inst getName]) $fence
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
  }
  set members $registers
  foreach name [array names feeds] {
    if {[llength $feeds($name)] == 1} {
      dict lappend members [lindex $feeds($name) 0] [$block findInst $name]
    }
  }
  return $members
}

# Find the tile pins and ports that a cell reaches, through buffers and inverters, over nets of small fanout
# Each pin comes as its owner and its place.
proc cell_pins {inst fanout} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm isClocked]} {
      continue
    }
    set forward [$iterm isOutputSignal]
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend pins [list port $x $y]
          }
        }
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if {[$master isBlock]} {
            set box [$other getBBox]
            lappend pins [list [$other getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            continue
          }
          if {[$master isSequential] || ($forward ? ![$other isInputSignal] : ![$other isOutputSignal])} {
            continue
          }
          set ins [lmap it [[$other getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
          set outs [lmap it [[$other getInst] getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
          if {[llength $ins] == 1 && [llength $outs] == 1} {
            lappend next [[lindex [expr {$forward ? $outs : $ins}] 0] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $pins
}

# Size a fence across the spine for some cells, centred on the span of their pins
proc fence_box {cells pins lx ux fill} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set height [expr {round($area / $fill / ($ux - $lx))}]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set centre [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  return [list $lx [expr {$centre - $height / 2}] $ux [expr {$centre + $height - $height / 2}]]
}

# Move a box along the spine, the least distance that keeps it inside the rows and clear of the boxes before it
proc clear_box {box boxes low high} {
  lassign $box lx ly ux uy
  set height [expr {$uy - $ly}]
  set candidates [list [expr {min(max($ly, $low), $high - $height)}]]
  foreach other $boxes {
    lassign $other olx oly oux ouy
    lappend candidates [expr {$oly - $height}] $ouy
  }
  set best ""
  foreach y [lsort -unique -integer $candidates] {
    if {$y < $low || $y + $height > $high} {
      continue
    }
    set clear 1
    foreach other $boxes {
      lassign $other olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $y < $ouy && $oly < $y + $height} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($y - $ly) < abs($best - $ly))} {
      set best $y
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list $lx $best $ux [expr {$best + $height}]]
}
