# Register cones of two synthesized netlists

# Limits of the proofs
set ::node_count 0
set ::proof_inputs 16
set ::proof_gates 400
set ::signature_bits 512
set ::signature_mask [expr {(1 << $::signature_bits) - 1}]
set ::proof_mask [expr {(1 << (1 << $::proof_inputs)) - 1}]
expr {srand(7919)}

# Give the node number of a key, making one for a new key
proc intern {key} {
  if {![info exists ::node_of($key)]} {
    set ::node_of($key) [incr ::node_count]
    set ::key_of($::node_count) $key
  }
  return $::node_of($key)
}

# Learn a master's pins, functions and kind once
proc learn_master {cell} {
  if {[info exists ::master_kind($cell)]} {
    return
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cones: no master $cell in the libraries"
  }
  set ::master_inputs($cell) {}
  set ::master_outputs($cell) {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getIoType]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$type eq "INPUT"} {
      lappend ::master_inputs($cell) $name
    } elseif {$type eq "OUTPUT"} {
      lappend ::master_outputs($cell) $name
    }
  }
  if {[$master isBlock]} {
    set ::master_kind($cell) tile
    return
  }
  set library_cell [lindex [get_lib_cells */$cell] 0]
  if {$library_cell eq "" || [get_property $library_cell is_sequential]} {
    set ::master_kind($cell) register
    return
  }
  set ::master_kind($cell) gate
  foreach pin $::master_outputs($cell) {
    set function [get_property [lindex [get_lib_pins */$cell/$pin] 0] function]
    set ::master_function($cell,$pin) $function
    set form "$function [lsort $::master_inputs($cell)]"
    if {![info exists ::evaluator($form)]} {
      set ::evaluator($form) ::evaluate_[array size ::evaluator]
      set body [string map {* & + | ! ~} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
      proc $::evaluator($form) [lsort $::master_inputs($cell)] [list expr $body]
    }
    set ::master_evaluator($cell,$pin) $::evaluator($form)
  }
}

# Split a connection into bits, the most significant first
proc connection_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach bit [split [string range $text 1 end-1] ,] {
      lappend bits [string trim [string trimleft [string trim $bit] \\]]
    }
    return $bits
  }
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $text -> name high low]} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list [string trimleft $text \\]]
}

# Read a synthesized netlist into arrays named by a prefix
proc read_netlist {path prefix} {
  upvar #0 ${prefix}_cell cells ${prefix}_pins pins ${prefix}_driver driver ${prefix}_outputs outputs \
    ${prefix}_register registers
  set outputs {}
  set file [open $path]
  set inst ""
  while {[gets $file line] >= 0} {
    if {$inst eq ""} {
      if {[regexp {^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low name]} {
        if {$high eq ""} {
          lappend outputs $name
        } else {
          for {set i $low} {$i <= $high} {incr i} {
            lappend outputs "$name\[$i\]"
          }
        }
      } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+\($} $line -> cell name] && $cell ne "module"} {
        set inst [string trimleft $name \\]
        set cells($inst) $cell
        set pins($inst) {}
        learn_master $cell
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set inst ""
    } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin text]} {
      set bits [connection_bits $text]
      if {[llength $bits] == 1 && $pin in [concat $::master_inputs($cells($inst)) $::master_outputs($cells($inst))]} {
        dict set pins($inst) $pin [lindex $bits 0]
      } else {
        set index [llength $bits]
        foreach bit $bits {
          dict set pins($inst) "$pin\[[incr index -1]\]" $bit
        }
      }
    }
  }
  close $file

  # Index drivers and registers
  foreach inst [array names cells] {
    set cell $cells($inst)
    foreach pin $::master_outputs($cell) {
      if {[dict exists $pins($inst) $pin]} {
        set driver([dict get $pins($inst) $pin]) [list $inst $pin]
      }
    }
    if {$::master_kind($cell) eq "register"} {
      set registers([register_base $inst]) $inst
    }
  }
  puts "cones: $path has [array size cells] cells and [array size registers] registers"
}

# Give a register's name without the suffix that synthesis adds by its kind
proc register_base {inst} {
  regsub {\$_[A-Z0-9_]+_$} $inst "" base
  return $base
}

# Give the leaf key of a net that no gate drives, or of a register or tile output
proc leaf_key {prefix net} {
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells
  if {$net in {1'b0 1'h0}} {
    return C0
  }
  if {$net in {1'b1 1'h1}} {
    return C1
  }
  if {![info exists driver($net)]} {
    return "P:$net"
  }
  lassign $driver($net) inst pin
  switch $::master_kind($cells($inst)) {
    register {
      return "Q:[register_base $inst]/$pin"
    }
    tile {
      return "T:$inst/$pin"
    }
  }
  return ""
}

# Give the node of a net, numbering its cone first
# A register output, a tile output, a port or a constant is a leaf, named alike
# in both netlists. A gate's node is its output function over the nodes of its
# inputs, and a buffer takes the node of its input, so equal numbers mean equal
# logic whatever the gate names. Synthesis restructures logic far from an RTL
# change, so a new net of unknown structure is also proved equal to an old net of
# the same random signature, by exhaustive simulation over nodes both share.
proc node {prefix net} {
  upvar #0 ${prefix}_node nodes
  if {[info exists nodes($net)]} {
    return $nodes($net)
  }
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set key [leaf_key $prefix $net]
  if {$key ne ""} {
    set id [intern $key]
    set nodes($net) $id
    note_net $prefix $id $net
    return $id
  }
  lassign $driver($net) inst pin
  set cell $cells($inst)
  set function $::master_function($cell,$pin)
  if {$function eq "A"} {
    set id [node $prefix [dict get $pins($inst) A]]
    set nodes($net) $id
    return $id
  }
  if {$function in {0 1}} {
    set id [intern C$function]
    set nodes($net) $id
    note_net $prefix $id $net
    return $id
  }
  set key $function
  set inputs {}
  foreach input [lsort $::master_inputs($cell)] {
    set input_node [node $prefix [dict get $pins($inst) $input]]
    append key " $input=$input_node"
    lappend inputs $input_node
  }

  # Take an inverter of an inverter as the net it inverts
  if {[regexp {^!A A=(\d+)$} $key -> inverted] && [regexp {^!A A=(\d+)$} $::key_of($inverted) -> id]} {
    set nodes($net) $id
    return $id
  }
  set id [intern $key]
  if {![info exists ::gate_of($id)]} {
    set ::gate_of($id) [list $::master_evaluator($cell,$pin) $inputs]
  }
  set nodes($net) $id
  if {$prefix eq "new" && ![info exists ::old_net($id)]} {
    set id [match_old $net $id]
    set nodes($net) $id
  }
  note_net $prefix $id $net
  return $id
}

# Keep one net of each node, and mark the nodes that both netlists hold
proc note_net {prefix id net} {
  if {![info exists ::${prefix}_net($id)]} {
    set ::${prefix}_net($id) $net
  }
  if {$prefix eq "new" && [info exists ::old_net($id)]} {
    set ::shared($id) 1
  }
}

# Give the random signature of a net over random leaf values
proc signature {prefix net} {
  upvar #0 ${prefix}_signature signatures
  if {[info exists signatures($net)]} {
    return $signatures($net)
  }
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set key [leaf_key $prefix $net]
  if {$key eq "C0"} {
    set value 0
  } elseif {$key eq "C1"} {
    set value $::signature_mask
  } elseif {$key ne ""} {
    if {![info exists ::leaf_signature($key)]} {
      set value 0
      for {set i 0} {$i < $::signature_bits} {incr i 30} {
        set value [expr {($value << 30) | int(rand() * (1 << 30))}]
      }
      set ::leaf_signature($key) [expr {$value & $::signature_mask}]
    }
    set value $::leaf_signature($key)
  } else {
    lassign $driver($net) inst pin
    set cell $cells($inst)
    set values {}
    foreach input [lsort $::master_inputs($cell)] {
      lappend values [signature $prefix [dict get $pins($inst) $input]]
    }
    set value [expr {[$::master_evaluator($cell,$pin) {*}$values] & $::signature_mask}]
  }
  set signatures($net) $value
  return $value
}

# Find an old node equal to a new net whose structure is new, else keep its own
proc match_old {net id} {
  set value [signature new $net]
  if {![info exists ::old_by_signature($value)]} {
    return $id
  }
  foreach candidate [lrange $::old_by_signature($value) 0 5] {
    if {[prove_equal $net $candidate]} {
      return $candidate
    }
  }
  return $id
}

# Collect the cone of a net down to shared nodes, in the order of evaluation
# The top net is opened even where its node is shared, since another new net may
# already have been proved equal to it.
proc cut_cone {prefix net inputs_name gates_name {top 0}} {
  upvar $inputs_name inputs $gates_name gates
  upvar #0 ${prefix}_node nodes ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  if {[dict exists $gates $net] || (!$top && [dict exists $inputs $nodes($net)])} {
    return 1
  }
  set id $nodes($net)
  if {$::key_of($id) in {C0 C1} || [leaf_key $prefix $net] ne "" ||
      (!$top && !$::cut_at_leaves && [info exists ::shared($id)])} {
    dict set inputs $id 1
    return [expr {[dict size $inputs] <= 2 * $::proof_inputs}]
  }
  lassign $driver($net) inst pin
  foreach input [lsort $::master_inputs($cells($inst))] {
    if {![cut_cone $prefix [dict get $pins($inst) $input] inputs gates]} {
      return 0
    }
  }
  dict set gates $net 1
  return [expr {[dict size $gates] <= $::proof_gates}]
}

# Give the exhaustive pattern of input number i
proc input_pattern {i} {
  if {![info exists ::cone_pattern($i)]} {
    set half [expr {1 << $i}]
    set value [expr {((1 << $half) - 1) << $half}]
    for {set width [expr {2 * $half}]} {$width < (1 << $::proof_inputs)} {set width [expr {2 * $width}]} {
      set value [expr {$value | ($value << $width)}]
    }
    set ::cone_pattern($i) $value
  }
  return $::cone_pattern($i)
}

# Give each input node of a cut its exhaustive value
# A shared node that is a gate over other inputs of the cut takes its value from
# them, since a free pattern would treat it as independent of them.
proc input_values {inputs} {
  set values {}
  set free 0
  foreach id [lsort -integer [dict keys $inputs]] {
    switch $::key_of($id) {
      C0 {
        dict set values $id 0
        continue
      }
      C1 {
        dict set values $id $::proof_mask
        continue
      }
    }
    if {[info exists ::gate_of($id)]} {
      lassign $::gate_of($id) evaluator sources
      set arguments {}
      foreach source $sources {
        if {![dict exists $values $source]} {
          break
        }
        lappend arguments [dict get $values $source]
      }
      if {[llength $arguments] == [llength $sources]} {
        dict set values $id [expr {[$evaluator {*}$arguments] & $::proof_mask}]
        continue
      }
    }
    if {$free == $::proof_inputs} {
      return ""
    }
    dict set values $id [input_pattern $free]
    incr free
  }
  return $values
}

# Evaluate a collected cone exhaustively
proc cone_value {prefix net input_values gates} {
  upvar #0 ${prefix}_node nodes ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set values {}
  foreach gate [dict keys $gates] {
    lassign $driver($gate) inst pin
    set cell $cells($inst)
    set arguments {}
    foreach input [lsort $::master_inputs($cell)] {
      set source [dict get $pins($inst) $input]
      if {[dict exists $values $source]} {
        lappend arguments [dict get $values $source]
      } else {
        lappend arguments [dict get $input_values $nodes($source)]
      }
    }
    dict set values $gate [expr {[$::master_evaluator($cell,$pin) {*}$arguments] & $::proof_mask}]
  }
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  return [dict get $input_values $nodes($net)]
}

# Prove a new net equal to an old node over the nodes that both netlists share
# A cone that differs over them is tried once more over its leaves alone.
proc prove_equal {net id} {
  set ::cut_at_leaves 0
  if {[prove_over_cut $net $id]} {
    return 1
  }
  set ::cut_at_leaves 1
  return [prove_over_cut $net $id]
}

proc prove_over_cut {net id} {
  set inputs {}
  set new_gates {}
  set old_gates {}
  if {![cut_cone new $net inputs new_gates 1] || ![cut_cone old $::old_net($id) inputs old_gates 1]} {
    return 0
  }
  set values [input_values $inputs]
  if {$values eq ""} {
    return 0
  }
  set new_value [cone_value new $net $values $new_gates]
  set old_value [cone_value old $::old_net($id) $values $old_gates]
  return [expr {$new_value == $old_value}]
}

# Give every endpoint of a netlist its node: register and tile inputs, output ports
# Clock pins are kept apart, since the patch may not change a clock.
proc endpoints {prefix} {
  upvar #0 ${prefix}_cell cells ${prefix}_pins pins ${prefix}_outputs outputs
  set result {}
  foreach inst [lsort [array names cells]] {
    set cell $cells($inst)
    switch $::master_kind($cell) {
      register {
        set name [register_base $inst]
      }
      tile {
        set name $inst
      }
      default {
        continue
      }
    }
    dict for {pin net} $pins($inst) {
      if {$pin ni $::master_inputs($cell)} {
        continue
      }
      set kind [expr {$pin in {CLK clk} ? "clock" : "data"}]
      dict set result "$name/$pin" [list $kind [node $prefix $net]]
    }
  }
  foreach port $outputs {
    dict set result "port:$port" [list data [node $prefix $port]]
  }
  return $result
}

# Decision diagrams, for endpoints whose structure differs
# Synthesis relies on exclusive selects and the like, so two cones may be equal
# although no net inside them is. A reduced ordered diagram of each endpoint over
# its leaves settles that, within a size limit beyond which the endpoint counts
# as changed.
set ::bdd_limit 50000
set ::bdd_count 1
set ::bdd_var(0) Inf
set ::bdd_var(1) Inf

# Give the diagram node of a variable and two branches
proc bdd_node {var low high} {
  if {$low == $high} {
    return $low
  }
  set key "$var,$low,$high"
  if {![info exists ::bdd_unique($key)]} {
    if {[incr ::bdd_count] > $::bdd_limit} {
      error bdd_limit
    }
    set ::bdd_unique($key) $::bdd_count
    set ::bdd_var($::bdd_count) $var
    set ::bdd_low($::bdd_count) $low
    set ::bdd_high($::bdd_count) $high
  }
  return $::bdd_unique($key)
}

# Give if f then g else h
proc bdd_ite {f g h} {
  if {$f == 1} {return $g}
  if {$f == 0} {return $h}
  if {$g == $h} {return $g}
  if {$g == 1 && $h == 0} {return $f}
  set key "$f,$g,$h"
  if {[info exists ::bdd_memo($key)]} {
    return $::bdd_memo($key)
  }
  set var [expr {min($::bdd_var($f), $::bdd_var($g), $::bdd_var($h))}]
  set branches {}
  foreach side {low high} {
    set arguments {}
    foreach x [list $f $g $h] {
      lappend arguments [expr {$::bdd_var($x) == $var ? [set ::bdd_${side}($x)] : $x}]
    }
    lappend branches [bdd_ite {*}$arguments]
  }
  set result [bdd_node $var {*}$branches]
  set ::bdd_memo($key) $result
  return $result
}

proc bdd_not {f} {
  return [bdd_ite $f 0 1]
}

proc bdd_and {f g} {
  return [bdd_ite $f $g 0]
}

proc bdd_or {f g} {
  return [bdd_ite $f 1 $g]
}

# Turn a library function into diagram calls, by recursive descent over + * ! and ()
proc bdd_form {text} {
  set ::bdd_text [string map {" " ""} $text]
  set ::bdd_at 0
  return [bdd_parse_or]
}

proc bdd_parse_or {} {
  set left [bdd_parse_and]
  while {[string index $::bdd_text $::bdd_at] in {+ |}} {
    incr ::bdd_at
    set left "\[bdd_or $left [bdd_parse_and]\]"
  }
  return $left
}

proc bdd_parse_and {} {
  set left [bdd_parse_unary]
  while {[string index $::bdd_text $::bdd_at] in {* &}} {
    incr ::bdd_at
    set left "\[bdd_and $left [bdd_parse_unary]\]"
  }
  return $left
}

proc bdd_parse_unary {} {
  set next [string index $::bdd_text $::bdd_at]
  if {$next eq "!"} {
    incr ::bdd_at
    return "\[bdd_not [bdd_parse_unary]\]"
  }
  if {$next eq "("} {
    incr ::bdd_at
    set inner [bdd_parse_or]
    incr ::bdd_at
    return $inner
  }
  regexp {^[A-Za-z0-9_]+} [string range $::bdd_text $::bdd_at end] name
  incr ::bdd_at [string length $name]
  if {$name in {0 1}} {
    return $name
  }
  return "\$$name"
}

# Give the diagram of a net over its leaves
proc bdd_of {prefix net} {
  upvar #0 ${prefix}_bdd diagrams
  if {[info exists diagrams($net)]} {
    return $diagrams($net)
  }
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set key [leaf_key $prefix $net]
  if {$key eq "C0"} {
    set result 0
  } elseif {$key eq "C1"} {
    set result 1
  } elseif {$key ne ""} {
    if {![info exists ::bdd_leaf($key)]} {
      set ::bdd_leaf($key) [bdd_node [array size ::bdd_leaf] 0 1]
    }
    set result $::bdd_leaf($key)
  } else {
    lassign $driver($net) inst pin
    set cell $cells($inst)
    if {![info exists ::bdd_procedure($cell,$pin)]} {
      set name ::bdd_gate_[array size ::bdd_procedure]
      proc $name [lsort $::master_inputs($cell)] "return [bdd_form $::master_function($cell,$pin)]"
      set ::bdd_procedure($cell,$pin) $name
    }
    set arguments {}
    foreach input [lsort $::master_inputs($cell)] {
      lappend arguments [bdd_of $prefix [dict get $pins($inst) $input]]
    }
    set result [$::bdd_procedure($cell,$pin) {*}$arguments]
  }
  set diagrams($net) $result
  return $result
}

# Give the leaves that a net depends on
proc support {prefix net} {
  upvar #0 ${prefix}_support supports
  if {[info exists supports($net)]} {
    return $supports($net)
  }
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set key [leaf_key $prefix $net]
  if {$key in {C0 C1}} {
    set result {}
  } elseif {$key ne ""} {
    set result [list $key]
  } else {
    lassign $driver($net) inst pin
    set result {}
    foreach input $::master_inputs($cells($inst)) {
      lappend result {*}[support $prefix [dict get $pins($inst) $input]]
    }
    set result [lsort -unique $result]
  }
  set supports($net) $result
  return $result
}

# Count, for each leaf, the nets of a cone that depend on it
proc count_dependants {prefix net counts_name} {
  upvar $counts_name counts
  upvar #0 ${prefix}_driver driver ${prefix}_cell cells ${prefix}_pins pins
  set stack [list $net]
  set seen [dict create $net 1]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach leaf [support $prefix $net] {
      dict incr counts $leaf
    }
    if {[leaf_key $prefix $net] ne ""} {
      continue
    }
    lassign $driver($net) inst pin
    foreach input $::master_inputs($cells($inst)) {
      set source [dict get $pins($inst) $input]
      if {![dict exists $seen $source]} {
        dict set seen $source 1
        lappend stack $source
      }
    }
  }
}

# Tell whether two nets, one of each netlist, have equal functions: 1, 0, or -1 past the limit
# Each pair starts from empty tables, so that the limit holds for each endpoint.
# Leaves come in the order of a walk of the cone, or ordered, those that most of
# the cone depends on first, such as mux selects, which keeps wide muxes small.
proc same_function {new_net old_net {ordered 0}} {
  foreach table {::bdd_unique ::bdd_memo ::bdd_var ::bdd_low ::bdd_high ::bdd_leaf ::new_bdd ::old_bdd} {
    array unset $table
  }
  set ::bdd_count 1
  set ::bdd_var(0) Inf
  set ::bdd_var(1) Inf
  if {$ordered} {
    set counts {}
    count_dependants new $new_net counts
    count_dependants old $old_net counts
    set index 0
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      set ::bdd_leaf($leaf) [bdd_node $index 0 1]
      incr index
    }
  }
  if {[catch {expr {[bdd_of new $new_net] == [bdd_of old $old_net]}} same]} {
    if {$same ne "bdd_limit"} {
      error $same
    }
    return -1
  }
  return $same
}

# Give the random signature of a layout net, over the same leaf values
# The released layout's repairs may have rebuilt logic behind a gate that kept
# its synthesized name, so a gate is reused only where its net still computes
# the old netlist's function on these values.
proc layout_signature {net} {
  if {[info exists ::layout_signature($net)]} {
    return $::layout_signature($net)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set key ""
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
      set key "P:[$bterm getName]"
    }
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set name [string map {\\ ""} [$inst getName]]
    switch $::master_kind($cell) {
      register {
        set key "Q:[register_base $name]/$pin"
      }
      tile {
        set key "T:$name/$pin"
      }
      default {
        set values {}
        foreach input [lsort $::master_inputs($cell)] {
          lappend values [layout_signature [[$inst findITerm $input] getNet]]
        }
        set ::layout_signature($net) [expr {[$::master_evaluator($cell,$pin) {*}$values] & $::signature_mask}]
        return $::layout_signature($net)
      }
    }
  }
  if {$key eq "" || ![info exists ::leaf_signature($key)]} {
    set ::layout_signature($net) -1
  } else {
    set ::layout_signature($net) $::leaf_signature($key)
  }
  return $::layout_signature($net)
}
