# Spare cells of a metal-only fix
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source [file dirname [info script]]/changes.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(RESULTS_DIR)/patch
read_base_cells

# Read the mapped fix: its cells with their pins, and the assigns between ports
set cells {}
set assigns {}
set file [open $patch/mapped/fix.v]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+);} $line -> target source]} {
    dict set assigns $target $source
  } elseif {$cell eq "" && [regexp {^\s*(\S+)\s+(\S+)\s+\($} $line -> master name] && $master ne "module"} {
    set cell [string trimleft $name \\]
    dict set cells $cell master $master
    dict set cells $cell pins {}
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
    dict set cells $cell pins $pin [string trim $net]
  } elseif {[regexp {^\s*\);} $line]} {
    set cell ""
  }
}
close $file
puts "spares: the fix has [dict size $cells] cells and [dict size $assigns] assigns"

# Read the ports' binding to the layout
set port_net {}
set port_register {}
set port_pin {}
set file [open $patch/ports.txt]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  lassign $words direction signal kind
  switch $kind {
    net {
      set net [$block findNet [join [lrange $words 3 end] " "]]
      if {$net eq "NULL"} {
        error "spares: no net [lrange $words 3 end] for $signal"
      }
      dict set port_net $signal $net
    }
    register {
      dict set port_register $signal [lrange $words 3 end]
    }
    pin {
      set inst [$block findInst [lindex $words 3]]
      if {$inst eq "NULL"} {
        error "spares: no cell [lindex $words 3] for $signal"
      }
      dict set port_pin $signal [$inst findITerm [lindex $words 4]]
    }
  }
}
close $file

# Read the new registers and their clock leaves
set registers {}
set file [open $patch/registers.txt]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  dict set registers [lindex $words 1] [dict create signal [lindex $words 2] clock_pin [lindex $words 3] leaves [lrange $words 4 end]]
}
close $file

# Collect the free spares by master, with their places
set free {}
set tie_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${SPARE_PREFIX}*" $name] || [string match "*_tie" $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match "${SPARE_PREFIX}*_tie_lo" [[$iterm getNet] getName]]} {
      dict set tie_of $name [$iterm getNet]
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Give the centre of a pin, in microns
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Give the place of a layout net's driver, the anchor of a fix input
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  error "spares: net [$net getName] has no driver"
}

# Read the spare that the mapping set aside for each cell
set reserved {}
set file [open $patch/mapped/partition.txt]
while {[gets $file line] >= 0} {
  lassign [split $line " "] kind cell spare
  if {$kind eq "cell"} {
    dict set reserved $cell [$block findInst $spare]
  }
}
close $file

# Gather the nets of the fix: the movable cells and the fixed places on each
# A new register is a movable node too, on its state and data nets.
set net_nodes {}
set net_anchors {}
dict for {cell entry} $cells {
  dict for {pin net} [dict get $entry pins] {
    dict lappend net_nodes $net $cell
  }
}
dict for {signal net} $port_net {
  dict lappend net_anchors $signal [driver_place $net]
}
dict for {signal iterm} $port_pin {
  dict lappend net_anchors $signal [pin_place $iterm]
}
dict for {signal entry} $port_register {
  lassign $entry base pin
  set register "register:$base"
  dict lappend net_nodes $signal $register
}
dict for {target source} $assigns {
  if {[dict exists $net_anchors $source]} {
    foreach place [dict get $net_anchors $source] {
      dict lappend net_anchors $target $place
    }
  }
}

# Find each node's ideal place by averaging over its nets, fixed places held
set nodes [concat [dict keys $cells] [lmap base [dict keys $registers] {string cat "register:" $base}]]
set all_x 0.0
set all_y 0.0
set anchor_count 0
dict for {net places} $net_anchors {
  foreach place $places {
    set all_x [expr {$all_x + [lindex $place 0]}]
    set all_y [expr {$all_y + [lindex $place 1]}]
    incr anchor_count
  }
}
set centre [list [expr {$all_x / $anchor_count}] [expr {$all_y / $anchor_count}]]
set place {}
foreach node $nodes {
  dict set place $node $centre
}
for {set round 0} {$round < 50} {incr round} {
  foreach node $nodes {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {net members} $net_nodes {
      if {$node ni $members} {
        continue
      }
      set points {}
      if {[dict exists $net_anchors $net]} {
        set points [dict get $net_anchors $net]
      }
      foreach other $members {
        if {$other ne $node} {
          lappend points [dict get $place $other]
        }
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Take the nearest free spare of each node's master, nodes with the most fixed places first
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc inst_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc node_master {node} {
  if {[string match "register:*" $node]} {
    return $::SPARE_FLOP_MASTER
  }
  return [dict get $::cells $node master]
}
foreach {kind name count} $SPARE_KINDS {
  if {[[[ord::get_db] findMaster $name] isSequential]} {
    set SPARE_FLOP_MASTER $name
  }
}
set output_slack {}
set file [open $patch/places.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "output"} {
    dict set output_slack [lindex $line 1] [lindex $line 4]
  }
}
close $file

# Give each node the least slack of the endpoints that it feeds, nodes on the tightest paths first
proc node_slack {node} {
  if {[dict exists $::slack_memo $node]} {
    return [dict get $::slack_memo $node]
  }
  dict set ::slack_memo $node 1e9
  set least 1e9
  dict for {net members} $::net_nodes {
    if {$node ni $members} {
      continue
    }
    if {[dict exists $::output_slack $net]} {
      set least [expr {min($least, [dict get $::output_slack $net])}]
    }
    dict for {target source} $::assigns {
      if {$source eq $net && [dict exists $::output_slack $target]} {
        set least [expr {min($least, [dict get $::output_slack $target])}]
      }
    }
    foreach other $members {
      if {$other ne $node && ![string match "register:*" $other] && [node_drives $node $net]} {
        set least [expr {min($least, [node_slack $other])}]
      }
    }
  }
  dict set ::slack_memo $node $least
  return $least
}
proc node_drives {node net} {
  if {[string match "register:*" $node]} {
    return 0
  }
  dict for {pin connected} [dict get $::cells $node pins] {
    if {$connected eq $net && $pin in {Y QN Q}} {
      return 1
    }
  }
  return 0
}
set slack_memo {}
set order {}
foreach node $nodes {
  lappend order [list $node [node_slack $node]]
}
set assigned {}
foreach entry [lsort -real -increasing -index 1 $order] {
  set node [lindex $entry 0]
  set master [node_master $node]
  if {[dict exists $reserved $node]} {
    set best [dict get $reserved $node]
  } else {
    set best ""
    foreach inst [dict get $free $master] {
      set gap [distance [inst_place $inst] [dict get $place $node]]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
  }
  if {$best eq "" || $best eq "NULL" || $best ni [dict get $free $master]} {
    error "spares: no free spare $master for $node"
  }
  dict set assigned $node $best
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
}

# Give each fix net its layout net, making new ones for inner nets
set changed_nets {}
set layout_of {}
proc layout_net_of {net} {
  global block
  if {[dict exists $::layout_of $net]} {
    return [dict get $::layout_of $net]
  }
  if {[dict exists $::assigns $net]} {
    set result [layout_net_of [dict get $::assigns $net]]
  } elseif {[dict exists $::port_net $net]} {
    set result [dict get $::port_net $net]
  } elseif {[regexp {^1'[bh]0$} $net]} {
    set result TIE_LOW
  } elseif {[regexp {^1'[bh]1$} $net]} {
    error "spares: the fix needs a constant 1, and the spares hold only low ties"
  } else {
    set result [odb::dbNet_create $block "$::env(ECO_NAME)_net_[dict size $::layout_of]"]
  }
  dict set ::layout_of $net $result
  return $result
}

# Wire one spare pin to a net, leaving its tie
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$net eq "TIE_LOW"} {
    if {$old eq "NULL" || ![string match "$::SPARE_PREFIX*_tie_lo" [$old getName]]} {
      error "spares: [$inst getName]/$pin has no tie to keep"
    }
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set tie_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tie_held
    dict set ::changed_nets [$old getName] 1
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed_nets [$net getName] 1
}

# Wire the mapped cells into their spares
set report [open $::env(REPORTS_DIR)/2_spares.rpt w]
puts $report "# spare, master, fix cell, driven net, distance from fan-in (um)"
dict for {cell entry} $cells {
  set inst [dict get $assigned $cell]
  dict for {pin net} [dict get $entry pins] {
    wire_pin $inst $pin [layout_net_of $net]
  }
}

# Wire the new registers into spare flops on their nearest clock leaf
dict for {base entry} $registers {
  set inst [dict get $assigned "register:$base"]
  set best ""
  foreach name [dict get $entry leaves] {
    set leaf [$block findNet $name]
    set gap [distance [driver_place $leaf] [inst_place $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  wire_pin $inst [dict get $entry clock_pin] $best
  wire_pin $inst QN [layout_net_of [dict get $entry signal]]
  dict for {signal binding} $port_register {
    lassign $binding register_base pin
    if {$register_base eq $base && $pin ne ""} {
      wire_pin $inst $pin [layout_net_of $signal]
    }
  }
  puts "spares: register $base in [$inst getName] on clock leaf [$best getName], [format %.1f $best_gap] um from its driver"
  dict set leaf_of $base [$best getName]
}

# Move each changed endpoint onto its fix net
dict for {signal iterm} $port_pin {
  set net [layout_net_of $signal]
  if {$net eq "TIE_LOW"} {
    error "spares: endpoint [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would need a tie"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set changed_nets [$old getName] 1
  dict set changed_nets [$net getName] 1
}

# Report each spare taken with its distance from the drivers of its inputs
foreach node $nodes {
  set inst [dict get $assigned $node]
  set gaps {}
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$net getName]
    } elseif {[$iterm isInputSignal] && ![string match "$SPARE_PREFIX*_tie_lo" [$net getName]] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend gaps [distance [driver_place $net] [inst_place $inst]]
    }
  }
  set reach [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}]
  regexp "^${SPARE_PREFIX}(\\d+)_" [$inst getName] -> group
  puts $report [format "%s %s %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $node $output $reach]
}
close $report

# Keep the list of rewired nets for routing
set out [open $::env(REPORTS_DIR)/2_spares.nets w]
puts $out [join [dict keys $changed_nets] \n]
close $out
check_cells spares
puts "spares: [llength $nodes] spares taken, [dict size $changed_nets] nets rewired"
write_db $::env(RESULTS_DIR)/2_spares.odb
