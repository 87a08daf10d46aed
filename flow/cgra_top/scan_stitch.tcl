# Spine scan chains by clock, clock gate and location
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source $::env(FLOW_COMMON)/scan_order.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
    set net [$clock_pin getNet]
  }
  return none
}

# Collect the spine's scan flops by clock port, with their places
array set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $SCAN_SPINE_CHAINS $port]} {
    error "scan stitch: [$inst getName] is clocked from $port, which has no chains"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

set strip [expr {round($SCAN_STRIP_HEIGHT * $dbu)}]
set band [expr {round($SCAN_GROUP_BAND * $dbu)}]

# Cut each clock's order into balanced chains and stitch them from their ports
set report [open $::env(REPORTS_DIR)/3_2_stitch.chains.rpt w]
set lengths {}
dict for {port chains} $SCAN_SPINE_CHAINS {
  if {![info exists flops($port)]} {
    error "scan stitch: no scan flops on $port"
  }
  set ordered [scan_order $flops($port) $strip $band]
  set count [llength $ordered]
  puts "scan stitch: $count flops on $port below [llength [lsort -unique [lmap entry $ordered {lindex $entry 1}]]] clock gates and clock nets"
  set start 0
  foreach chain $chains index [lsearch -all $chains *] {
    set length [expr {$count / [llength $chains] + ($index < $count % [llength $chains] ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Run the chain towards its scan output pin, so that it ends beside its pins
    set in_port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    set out_port [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan stitch: no ports for chain $chain"
    }
    lassign [$out_port getFirstPinLocation] found pin_x pin_y
    lassign [[lindex $members 0 0] getLocation] head_x head_y
    lassign [[lindex $members end 0] getLocation] tail_x tail_y
    if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
      set members [lreverse $members]
    }

    # Feed the first flop from the chain's scan input
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
      $in_port connect $previous
    }

    # Link each flop's QN to the next flop's SI
    set changes 0
    set branch [lindex $members 0 1]
    foreach entry $members {
      lassign $entry inst here
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
      if {$here ne $branch} {
        incr changes
        set branch $here
      }
    }

    # Drive the scan output through a buffer beside the last flop, in place of the cell that held it constant
    # The buffer keeps the wire to the pin off the last flop's functional paths. It drives the port's own net,
    # so that the netlist needs no assignment between two names.
    set last [lindex $members end 0]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $SCAN_OUT_BUFFER] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setDoNotTouch 1

    # Every flop inverts, since the scan flop has QN only
    set inverting [expr {$length % 2}]
    lappend lengths $length
    set first_y [expr {[lindex [[lindex $members 0 0] getLocation] 1] / double($dbu)}]
    set last_y [expr {[lindex [$last getLocation] 1] / double($dbu)}]
    puts [format "scan stitch: chain %d on %s has %d flops from y=%.1f to %.1f um, %s, %d clock-gate branch changes" \
      $chain $port $length $first_y $last_y [expr {$inverting ? {inverting} : {not inverting}}] $changes]
    puts $report "chain $chain length $length inverting $inverting clock $port branch_changes $changes first [[lindex $members 0 0] getName] last [$last getName]"
  }
}
close $report

# Remove the constant cells and buffers that drive nothing any longer
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "TIE*" $master] && ![string match "BUF*" $master] || [string match "scan_out_buffer_*" [$inst getName]]} {
      continue
    }
    set loads -1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set output $net
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
puts "scan stitch: [llength $lengths] spine chains of [join $lengths {, }] flops, $removed constant cells and buffers removed"

write_db $::env(RESULTS_DIR)/3_2_stitch.odb
