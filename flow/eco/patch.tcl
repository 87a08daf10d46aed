# Functional patch of the released top
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS_DIR)

# Time the release on its own parasitics
read_spef $::env(ECO_BASE_SPEF)
hold_budgets
set out [open $::env(REPORTS_DIR)/release.slack.rpt w]
puts $out [format "setup WNS slow %.1f ps\nhold WNS fast %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $out
puts [format "patch: release setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Record every released cell with its master and place, for the later stages' checks
set out [open $::env(REPORTS_DIR)/release.cells w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $out

# Number both netlists' cones
interp recursionlimit {} 20000
source [file dirname [info script]]/cones.tcl
read_netlist $::env(ECO_BASE_NETLIST) old
read_netlist $::env(NETLIST) new
set old_ends [endpoints old]
foreach net [array names old_node] {
  set id $old_node($net)
  set value [signature old $net]
  if {![info exists old_by_signature($value)] || $id ni $old_by_signature($value)} {
    lappend old_by_signature($value) $id
  }
}
set new_ends [endpoints new]

# Give an endpoint's net in one netlist
proc endpoint_net {prefix key} {
  upvar #0 ${prefix}_register registers ${prefix}_pins pins
  if {[regexp {^port:(.*)$} $key -> port]} {
    return $port
  }
  regexp {^(.*)/([^/]+)$} $key -> name pin
  if {[info exists registers($name)]} {
    set name $registers($name)
  }
  return [dict get $pins($name) $pin]
}

# Find the endpoints whose logic changed
set changed {}
dict for {key entry} $new_ends {
  lassign $entry kind id
  if {![dict exists $old_ends $key]} {
    error "patch: $key is new, and the patch adds no registers"
  }
  if {[lindex [dict get $old_ends $key] 1] == $id} {
    continue
  }
  if {$kind eq "clock"} {
    error "patch: the clock of $key changed, and the patch keeps every clock"
  }
  set new_endpoint [endpoint_net new $key]
  set old_endpoint [endpoint_net old $key]
  set same [same_function $new_endpoint $old_endpoint]
  if {$same == -1} {
    set ::bdd_limit 400000
    set same [same_function $new_endpoint $old_endpoint 1]
    set ::bdd_limit 50000
  }
  if {$same != 1} {
    lappend changed $key
  }
}
foreach key [dict keys $old_ends] {
  if {![dict exists $new_ends $key]} {
    error "patch: $key is gone, and the patch removes no registers"
  }
}
puts "patch: [llength $changed] of [dict size $new_ends] endpoints changed"
foreach key $changed {
  puts "patch: changed $key"
}

# Give the cell that a leaf or an old node stands for in the layout
proc layout_net {id} {
  global block
  if {[info exists ::layout_net($id)]} {
    return $::layout_net($id)
  }
  set key $::key_of($id)
  set net NULL
  if {[regexp {^Q:(.*)/([^/]+)$} $key -> base pin]} {
    set net [[[$block findInst $::old_register($base)] findITerm $pin] getNet]
  } elseif {[regexp {^T:(.*)/([^/]+)$} $key -> tile pin]} {
    set net [[[$block findInst $tile] findITerm $pin] getNet]
  } elseif {[regexp {^P:(.*)$} $key -> port]} {
    set net [port_buffer_output $port]
  } elseif {[info exists ::old_net($id)] && [info exists ::old_driver($::old_net($id))]} {
    lassign $::old_driver($::old_net($id)) name pin
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [info exists ::master_function([[$inst getMaster] getName],$pin)] &&
        $::master_function([[$inst getMaster] getName],$pin) eq $::master_function($::old_cell($name),$pin)} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [layout_signature $net] != [signature old $::old_net($id)]} {
        incr ::rebuilt
        set net NULL
      }
    }
  }
  if {$net eq "NULL"} {
    set net [copy_gate $id]
  }
  set ::layout_net($id) $net
  return $net
}

# Give the net behind an input port's buffer, since the port keeps driving its buffer alone
proc port_buffer_output {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port in the layout"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "patch: port $port drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "patch: the buffer of port $port has no output"
}

# Copy the new netlist's gate of a node into the layout, with its inputs first
proc copy_gate {id} {
  global block
  if {![info exists ::new_net($id)] || ![info exists ::new_driver($::new_net($id))]} {
    error "patch: node $::key_of($id) has no gate to copy"
  }
  lassign $::new_driver($::new_net($id)) name pin
  set cell $::new_cell($name)
  if {![info exists ::copied($name)]} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "$::env(ECO_NAME)_[string trim $name _]"]
    set ::copied($name) $inst
    lappend ::added $inst
    foreach input $::master_inputs($cell) {
      set source_id $::new_node([dict get $::new_pins($name) $input])
      [$inst findITerm $input] connect [source_net $source_id]
    }
  }
  set inst $::copied($name)
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "$::env(ECO_NAME)_net_[incr ::net_count]"]
  }
  return [$iterm getNet]
}

# Give a constant its own tie cell, else the node's net
proc source_net {id} {
  global block
  if {$::key_of($id) in {C0 C1}} {
    lassign [expr {$::key_of($id) eq "C0" ? {TIELOx1_ASAP7_75t_R L} : {TIEHIx1_ASAP7_75t_R H}}] master pin
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "$::env(ECO_NAME)_tie_[incr ::tie_count]"]
    lappend ::added $tie
    set net [odb::dbNet_create $block "$::env(ECO_NAME)_net_[incr ::net_count]"]
    [$tie findITerm $pin] connect $net
    return $net
  }
  return [layout_net $id]
}

# Give the layout pin of an endpoint: a register or tile input, or the input of an output port's buffer
proc endpoint_iterm {key} {
  global block
  if {[regexp {^port:(.*)$} $key -> port]} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        if {$::master_function([[$buffer getMaster] getName],[[$iterm getMTerm] getName]) ne "A"} {
          error "patch: port $port is driven by [$buffer getName], not a buffer"
        }
        return [$buffer findITerm A]
      }
    }
    error "patch: port $port has no driver"
  }
  regexp {^(.*)/([^/]+)$} $key -> name pin
  if {[info exists ::old_register($name)]} {
    set name $::old_register($name)
  }
  return [[$block findInst $name] findITerm $pin]
}

# Learn the masters of the layout's cells, repair buffers included
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach cell [dict keys $masters] {
  learn_master $cell
}

# Copy the changed cones and move each endpoint onto its new net
# Every net that gains or loses a pin is recorded, since its wires must go.
set changed_nets {}
set added {}
set rebuilt 0
set net_count 0
set tie_count 0
set swept {}
foreach key $changed {
  set iterm [endpoint_iterm $key]
  set net [source_net [lindex [dict get $new_ends $key] 1]]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict set changed_nets [$net getName] 1
  if {$old ne "NULL"} {
    lappend swept [$old getName]
    dict set changed_nets [$old getName] 1
  }
}

# Tell whether a net has loads
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Remove every gate left without loads, back through its inputs
set removed {}
while {[llength $swept] > 0} {
  set net [$block findNet [lindex $swept end]]
  set swept [lrange $swept 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set cell [[$inst getMaster] getName]
    if {![info exists ::master_kind($cell)] || $::master_kind($cell) ne "gate" || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
    lappend removed "[$inst getName] $cell"
    odb::dbInst_destroy $inst
    lappend swept {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Report the edit
foreach inst $added {
  puts "patch: added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts "patch: removed $entry"
}
set out [open $::env(REPORTS_DIR)/1_patch.rpt w]
puts $out "endpoints changed [llength $changed]"
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
foreach key $changed {
  puts $out "changed $key"
}
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $out "removed $entry"
}
close $out
puts "patch: [llength $changed] endpoints changed, [llength $added] cells added, [llength $removed] removed, $rebuilt released gates not reused since their logic was rebuilt"

set out [open $::env(REPORTS_DIR)/1_patch.nets w]
puts $out [join [dict keys $changed_nets] \n]
close $out

global_connect
write_db $::env(RESULTS_DIR)/1_patch.odb
