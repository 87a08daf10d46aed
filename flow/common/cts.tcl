# Clock tree and repair behind it
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/corners.tcl
read_db $::env(RESULTS_DIR)/3_4_detail.odb
source $::env(FLOW_COMMON)/timing.tcl
source $::env(FLOW_COMMON)/report.tcl
set block [ord::get_db_block]

# Find the driver of a net, or NULL at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Take the SRAM clock pins off the clock until the tree stands, unless a gate of their own drives them
# The tree builder would give the macros a tree of their own, clocked apart from their registers.
# A macro's own gate is placed beside it and is one sink of the registers' tree.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $SRAM_CLOCK_PIN]
  set source [net_driver [$pin getNet]]
  if {$source ne "NULL" && [string match "ICG*" [[[$source getInst] getMaster] getName]]} {
    puts "cts: [$inst getName] clocked from its own gate [[$source getInst] getName]"
    continue
  }
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins held off the tree"

# Price clock wires on their layer and build a tree of large buffers with bounded skew
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
source $::env(LAYOUT_HOOKS)
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS {*}[tree_options $CTS_MAX_SKEW]

# Tell whether a clock net lies in front of every clock gate
proc ungated {net} {
  while {[set source [net_driver $net]] ne "NULL"} {
    set cell [$source getInst]
    if {[string match "ICG*" [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 1
}

# Collect the ungated leaf nets of the tree with the places of their drivers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set source [net_driver $net]] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0 && [ungated $net]} {
    lappend leaves [list $net {*}[$source getAvgXY]]
  }
}

# Hang each ungated SRAM on the nearest ungated leaf of the registers' tree
# The gate of a macro's address registers may stand far from it, so the macro must not hang behind that gate.
foreach sram $srams {
  set pin [$sram findITerm $SRAM_CLOCK_PIN]
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf for [$sram getName]"
  }
  lassign $best tap distance
  $pin connect $tap
  puts [format "cts: %s clocked from %s, %.1f um from its driver" [$sram getName] [$tap getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Repair setup at both corners, and leave hold to the routing stages
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
write_db $::env(RESULTS_DIR)/4_cts.odb
