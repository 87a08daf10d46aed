# Stage reports

# Write the timing, clock and area figures of a stage at both corners
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/$stage
  set lines {}

  # Slack at each corner
  foreach corner {slow fast} {
    lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 3 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $report.$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 3 -sort_by_slack \
      -digits 1 > $report.$corner.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

  # Clock skew and insertion, once a tree stands
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner {slow fast} {
      report_clock_skew -setup -corner $corner -digits 1 > $report.$corner.skew.rpt
      report_clock_latency -corner $corner -digits 1 > $report.$corner.latency.rpt
      set text [read [set file [open $report.$corner.skew.rpt]]][close $file]
      if {[regexp {(-?[0-9.]+)\s+setup skew} $text -> skew]} {
        lappend lines "$corner clock skew $skew ps"
      }
      set text [read [set file [open $report.$corner.latency.rpt]]][close $file]
      if {[regexp {([0-9.]+)\s+([0-9.]+)\s+latency} $text -> early late]} {
        lappend lines "$corner clock latency $early to $late ps"
      }
    }
  }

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
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "FILLER*" [$master getName]] ||
        [string match "DECAP*" [$master getName]]} {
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
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, cell area %.1f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $flavour(SL) / $cells}] [expr {100.0 * $flavour(L) / $cells}] \
    [expr {100.0 * $flavour(R) / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  set out [open $report.summary.rpt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $out $line
  }
  close $out
}
