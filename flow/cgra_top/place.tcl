# Top global placement with its checks
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(RESULTS_DIR)/2_4_grid.odb
source $::env(FLOW_COMMON)/timing.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_place

# Stop on constraints that match nothing or leave endpoints untimed
if {$sdc_unmatched > 0} {
  error "place: $sdc_unmatched constraints match nothing"
}
fail_on "unconstrained endpoints" [unconstrained_endpoints $report.unconstrained.rpt]

# Stop on a tile off its place or grid, or a supply pin left open
fail_on "tile placement" [check_tiles $block]
fail_on "supply pins" [unconnected_supplies $block]

# Seat the port registers beside their pins in the spine's end rows
source [file dirname [info script]]/guides.tcl
set tiles [find_tiles $block]
set spine_lx [[[dict get $tiles [lindex $WEST_ROWS 0]] getBBox] xMax]
set spine_ux [[[dict get $tiles [lindex $EAST_ROWS 0]] getBBox] xMin]
set seated [seat_port_registers $block $spine_lx $spine_ux $PORT_REGISTER_ROWS]
puts "place: [llength $seated] port registers seated beside their pins"

# Seat the sequencer's registers at the south end, beside row 0's link inputs and the DFE input FIFO
set core [$block getCoreArea]
set south_box [list $spine_lx [expr {[$core yMin] + round($SEQUENCER_SEAT_LOW * $dbu)}] \
  $spine_ux [expr {[$core yMin] + round($SEQUENCER_SEAT_HIGH * $dbu)}]]
set sequencer [seat_unit $block $SEQUENCER_REGISTERS $south_box]
puts "place: [llength $sequencer] sequencer registers seated at the south end"
lappend seated {*}$sequencer

# Fence the spine's units by their data flow
source [file dirname [info script]]/regions.tcl

# Place the spine's cells and connect those that repair added
global_placement -timing_driven -density $PLACE_DENSITY
global_connect

# Drop the fences after global placement
# Legalization would keep the clock and repair buffers, which join no group, out of them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Free the seated registers for legalization and repair
foreach name $seated {
  [$block findInst $name] setPlacementStatus PLACED
}

fail_on "tile placement after global placement" [check_tiles $block]
fail_on "supply pins after global placement" [unconnected_supplies $block]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Time the placement at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Count the spine's cells by threshold flavour, and the use of its rows
set cells 0
set cell_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
}
set slvt [expr {100.0 * $flavour(SL) / $cells}]
set summary [format "place: %d spine cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, row utilization %.1f%% (cells %.1f um2, rows %.1f um2)" \
  $cells $slvt [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] \
  [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
puts $summary
report_design_area

# Measure how far each pin group's registers stand from their pins
report_pin_registers $block $report.pins.rpt

# Save the placement, its DEF and the netlist
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $TAP_CELL] $::env(RESULTS_DIR)/3_place.v

# Estimate routing overflow with a global route of the placement
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
set route_log [utl::teeStringEnd]
regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $route_log -> usage horizontal vertical overflow
set routes [format "global route: %.1f%% of resources used, overflow %d, at most %d on a horizontal and %d on a vertical edge" \
  $usage $overflow $horizontal $vertical]
puts "place: $routes"
set out [open $report.summary.rpt w]
puts $out $summary
puts $out $routes
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $out
if {$slvt > $SLVT_SHARE_LIMIT} {
  error [format "place: SLVT share %.1f%% over %d%%" $slvt $SLVT_SHARE_LIMIT]
}
