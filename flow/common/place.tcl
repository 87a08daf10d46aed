# Global placement with its checks
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_3_grid.odb
source $::env(FLOW_COMMON)/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Refuse constraints that match nothing
if {$sdc_unmatched > 0} {
  lappend failures "$sdc_unmatched warnings of constraints that match nothing"
}

# Refuse unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::teeStringEnd]
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp {There (is|are) ([0-9]+) unclocked register} $setup_log -> verb count]} {
  lappend failures "$count unclocked register pins"
}

# Check that every macro is placed, fixed, inside the core, on grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box yMin] % round($MACRO_GRID * $dbu) != 0} {
    lappend failures "macro $name has its pins off the $PIN_LAYER tracks"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is turned [$inst getOrient], its pins no longer face west"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "place: [llength $macros] macros checked"

# Stop before placing if the inputs are already wrong
if {[llength $failures] > 0} {
  error "place: [join $failures {; }]"
}

# Place and connect the cells that repair added
global_placement -timing_driven -density $PLACE_DENSITY
global_connect

# Check that every supply pin reaches its net, and the grid holds together
# The grid is checked as at the floorplan, since cells stand off their rows until legalization.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      puts "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# Report timing with placement parasitics
estimate_parasitics -placement
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]
set report $::env(REPORTS_DIR)/3_place
report_tns > $report.tns.rpt
report_wns > $report.wns.rpt
report_worst_slack -max > $report.worst.rpt
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format summary > $report.groups.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report.ends.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Count cells by threshold flavour and the utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [format "place: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $cells [expr {100.0 * $flavour(SL) / $cells}] [expr {100.0 * $flavour(L) / $cells}] \
  [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $cell_area $macro_area $core_area]
puts $summary
set out [open $report.summary.rpt w]
puts $out $summary
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $out

# Save the placement, its DEF and the netlist for the equivalence check
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $TAP_CELL] $::env(RESULTS_DIR)/3_place.v

if {[llength $failures] > 0} {
  error "place: [join $failures {; }]"
}
