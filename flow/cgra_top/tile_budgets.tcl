# Tile port budgets in the top flow

# The tile's views time each tile input by the tile's own delay behind the pin, so
# the spine could take more than its share and still meet the view. Each input's
# setup check is therefore annotated so that its required time falls where the
# spine's share of the period ends, counted from the spine registers' mean clock
# arrival, as the targets check counts it. Sign-off reads the views unannotated.
source constraints/budgets.tcl

# Give the mean clock arrival of the spine's clk registers at the slow corner, midway between early and late
# The flow holds both corners, so a pin's early arrival is the fast corner's. With cells and
# nets derated alike, the slow corner's early arrival is its late one scaled by the derates.
proc spine_clock_mean {} {
  global cell_derate net_derate
  if {$cell_derate != $net_derate} {
    error "tile budgets: cell and net derates differ, so the early arrival can't be scaled from the late one"
  }
  set midway [expr {(1.0 + (1.0 - $cell_derate) / (1.0 + $cell_derate)) / 2.0}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "ICG*" $master] || $master eq $::TILE_MASTER} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e9} {
      continue
    }
    set sum [expr {$sum + $late * $midway}]
    incr count
  }
  if {$count == 0} {
    error "tile budgets: no clocked spine register on clk"
  }
  return [expr {$sum / $count}]
}

# Give the earliest required time at a pin, from its arrival and slack at either edge
proc required_time {pin} {
  set required Inf
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e9 && abs($slack) < 1e9} {
      set required [expr {min($required, $arrival + $slack)}]
    }
  }
  return $required
}

# Collect the timed inputs of every tile copy by group, with each group's share
set budget_groups [list \
  {link_in_*} $tile_link_in_share \
  {ld_* rb_req_*} $tile_load_share \
  {rst_n} $tile_reset_share \
  {scan_in*} $tile_scan_in_share]
set budget_pins {}
foreach tile [get_cells -filter "ref_name == $::TILE_MASTER"] {
  set clock_pin [get_pins [get_full_name $tile]/clk]
  foreach {patterns share} $budget_groups {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [get_full_name $tile]/$pattern -filter "direction == input"] {
        lappend budget_pins [list $clock_pin $pin $share]
      }
    }
  }
}
if {[llength $budget_pins] == 0} {
  error "tile budgets: no tile input to hold to its budget"
}

# Annotate a zero setup check first, so that each required time shows the clock alone
foreach entry $budget_pins {
  lassign $entry clock_pin pin share
  set_assigned_check -setup -corner slow -clock rise -from $clock_pin -to $pin 0.0
}

# Find each check that puts the required time where the spine's share ends
# All required times are read before any check changes, since each change would retime the design.
set mean [spine_clock_mean]
set checks {}
foreach entry $budget_pins {
  lassign $entry clock_pin pin share
  set required [required_time $pin]
  if {$required != Inf} {
    lappend checks [list $clock_pin $pin [expr {$required - $mean - $share * $core_period}]]
  }
}

# Annotate the checks
set largest -Inf
foreach entry $checks {
  lassign $entry clock_pin pin check
  set_assigned_check -setup -corner slow -clock rise -from $clock_pin -to $pin $check
  set largest [expr {max($largest, $check)}]
}
puts [format "tile budgets: %d of %d tile inputs held to their shares from a mean clock arrival of %.1f ps, largest setup check %.1f ps" \
  [llength $checks] [llength $budget_pins] $mean $largest]
