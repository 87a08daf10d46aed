# Changed cones of a metal-only fix
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR) $::env(RESULTS_DIR)/patch

# Time the base on its own parasitics
read_spef $::env(ECO_BASE_SPEF)
hold_budgets
set out [open $::env(REPORTS_DIR)/base.slack.rpt w]
puts $out [format "setup WNS slow %.1f ps\nhold WNS fast %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $out
puts [format "cut: base setup WNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Record every base cell with its master and place
set out [open $::env(REPORTS_DIR)/base.cells w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $out

# Number both netlists' cones
interp recursionlimit {} 20000
source $::env(ECO_CONES)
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

# Sort the endpoints into changed ones and those of new registers
# An endpoint counts as changed where its random signature differs. Synthesis
# rebuilds datapaths far from the change, whose diagrams outgrow any limit, and
# the equivalence check of the fixed netlist settles what the signatures suggest.
set changed {}
set new_registers {}
dict for {key entry} $new_ends {
  lassign $entry kind id
  if {![dict exists $old_ends $key]} {
    regexp {^(.*)/([^/]+)$} $key -> name pin
    if {![info exists new_register($name)] || [info exists old_register($name)]} {
      error "cut: $key is new and not a register's pin"
    }
    dict set new_registers $name $pin [list $kind $id]
    continue
  }
  if {[lindex [dict get $old_ends $key] 1] == $id} {
    continue
  }
  if {$kind eq "clock"} {
    error "cut: the clock of $key changed, and a metal fix keeps every clock"
  }
  if {[signature new [endpoint_net new $key]] != [signature old [endpoint_net old $key]]} {
    lappend changed $key
  }
}
foreach key [dict keys $old_ends] {
  if {![dict exists $new_ends $key]} {
    error "cut: $key is gone, and a metal fix removes no register"
  }
}
puts "cut: [llength $changed] of [dict size $new_ends] endpoints changed, [dict size $new_registers] new registers"
foreach key $changed {
  puts "cut: changed $key"
}

# Give an input port's buffered net, since the port keeps driving its buffer alone
proc port_buffer_output {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "cut: no port $port in the layout"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cut: port $port drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cut: the buffer of port $port has no output"
}

# Give the layout net of a node that the base holds, or NULL
proc layout_net {id} {
  global block
  set key $::key_of($id)
  set net NULL
  if {[regexp {^Q:(.*)/([^/]+)$} $key -> base pin]} {
    if {[info exists ::old_register($base)]} {
      set net [[[$block findInst $::old_register($base)] findITerm $pin] getNet]
    }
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
  return $net
}

# Give the patch signal of a node: a base net as an input, a new register, a constant or a new gate
proc patch_signal {id} {
  if {[info exists ::signal_of($id)]} {
    return $::signal_of($id)
  }
  set key $::key_of($id)
  if {$key in {C0 C1}} {
    return [expr {$key eq "C0" ? "1'b0" : "1'b1"}]
  }
  set net [layout_net $id]
  if {$net ne "NULL"} {
    set signal "base_[dict size $::inputs]"
    dict set ::inputs $signal [$net getName]
  } elseif {[regexp {^Q:(.*)/([^/]+)$} $key -> base pin] && [dict exists $::new_registers $base]} {
    set state [register_signal $base]
    set signal [expr {$pin eq "QN" ? $state : "~$state"}]
  } else {
    if {![info exists ::new_net($id)] || ![info exists ::new_driver($::new_net($id))]} {
      error "cut: node $key has no gate to copy"
    }
    lassign $::new_driver($::new_net($id)) name pin
    set cell $::new_cell($name)
    set function $::master_function($cell,$pin)
    set names {}
    foreach input $::master_inputs($cell) {
      dict set names $input [patch_signal $::new_node([dict get $::new_pins($name) $input])]
    }
    set signal "gate_[incr ::gate_count]"
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $names &]}]
    set expression [string map {* " & " + " | " ! ~} [subst $expression]]
    lappend ::assigns "assign $signal = $expression;"
  }
  set ::signal_of($id) $signal
  return $signal
}

# Give the inverted state signal of a new register, whose spare flop drives QN
proc register_signal {base} {
  if {![dict exists $::register_signals $base]} {
    dict set ::register_signals $base "state_n_[dict size $::register_signals]"
  }
  return [dict get $::register_signals $base]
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
          error "cut: port $port is driven by [$buffer getName], not a buffer"
        }
        return [$buffer findITerm A]
      }
    }
    error "cut: port $port has no driver"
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

# Give the nets of a new cone near its endpoint, breadth first
proc near_nets {net depth} {
  set found [list $net]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $found] < 400} {incr step} {
    set next {}
    foreach item $level {
      if {![info exists ::new_driver($item)] || [leaf_key new $item] ne ""} {
        continue
      }
      lassign $::new_driver($item) name pin
      foreach input $::master_inputs($::new_cell($name)) {
        set source [dict get $::new_pins($name) $input]
        if {$source ni $found && ![regexp {^1'[bh][01]$} $source]} {
          lappend found $source
          lappend next $source
        }
      }
    }
    set level $next
  }
  return $found
}

# Give the nets of an old cone near its endpoint, breadth first
proc old_near_nets {net depth} {
  set found [list $net]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $found] < 60} {incr step} {
    set next {}
    foreach item $level {
      if {![info exists ::old_driver($item)] || [leaf_key old $item] ne ""} {
        continue
      }
      lassign $::old_driver($item) name pin
      foreach input $::master_inputs($::old_cell($name)) {
        set source [dict get $::old_pins($name) $input]
        if {$source ni $found && ![regexp {^1'[bh][01]$} $source]} {
          lappend found $source
          lappend next $source
        }
      }
    }
    set level $next
  }
  return [lrange $found 1 end]
}

# Tell whether a layout net is driven by a cell of several outputs
# Adders' sum and carry outputs are weak, and a select put on them adds a long wire.
proc weak_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength $::master_outputs([[[$iterm getInst] getMaster] getName])] > 1} {
      return 1
    }
  }
  return 0
}

# Index the loads of every old net
foreach inst [array names old_cell] {
  dict for {pin net} $old_pins($inst) {
    if {$pin in $::master_inputs($old_cell($inst))} {
      lappend old_loads($net) [list $inst $pin]
    }
  }
}

# Give the old gates behind an endpoint whose output reaches it alone, each with its path
# Each entry is an input pin of a gate and the chain of gates and pins from that
# gate up to the endpoint's net, so that a select put on that pin changes nothing else.
proc sole_paths {net depth} {
  set result {}
  set level [list [list $net {}]]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach entry $level {
      lassign $entry item chain
      if {![info exists ::old_driver($item)] || [leaf_key old $item] ne ""} {
        continue
      }
      lassign $::old_driver($item) name pin
      if {$::master_kind($::old_cell($name)) ne "gate" || [llength $::master_outputs($::old_cell($name))] != 1} {
        continue
      }
      foreach input $::master_inputs($::old_cell($name)) {
        set source [dict get $::old_pins($name) $input]
        if {[regexp {^1'[bh][01]$} $source]} {
          continue
        }
        set path [linsert $chain 0 [list $name $input]]
        lappend result [list $source $path]
        if {[llength $::old_loads($source)] == 1} {
          lappend next [list $source $path]
        }
      }
    }
    set level $next
  }
  return $result
}

# Give an old gate's output signature with one input's signature replaced
proc gate_signature {name input value} {
  set cell $::old_cell($name)
  set values {}
  foreach pin [lsort $::master_inputs($cell)] {
    if {$pin eq $input} {
      lappend values $value
    } else {
      lappend values [signature old [dict get $::old_pins($name) $pin]]
    }
  }
  set output [lindex $::master_outputs($cell) 0]
  return [expr {[$::master_evaluator($cell,$output) {*}$values] & $::signature_mask}]
}

# Give the endpoint's signature with a new value on the first pin of a path
proc path_signature {path value} {
  foreach step $path {
    lassign $step name input
    set value [gate_signature $name $input $value]
  }
  return $value
}

# Give the worst setup slack through a layout pin, or the base's worst where it has none
proc pin_slack {inst pin} {
  set key "[$inst getName]/$pin"
  if {[info exists ::slack_at($key)]} {
    return $::slack_at($key)
  }
  set paths [find_timing_paths -through [get_pins "[$inst getName]/$pin"] -path_delay max -corner slow]
  set ::slack_at($key) [expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}]
  return $::slack_at($key)
}

# Give the diagram of one old gate's output with one input's diagram replaced
proc gate_diagram {name input value} {
  set cell $::old_cell($name)
  set output [lindex $::master_outputs($cell) 0]
  if {![info exists ::bdd_procedure($cell,$output)]} {
    set procedure ::bdd_gate_[array size ::bdd_procedure]
    proc $procedure [lsort $::master_inputs($cell)] "return [bdd_form $::master_function($cell,$output)]"
    set ::bdd_procedure($cell,$output) $procedure
  }
  set arguments {}
  foreach pin [lsort $::master_inputs($cell)] {
    lappend arguments [expr {$pin eq $input ? $value : [bdd_of old [dict get $::old_pins($name) $pin]]}]
  }
  return [$::bdd_procedure($cell,$output) {*}$arguments]
}

# Prove a select against the new endpoint by decision diagrams: 1 equal, 0 not, -1 past the limit
proc prove_select {key iterm source origin id invert net path} {
  foreach table {::bdd_unique ::bdd_memo ::bdd_var ::bdd_low ::bdd_high ::bdd_leaf ::new_bdd ::old_bdd} {
    array unset $table
  }
  set ::bdd_count 1
  set ::bdd_var(0) Inf
  set ::bdd_var(1) Inf
  set counts {}
  count_dependants new [endpoint_net new $key] counts
  count_dependants old [endpoint_net old $key] counts
  set index 0
  foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set ::bdd_leaf($leaf) [bdd_node $index 0 1]
    incr index
  }
  set ::bdd_limit 400000
  set failed [catch {
    set target [bdd_of new [endpoint_net new $key]]
    if {$source eq "1'b0"} {
      set value 0
    } elseif {$source eq "1'b1"} {
      set value 1
    } else {
      lassign $source value_id inverted
      set value [bdd_of old $::old_net($value_id)]
      if {$inverted} {
        set value [bdd_not $value]
      }
    }
    switch $origin {
      gated {
        lassign $id register_id register_invert net_id net_invert
        set register [bdd_of new $::new_net($register_id)]
        set other [bdd_of old $::old_net($net_id)]
        set select [bdd_and [expr {$register_invert ? [bdd_not $register] : $register}] \
          [expr {$net_invert ? [bdd_not $other] : $other}]]
      }
      default {
        set select [bdd_of new $::new_net($id)]
      }
    }
    if {$invert} {
      set select [bdd_not $select]
    }
    set patched [bdd_ite $select $value [bdd_of old $net]]
    foreach step $path {
      lassign $step name input
      set patched [gate_diagram $name $input $patched]
    }
    set same [expr {$patched == $target}]
  } message]
  set ::bdd_limit 50000
  if {$failed} {
    if {$message ne "bdd_limit"} {
      error $message
    }
    return -1
  }
  return $same
}

# Write a changed endpoint as a select put on one pin of its base logic, where that suffices
# A change that holds or forces a register under a new condition leaves the base
# logic intact, so the fix needs only the condition and one gate a bit, where the
# cone itself would copy every bit's rebuilt select. The select goes on the
# endpoint's own pin or on a gate input behind it whose output reaches nothing
# else, and the pin with the most setup slack wins, so that a late condition such
# as a carry need not pass the select. The value is the register's own output,
# the base's inverter of it or a constant; the condition is a new register or a
# net of the new cone, and comes in both polarities, so that each bit maps onto one
# gate of a spare group. The random signatures must agree on every pattern, and
# decision diagrams then prove the chosen select equal to the new endpoint.
proc rectify {key} {
  global block
  set new_value [signature new [endpoint_net new $key]]
  set old_endpoint [endpoint_net old $key]

  # Values: constants, and the register's own output and its inverse
  set values [list [list "1'b0" 0] [list "1'b1" $::signature_mask]]
  regexp {^(.*)/([^/]+)$} $key -> name pin
  if {[info exists ::old_register($name)]} {
    foreach output $::master_outputs($::old_cell($::old_register($name))) {
      set net [dict get $::old_pins($::old_register($name)) $output]
      set id $::old_node($net)
      set value [signature old $net]
      lappend values [list [list $id 0] $value]
      if {[info exists ::node_of(!A\ A=$id)] && [info exists ::old_net($::node_of(!A\ A=$id))]} {
        lappend values [list [list $::node_of(!A\ A=$id) 0] [expr {$value ^ $::signature_mask}]]
      }
      lappend values [list [list $id 1] [expr {$value ^ $::signature_mask}]]
    }
  }

  # Conditions: the new registers' outputs first, then nets of the new cone
  set conditions {}
  dict for {base pins} $::new_registers {
    foreach pin {QN Q} {
      if {[info exists ::node_of(Q:$base/$pin)]} {
        set id $::node_of(Q:$base/$pin)
        lappend conditions [list register $id [signature new $::new_net($id)]]
      }
    }
  }
  set registers $conditions
  foreach net [old_near_nets $old_endpoint 3] {
    set id $::old_node($net)
    set net_value [signature old $net]
    foreach register $registers {
      lassign $register origin register_id register_value
      foreach register_invert {0 1} {
        foreach net_invert {0 1} {
          set value [expr {($register_invert ? $register_value ^ $::signature_mask : $register_value) &
            ($net_invert ? $net_value ^ $::signature_mask : $net_value)}]
          lappend conditions [list gated [list $register_id $register_invert $id $net_invert] $value]
        }
      }
    }
  }
  foreach net [near_nets [endpoint_net new $key] 6] {
    lappend conditions [list net [node new $net] [signature new $net]]
  }

  # Places: the endpoint's own pin, then gate inputs behind it
  set places [list [list $old_endpoint {}]]
  lappend places {*}[sole_paths $old_endpoint 4]
  set candidates {}
  foreach place $places {
    lassign $place net path
    set old_value [signature old $net]
    foreach entry $values {
      lassign $entry source value
      foreach condition $conditions {
        lassign $condition origin id select
        foreach invert {0 1} {
          set chosen [expr {$invert ? $select ^ $::signature_mask : $select}]
          set patched [expr {($chosen & $value) | (~$chosen & $old_value & $::signature_mask)}]
          if {[path_signature $path $patched] != $new_value} {
            continue
          }
          if {[llength $path] == 0} {
            set iterm [endpoint_iterm $key]
          } else {
            lassign [lindex $path 0] gate input
            set inst [$block findInst $gate]
            if {$inst eq "NULL" || [[$inst findITerm $input] getNet] eq "NULL" ||
                [layout_signature [[$inst findITerm $input] getNet]] != $old_value} {
              continue
            }
            set iterm [$inst findITerm $input]
            if {[weak_driver [$iterm getNet]]} {
              continue
            }
          }
          set slack [pin_slack [$iterm getInst] [[$iterm getMTerm] getName]]
          lappend candidates [list [dict get {register 2 gated 1 net 0} $origin] $slack \
            [list $iterm $source $origin $id $invert $net $path]]
          break
        }
      }
    }
  }

  # Prove the best candidates in turn, since the signatures only sample the function
  set best ""
  set tried 0
  foreach candidate [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]] {
    if {[incr tried] > 40} {
      break
    }
    set proof [prove_select $key {*}[lindex $candidate 2]]
    if {$proof == 1} {
      set best [lindex $candidate 2]
      set best_rank [lrange $candidate 0 1]
      break
    }
    incr [expr {$proof == 0 ? "::refuted" : "::undecided"}]
  }
  if {$best eq ""} {
    return ""
  }

  # Write the select over the chosen pin's net
  lassign $best iterm source origin id invert
  set condition_key "$id $invert"
  if {![dict exists $::conditions $condition_key]} {
    if {[llength $id] == 4} {
      lassign $id register_id register_invert net_id net_invert
      set condition_signal "([expr {$register_invert ? "~" : ""}][patch_signal $register_id] & [expr {$net_invert ? "~" : ""}][patch_signal $net_id])"
    } else {
      set condition_signal [patch_signal $id]
    }
    set true "gate_[incr ::gate_count]"
    set false "gate_[incr ::gate_count]"
    lappend ::assigns "assign $true = [expr {$invert ? "~" : ""}]$condition_signal;" "assign $false = ~$true;"
    dict set ::conditions $condition_key [list $true $false]
  }
  lassign [dict get $::conditions $condition_key] true false
  if {[llength $source] == 2} {
    lassign $source value_id inverted
    set source [patch_signal $value_id]
    if {$inverted} {
      set source "~$source"
    }
  }
  set base "base_[dict size $::inputs]"
  dict set ::inputs $base [[$iterm getNet] getName]
  incr ::rectified
  puts [format "cut: %s as a select on %s/%s, %.1f ps of setup slack there" $key [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [lindex $best_rank 1]]
  return [list "($true & $source) | ($false & $base)" $iterm]
}

# Write each changed cone as logic over base nets, down to nodes that the base holds
set inputs {}
set assigns {}
set outputs {}
set register_signals {}
set gate_count 0
set rebuilt 0
set rectified 0
set refuted 0
set undecided 0
set conditions {}
foreach key $changed {
  set iterm [endpoint_iterm $key]
  set signal "fix_[llength $outputs]"
  set rectified_entry [rectify $key]
  if {$rectified_entry eq ""} {
    set expression [patch_signal [lindex [dict get $new_ends $key] 1]]
  } else {
    lassign $rectified_entry expression iterm
  }
  lappend outputs [list $signal $expression "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]"]
}
dict for {base pins} $new_registers {
  dict for {pin entry} $pins {
    lassign $entry kind id
    if {$kind eq "clock"} {
      continue
    }
    set signal "fix_[llength $outputs]"
    lappend outputs [list $signal [patch_signal $id] "register $base $pin"]
  }
}

# Find each new register's clock leaves: the clock nets of base registers on its clock node
set out [open $::env(RESULTS_DIR)/patch/registers.txt w]
dict for {base pins} $new_registers {
  set leaves {}
  dict for {pin entry} $pins {
    lassign $entry kind id
    if {$kind ne "clock"} {
      continue
    }
    dict for {key old_entry} $old_ends {
      if {[lindex $old_entry 0] ne "clock" || [lindex $old_entry 1] != $id} {
        continue
      }
      set net [[endpoint_iterm $key] getNet]
      if {$net ne "NULL"} {
        dict set leaves [$net getName] 1
      }
    }
    if {[dict size $leaves] == 0} {
      error "cut: no base register shares the clock of new register $base"
    }
    puts "cut: new register $base clocked like [dict size $leaves] base clock nets"
    puts $out "register $base [register_signal $base] $pin [dict keys $leaves]"
  }
}
close $out

# Write the patch as a module for synthesis onto the spare kinds
set out [open $::env(RESULTS_DIR)/patch/fix.v w]
puts $out "// Changed cones of ECO $::env(ECO_NAME) over base nets, written by flow/spare_eco/cut.tcl"
set ports [concat [dict keys $inputs] [dict values $register_signals]]
foreach entry $outputs {
  lappend ports [lindex $entry 0]
}
puts $out "module fix ([join $ports {, }]);"
foreach signal [concat [dict keys $inputs] [dict values $register_signals]] {
  puts $out "  input $signal;"
}
foreach entry $outputs {
  puts $out "  output [lindex $entry 0];"
}
for {set i 1} {$i <= $gate_count} {incr i} {
  puts $out "  wire gate_$i;"
}
foreach line $assigns {
  puts $out "  $line"
}
foreach entry $outputs {
  puts $out "  assign [lindex $entry 0] = [lindex $entry 1];"
}
puts $out "endmodule"
close $out

# Write the places that the mapping clusters by: drivers of the inputs, endpoints and free spares
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set out [open $::env(RESULTS_DIR)/patch/places.txt w]
dict for {signal name} $inputs {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $out "input $signal [pin_place $iterm]"
    }
  }
}
foreach entry $outputs {
  lassign [lindex $entry 2] kind name pin
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    puts $out [format "output %s %s %.1f" [lindex $entry 0] [pin_place [$inst findITerm $pin]] [pin_slack $inst $pin]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "${SPARE_PREFIX}*" $name] && ![string match "*_tie" $name] && ![[$inst getMaster] isSequential]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "spare %s %s %.2f %.2f" $name [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
}
close $out

# List the spare kinds that the fix may be built from, with their counts, flops aside
set out [open $::env(RESULTS_DIR)/patch/masters.txt w]
foreach {kind name count} $SPARE_KINDS {
  if {![[[ord::get_db] findMaster $name] isSequential]} {
    puts $out "$name [expr {$count * ($SPARE_GROUPS + $SPARE_CONTROL_GROUPS)}]"
  }
}
close $out

# Write the binding of every patch port to the layout
set out [open $::env(RESULTS_DIR)/patch/ports.txt w]
dict for {signal net} $inputs {
  puts $out "input $signal net $net"
}
dict for {base signal} $register_signals {
  puts $out "input $signal register $base"
}
foreach entry $outputs {
  puts $out "output [lindex $entry 0] [lindex $entry 2]"
}
close $out

set out [open $::env(REPORTS_DIR)/1_cut.rpt w]
puts $out "endpoints changed [llength $changed]"
puts $out "new registers [dict size $new_registers]"
puts $out "patch inputs [dict size $inputs]"
puts $out "patch gates before mapping $gate_count"
puts $out "endpoints written as a select on their base net $rectified"
puts $out "selects that matched the signatures and were refuted by proof $refuted"
puts $out "selects left undecided at the diagram limit $undecided"
foreach key $changed {
  puts $out "changed $key"
}
dict for {base pins} $new_registers {
  puts $out "new register $base"
}
close $out
puts "cut: [llength $changed] endpoints ($rectified as a select on their base net) and [dict size $new_registers] new registers, $gate_count gates over [dict size $inputs] base nets, $rebuilt base gates not reused since repair rebuilt their logic"
