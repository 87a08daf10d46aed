# Cells and nets changed since the base

# Read the base cells' masters and places
proc read_base_cells {} {
  set file [open $::env(REPORTS_DIR)/base.cells]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name master x y orient
    set ::base_cell($name) [list $master $x $y $orient]
  }
  close $file
}

# Sort the layout's cells into added, resized, moved and unchanged, fill included
proc compare_cells {} {
  set block [ord::get_db_block]
  set result [dict create added {} resized {} moved {} unchanged {} removed {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![info exists ::base_cell($name)]} {
      dict lappend result added $inst
      continue
    }
    lassign $::base_cell($name) master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend result resized $inst
    } elseif {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
      dict lappend result moved $inst
    } else {
      dict lappend result unchanged $inst
    }
  }
  foreach name [array names ::base_cell] {
    if {![dict exists $present $name]} {
      dict lappend result removed $name
    }
  }
  return $result
}

# Fail unless every base cell stands as it stood
proc check_cells {stage} {
  set cells [compare_cells]
  foreach kind {added removed resized moved} {
    set count [llength [dict get $cells $kind]]
    if {$count > 0} {
      error "$stage: $count cells $kind, and a metal fix changes no cell"
    }
  }
}

# Give the signal nets that the spare stage rewired
proc rewired_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $::env(REPORTS_DIR)/2_spares.nets]
  foreach name [split [read $file] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the layout"
    }
    dict set nets $name $net
  }
  close $file
  return $nets
}
