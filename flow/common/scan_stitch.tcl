# Scan chain stitching by clock gate and location
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source $::env(FLOW_COMMON)/scan_order.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count == 0} {
  error "scan stitch: no scan flops"
}

# Order them by clock gate first and by place second
set ordered [scan_order $flops [expr {round($SCAN_STRIP_HEIGHT * $dbu)}] [expr {round($SCAN_GROUP_BAND * $dbu)}]]
puts "scan stitch: $count flops below [llength [lsort -unique [lmap entry $ordered {lindex $entry 1}]]] clock gates and clock nets"

# Cut the order into balanced chains
# Links cross clock-gate branches of the one clock without lockup latches: the tree bounds
# their skew, and hold repair on the shift paths covers the rest.
set chains $SCAN_CHAINS
set report [open $::env(REPORTS_DIR)/3_2_stitch.chains.rpt w]
set lengths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Feed the first flop from the chain's scan input
  set in_port [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  set out_port [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no ports for chain $chain"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
    $in_port connect $previous
  }

  # Link each flop's QN to the next flop's SI
  set crossings 0
  set domain [lindex $members 0 1]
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
    if {$here ne $domain} {
      incr crossings
      set domain $here
    }
  }

  # Drive the scan output through a buffer beside the last flop, in place of the tie that held it
  # The buffer keeps the wire to the pin off the last flop's functional paths.
  set last [lindex $members end 0]
  set buffer [odb::dbInst_create $block [$db findMaster $SCAN_OUT_BUFFER] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  [$buffer findITerm Y] connect $out_net
  $out_port disconnect
  $out_port connect $out_net
  $buffer setDoNotTouch 1

  # Every flop inverts, since the scan flop has QN only
  set inverting [expr {$length % 2}]
  lappend lengths $length
  puts "scan stitch: chain $chain has $length flops, [expr {$inverting ? {inverting} : {not inverting}}], $crossings clock-gate domain changes"
  puts $report "chain $chain length $length inverting $inverting domain_changes $crossings first [[lindex $members 0 0] getName] last [$last getName]"
}
close $report

# Remove tie cells and buffers that drive nothing any longer
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "TIE*" $master] && ![string match "BUF*" $master] || [string match "scan_out_buffer_*" [$inst getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set output $net
      }
    }
    if {$loads == 0 && [info exists output]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
    unset -nocomplain output
  }
}
puts "scan stitch: $count flops in $chains chains of [join $lengths {, }], $removed tie cells and buffers removed"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan stitch: chains are not balanced"
}

write_db $::env(RESULTS_DIR)/3_2_stitch.odb
