# Flat timing of the top and its tiles
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORTS)/${mode}_$corner
file mkdir $::env(FLAT_REPORTS)
puts "flat timing: $mode mode at $corner"

# Read the corner's cells and the SRAMs, then both levels' final netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cgra_top

# Read the mode's constraints as the routed tree sees them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs inside the tiles by 10%, as the tile's constraints do, since their views are typical only
source constraints/budgets.tcl
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $srams
set_timing_derate -late -cell_delay [expr {1.0 + $sram_derate}] $srams

# Read the top's parasitics and each tile copy's under its instance
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == cgra_row"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "flat timing: [llength $tiles] tile copies annotated"

# Group the paths by the ports they start and end at
group_path -name in2reg -from [all_inputs]
group_path -name reg2out -to [all_outputs]

# Report setup and hold, the worst paths and the clock skew
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report.hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report.hold_ends.rpt
report_clock_skew -setup -digits 1 > $report.skew.rpt
report_clock_skew -hold -digits 1 >> $report.skew.rpt

# Report the worst paths across the tile boundary both ways
set lines [list [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup $setup_total $hold $hold_total]]
foreach {way direction} {into input "out of" output} {
  set pins [get_pins -of_objects $tiles -filter "direction == $direction"]
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -through $pins -sort_by_slack] {
      lappend lines [format "worst %s %s a tile %.1f ps, %s to %s" $check $way [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
set out [open $report.summary.rpt w]
foreach line $lines {
  puts "flat timing: $line"
  puts $out $line
}
close $out

# Report the clock arrival at the registers, midway between early and late, for the spine
# and the tiles apart, and the worst slack of the paths between the two clocks, which the
# integration notes give as the block's insertion delays and the room between its clocks.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}
set lines {}
foreach clock {clk axi_aclk} {
  set groups [dict create spine {} tiles {}]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "ICG*" [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    dict lappend groups [expr {[string first / [get_full_name $cell]] >= 0 ? "tiles" : "spine"}] $arrival
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    lappend lines [format "%s %s registers: %d, arrival mean %.1f ps, from %.1f to %.1f ps" $group $clock \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
foreach {from to} {clk axi_aclk axi_aclk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
      error "flat timing: no $check path from $from to $to"
    }
    lappend lines [format "%s to %s %s slack %.1f ps" $from $to $check [get_property [lindex $paths 0] slack]]
  }
}
set out [open $report.clocks.rpt w]
foreach line $lines {
  puts "flat timing: $line"
  puts $out $line
}
close $out
