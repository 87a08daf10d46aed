# Floorplan and stage checks

# Find the tiles by master, keyed by the row number in their names
proc find_tiles {block} {
  global TILE_MASTER
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $TILE_MASTER} {
      continue
    }
    if {![regexp {row\D*(\d+)} [$inst getName] -> row] || [dict exists $tiles $row]} {
      error "tiles: cannot tell the row of [$inst getName]"
    }
    dict set tiles $row $inst
  }
  if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "tiles: found rows [lsort -integer [dict keys $tiles]] of $TILE_MASTER, expected 0 to 7"
  }
  return $tiles
}

# Tell whether a coordinate lies on one of a layer's track patterns
proc on_tracks {grid direction coordinate} {
  set count [expr {$direction eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$direction eq "y" ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

# Count tile pins off the top's tracks
proc tile_pins_off_tracks {block inst} {
  set misses {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set transform [$inst getTransform]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set coordinate [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set direction y
        } else {
          set coordinate [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set direction x
        }
        if {$grid eq "NULL" || ![on_tracks $grid $direction $coordinate]} {
          lappend misses "[$inst getName]/[$mterm getName] [$layer getName] $direction=$coordinate"
        }
      }
    }
  }
  return $misses
}

# Check every tile: placed, fixed, inside the core, oriented, apart, on tracks and grids
proc check_tiles {block} {
  global WEST_ROWS WEST_ORIENTATION EAST_ORIENTATION FIN_PITCH
  set dbu [$block getDbUnitsPerMicron]
  set fin [expr {round($FIN_PITCH * $dbu)}]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set faults {}
  set boxes {}
  dict for {row inst} [find_tiles $block] {
    set name [$inst getName]
    set west [expr {$row in $WEST_ROWS}]
    set wanted [expr {$west ? $WEST_ORIENTATION : $EAST_ORIENTATION}]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name: status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ne $wanted} {
      lappend faults "$name: orientation [$inst getOrient], planned $wanted"
    }
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      lappend faults "$name: outside the core"
    }
    if {($ly - [$core yMin]) % $fin != 0} {
      lappend faults "$name: origin y=$ly off the fin grid"
    }
    if {$west && ($ly - [$core yMin]) % [$site getHeight] != 0} {
      lappend faults "$name: origin y=$ly off the row grid"
    }
    if {($lx - [$core xMin]) % [$site getWidth] != 0} {
      lappend faults "$name: origin x=$lx off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        lappend faults "$name: overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
    foreach miss [tile_pins_off_tracks $block $inst] {
      lappend faults "off track: $miss"
    }
  }
  return $faults
}

# Find instances with a supply pin on no net
proc unconnected_supplies {block} {
  set misses {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $misses
}

# Stop the stage on faults, listing the first few
proc fail_on {what faults} {
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "$what: [llength $faults] faults"
  }
  puts "check: $what clean"
}

# List the endpoints that no constraint times
proc unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set source [open $report]
  set lines [split [read $source] "\n"]
  close $source
  return [lmap line [lsearch -all -inline -regexp $lines {^\s+\S}] {string trim $line}]
}
