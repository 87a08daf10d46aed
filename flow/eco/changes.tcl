# Cells and nets changed since the release

# Read the released cells' masters and places
proc read_release_cells {} {
  set file [open $::env(REPORTS_DIR)/release.cells]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name master x y orient
    set ::release_cell($name) [list $master $x $y $orient]
  }
  close $file
}

# Sort the layout's cells into added, resized, moved and unchanged, fillers aside
proc compare_cells {} {
  set block [ord::get_db_block]
  set result [dict create added {} resized {} moved {} unchanged {} removed {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set present $name 1
    if {![info exists ::release_cell($name)]} {
      dict lappend result added $inst
      continue
    }
    lassign $::release_cell($name) old_master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$old_master ne $master} {
      dict lappend result resized $inst
    } elseif {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
      dict lappend result moved $inst
    } else {
      dict lappend result unchanged $inst
    }
  }
  foreach name [array names ::release_cell] {
    if {![dict exists $present $name] && ![string match FILLER* [lindex $::release_cell($name) 0]]} {
      dict lappend result removed $name
    }
  }
  return $result
}

# Give the signal nets whose pins changed or moved: those the patch recorded and those of changed cells
proc touched_nets {cells} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $::env(REPORTS_DIR)/1_patch.nets]
  foreach name [split [read $file] \n] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
  foreach kind {added resized moved} {
    foreach inst [dict get $cells $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Destroy the wires of some nets
proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Hold every unchanged cell in place around a legalization, and fail if one moved
proc legalize_changes {} {
  set held {}
  foreach inst [dict get [compare_cells] unchanged] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved [dict get [compare_cells] moved]
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] unchanged cells moved, first [[lindex $moved 0] getName]"
  }
}
