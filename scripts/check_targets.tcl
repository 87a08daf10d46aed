# Targets check of both levels

# Take a path from the environment or its default
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [input PLATFORM_DIR [input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tech_lef [input TECH_LEF $platform/lef/asap7_tech_1x_201209.lef]
set cell_lefs [input SC_LEF [lmap flavour {L R SL} {string cat $platform/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef}]]
set macro_lefs [lmap macro {fakeram_256x64 fakeram7_128x64} {string cat $platform/lef/ $macro .lef}]
set slow_libs [input TARGETS_SLOW_LIBS [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]]]
set row_def [input TARGETS_ROW_DEF build/cgra_row/final.def]
set row_settings [input TARGETS_ROW_SETTINGS flow/cgra_row/settings.tcl]
set row_floorplan_log [input TARGETS_ROW_FLOORPLAN_LOG build/cgra_row/logs/2_1_floorplan.log]
set tile_lef [input TARGETS_TILE_LEF build/cgra_row/views/cgra_row.lef]
set tile_lib [input TARGETS_TILE_LIB build/cgra_row/views/cgra_row_SS.lib]
set top_def [input TARGETS_TOP_DEF build/cgra_top/final.def]
set top_spef [input TARGETS_TOP_SPEF build/cgra_top/final.spef]
set top_sdc [input TARGETS_TOP_SDC constraints/cgra_top/func.sdc]

# Limits of the specification, lengths in um and times in ps
set start_utilization 53.0
set channel_limit 10.0
set slvt_limit 28.0
set port_clock_limit 30.0
set tile_top_layer 6
set top_signal_layer 7
set power_layers {M8 M9}

# Outlines frozen with the RTL, width and height of each die
set outlines {cgra_row {112.32 86.4} cgra_top {255.042 367.470}}

# Starting utilization within the floorplan check's tolerance
set utilization_tolerance 1.5

# Tile master and each interface's clock and ports
set tile_master cgra_row
set interfaces {
  DFE {clk {dfe_in_* dfe_out_*}}
  L1 {clk {l1_in_* l1_out_*}}
  AXI {axi_aclk {axil_* irq}}
}

# Print an item and count it if it failed
set failures {}
proc verdict {name passed text} {
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  flush stdout
  if {!$passed} {
    lappend ::failures $name
  }
}

proc note {name text} {
  puts "note  $name: $text"
  flush stdout
}

proc um {value dbu} {
  return [format "%.3f um" [expr {double($value) / $dbu}]]
}

proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 0
}

# Tell counted cells from fill, taps and other physical-only cells
proc counted_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Hold a die to its frozen width and height, to the nanometre
proc outline {name block size} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  lassign $size frozen_width frozen_height
  verdict outline/$name [expr {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005}] \
    [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
}

# Count the cells of a block by threshold flavour
proc flavours {block} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $counts $flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Collect the wire layers of a DEF by section, and of each special net
proc def_layers {path} {
  set layers [dict create NETS {} SPECIALNETS {}]
  set special [dict create]
  set section ""
  set net ""
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $line] {
      if {$layer ni [dict get $layers $section]} {
        dict lappend layers $section $layer
      }
      if {$section eq "SPECIALNETS" && (![dict exists $special $net] || $layer ni [dict get $special $net])} {
        dict lappend special $net $layer
      }
    }
  }
  close $source
  return [list $layers $special]
}

proc highest {layers} {
  set top 0
  foreach layer $layers {
    set top [expr {max($top, [layer_number $layer])}]
  }
  return $top
}

# Give the clock arrival at a register clock pin, in ps
# It is taken midway between early and late, as the port budgets' mean is, so that the derates cancel.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Collect the clock pins of the registers on one clock, tiles and clock gates aside
proc spine_register_pins {clock} {
  global tile_master
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $tile_master || [string match "ICG*" $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Give count, mean, least and largest arrival over a set of clock pins
proc arrival_spread {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Find the clock pins of the registers that an interface's ports reach without another register between
proc port_register_pins {patterns clock_pins} {
  set pins [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $clock_pins $name]} {
        dict set pins $name [dict get $clock_pins $name]
      }
    }
  }
  return [dict values $pins]
}

proc check {} {
  global tech_lef cell_lefs macro_lefs slow_libs row_def row_settings row_floorplan_log tile_lef tile_lib
  global top_def top_spef top_sdc start_utilization utilization_tolerance channel_limit slvt_limit
  global port_clock_limit tile_top_layer top_signal_layer power_layers tile_master interfaces outlines

  # Refuse missing inputs
  foreach path [concat [list $tech_lef $row_def $row_settings $row_floorplan_log $tile_lef $tile_lib $top_def $top_spef $top_sdc] \
      $cell_lefs $macro_lefs $slow_libs] {
    if {![file isfile $path] || [file size $path] == 0} {
      verdict inputs 0 "$path is missing or empty"
      return
    }
  }
  puts "targets check: tile $row_def, top $top_def"

  # Read the tile's final layout into a database of its own
  set row_db [odb::dbDatabase_create]
  odb::read_lef $row_db $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $row_db $lef
  }
  odb::read_def [$row_db getTech] $row_def
  set row_block [[$row_db getChip] getBlock]
  set row_dbu [$row_block getDbUnitsPerMicron]
  puts "targets check: tile read, [llength [$row_block getInsts]] instances"
  outline cgra_row $row_block [dict get $outlines cgra_row]

  # Check the tile's starting utilization and report its final one
  set source [open $row_settings]
  set settings [read $source]
  close $source
  if {![regexp -line {^set CORE_UTILIZATION\s+(\S+)} $settings -> setting]} {
    set setting "none"
  }
  set source [open $row_floorplan_log]
  set log [read $source]
  close $source
  if {![regexp -line {^floorplan: cells ([0-9.]+) um2, macros ([0-9.]+) um2, core .* at ([0-9.]+)%} $log -> start_cells start_macros start]} {
    verdict utilization/start 0 "no utilization line in $row_floorplan_log"
  } else {
    verdict utilization/start [expr {$setting == $start_utilization && abs($start - $start_utilization) <= $utilization_tolerance}] \
      "flow sets $setting%, floorplan starts at $start% ($start_cells um2 of cells, $start_macros um2 of macros), target $start_utilization +- $utilization_tolerance%"
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$row_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $row_dbu / $row_dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[counted_cell $master] || [regexp {^TAPCELL} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  # Take the core as the rows and the macros that cut them, since a DEF gives no core of its own
  set core [$row_block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_lx core_ly core_ux core_uy
  foreach inst [$row_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set core_lx [expr {min($core_lx, [$box xMin])}]
      set core_ly [expr {min($core_ly, [$box yMin])}]
      set core_ux [expr {max($core_ux, [$box xMax])}]
      set core_uy [expr {max($core_uy, [$box yMax])}]
    }
  }
  set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly) / $row_dbu / $row_dbu}]
  set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization/final [expr {$final < 100.0}] [format "%.1f%% of the %.1f um2 core after routing (%.1f um2 of cells and taps, %.1f um2 of macros)" \
    $final $core_area $cell_area $macro_area]

  # Check the tile's threshold flavours
  set row_counts [flavours $row_block]
  set row_cells [tcl::mathop::+ {*}[dict values $row_counts]]
  set row_slvt [expr {100.0 * [dict get $row_counts SL] / max(1, $row_cells)}]
  verdict slvt/cgra_row [expr {$row_cells > 0 && $row_slvt <= $slvt_limit}] \
    [format "%d of %d cells SLVT, %.1f%% (LVT %d, RVT %d), limit %.0f%%" [dict get $row_counts SL] $row_cells $row_slvt \
      [dict get $row_counts L] [dict get $row_counts R] $slvt_limit]

  # Check the tile's layers: wires, supply and abstract
  lassign [def_layers $row_def] row_layers row_special
  set signal_layers [lsort -dictionary [dict get $row_layers NETS]]
  set supply_layers [lsort -dictionary [dict get $row_layers SPECIALNETS]]
  verdict layers/cgra_row [expr {[llength $signal_layers] > 0 && [highest $signal_layers] <= $tile_top_layer && [highest $supply_layers] <= $tile_top_layer}] \
    "signal wires on [join $signal_layers {, }], supply on [join $supply_layers {, }], limit M$tile_top_layer"
  set source [open $tile_lef]
  set abstract [read $source]
  close $source
  set abstract_layers [lsort -unique -dictionary [regexp -all -inline {M\d+} [join [regexp -all -inline -line {^\s*LAYER\s+M\d+} $abstract]]]]
  verdict layers/cgra_row_abstract [expr {[llength $abstract_layers] > 0 && [highest $abstract_layers] <= $tile_top_layer}] \
    "the tile abstract has pins and blockages on [join $abstract_layers {, }]"

  # Read the top's final layout for the timer, with the tile's slow view
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $tile_lef]] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs [list $tile_lib]] {
    read_liberty $lib
  }
  read_def $top_def
  set block [ord::get_db_block]
  outline cgra_top $block [dict get $outlines cgra_top]
  set dbu [$block getDbUnitsPerMicron]
  puts "targets check: top read, [llength [$block getInsts]] instances"

  # Check the channels between vertically adjacent tiles of each column
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [string map {\\ ""} [$inst getName]]]
    }
  }
  set tiles [tcl::mathop::+ {*}[lmap column [dict values $columns] {llength $column}]]
  verdict channels/tiles [expr {$tiles == 8 && [dict size $columns] == 2}] "$tiles tiles in [dict size $columns] columns"
  set widest 0
  set narrowest Inf
  set faults {}
  dict for {x column} $columns {
    set column [lsort -integer -index 0 $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
      set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
      if {$gap < 0} {
        lappend faults "[lindex $upper 2] overlaps [lindex $lower 2] by [um [expr {-$gap}] $dbu]"
      } elseif {$gap > $channel_limit * $dbu} {
        lappend faults "[um $gap $dbu] between [lindex $lower 2] and [lindex $upper 2]"
      }
    }
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] == 2} {
    set west_right [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $tile_master && [[$inst getBBox] xMin] == [lindex $xs 0] ? [[$inst getBBox] xMax] : 0}}]]
    note channels/spine "[um [expr {[lindex $xs 1] - $west_right}] $dbu] between the columns, which the spine fills"
  }
  verdict channels/width [expr {[llength $faults] == 0 && $widest > 0}] \
    "[um $narrowest $dbu] to [um $widest $dbu] between tiles, limit $channel_limit um[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"

  # Check the spine's threshold flavours and the whole array's
  set top_counts [flavours $block]
  set top_cells [tcl::mathop::+ {*}[dict values $top_counts]]
  set top_slvt [expr {100.0 * [dict get $top_counts SL] / max(1, $top_cells)}]
  verdict slvt/cgra_top [expr {$top_cells > 0 && $top_slvt <= $slvt_limit}] \
    [format "%d of %d spine cells SLVT, %.1f%% (LVT %d, RVT %d), limit %.0f%%" [dict get $top_counts SL] $top_cells $top_slvt \
      [dict get $top_counts L] [dict get $top_counts R] $slvt_limit]
  set all_slvt [expr {$tiles * [dict get $row_counts SL] + [dict get $top_counts SL]}]
  set all_cells [expr {$tiles * $row_cells + $top_cells}]
  verdict slvt/array [expr {$all_cells > 0 && 100.0 * $all_slvt / $all_cells <= $slvt_limit}] \
    [format "%d of %d cells SLVT over the spine and %d tiles, %.1f%%" $all_slvt $all_cells $tiles [expr {100.0 * $all_slvt / max(1, $all_cells)}]]

  # Check the top's layers: signals up to M7, and M8 and M9 for the supply mesh alone
  lassign [def_layers $top_def] top_layers top_special
  set signal_layers [lsort -dictionary [dict get $top_layers NETS]]
  verdict layers/cgra_top_signals [expr {[llength $signal_layers] > 0 && [highest $signal_layers] <= $top_signal_layer}] \
    "signal wires on [join $signal_layers {, }], limit M$top_signal_layer"
  set mesh_faults {}
  set mesh {}
  dict for {net layers} $top_special {
    set supply [expr {[$block findNet $net] ne "NULL" && [[$block findNet $net] getSigType] in {POWER GROUND}}]
    foreach layer $power_layers {
      if {$layer in $layers && !$supply} {
        lappend mesh_faults "$net on $layer"
      }
    }
    if {$supply} {
      lappend mesh "$net on [join [lsort -dictionary $layers] {, }]"
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $top_special $net]} {
      lappend mesh_faults "no $net wires"
      continue
    }
    foreach layer $power_layers {
      if {$layer ni [dict get $top_special $net]} {
        lappend mesh_faults "no $net on $layer"
      }
    }
  }
  verdict layers/cgra_top_power [expr {[llength $mesh_faults] == 0}] \
    "[join $mesh {; }][expr {[llength $mesh_faults] ? "; [join $mesh_faults {; }]" : ""}]"

  # Time the top at SS with its functional constraints and extracted parasitics
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  puts "targets check: top timed at SS with $top_sdc and $top_spef"

  # Check each interface's port registers against the spine's mean arrival on their clock
  set means [dict create]
  foreach clock {clk axi_aclk} {
    lassign [arrival_spread [spine_register_pins $clock]] count mean low high
    dict set means $clock $mean
    note clocks/$clock [format "%d spine registers, mean arrival %.1f ps, from %.1f to %.1f ps" $count $mean $low $high]
  }
  dict for {name interface} $interfaces {
    lassign $interface clock patterns
    set mean [dict get $means $clock]
    set clock_pins [dict create]
    foreach pin [spine_register_pins $clock] {
      dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set pins [port_register_pins $patterns $clock_pins]
    lassign [arrival_spread $pins] count group_mean low high
    set off [expr {max(abs($low - $mean), abs($high - $mean))}]
    verdict clocks/$name [expr {$count > 0 && $off <= $port_clock_limit}] \
      [format "%d port registers on %s, insertion %.1f ps (%.1f to %.1f), skew %.1f ps, at most %.1f ps off the spine's mean %.1f ps, limit %.0f ps" \
        $count $clock $group_mean $low $high [expr {$high - $low}] $off $mean $port_clock_limit]
  }

  # Check that every tile copy meets the tile's one set of port budgets on the spine's side
  # The spine's share of a tile input is its latest arrival past the mean, and of a tile output
  # the time that the spine's paths take up to the next edge at the mean.
  source constraints/budgets.tcl
  set budget [dict create]
  foreach {name share} [list link_in $tile_link_in_share load $tile_load_share rst_n $tile_reset_share \
      scan_in $tile_scan_in_share link_out $tile_link_out_share readback $tile_readback_share \
      scan_out $tile_scan_out_share] {
    dict set budget $name [expr {$share * $core_period}]
  }
  set groups {
    link_in input {^link_in_} load input {^(ld_|rb_req_)} rst_n input {^rst_n$} scan_in input {^scan_in}
    link_out output {^link_out_} readback output {^rb_(valid|data)} scan_out output {^scan_out}
  }
  set mean [dict get $means clk]
  set worst [dict create]
  set copies 0
  foreach tile [get_cells -filter "ref_name == $tile_master"] {
    incr copies
    foreach pin [get_pins -of_objects $tile] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      set group ""
      foreach {name way pattern} $groups {
        if {$way eq $direction && [regexp $pattern $port]} {
          set group $name
          break
        }
      }
      if {$group eq ""} {
        continue
      }
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
          continue
        }
        if {$direction eq "input"} {
          set share [expr {$arrival - $mean}]
        } elseif {[string is double -strict $slack] && abs($slack) < 1e9} {
          set share [expr {$mean + $core_period - $setup_uncertainty - $arrival - $slack}]
        } else {
          continue
        }
        if {![dict exists $worst $group] || $share > [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $share [get_full_name $pin]]
        }
      }
    }
  }
  foreach {name way pattern} $groups {
    if {![dict exists $worst $name]} {
      verdict budgets/$name 0 "no timed $way pin of the group on $copies tile copies"
      continue
    }
    lassign [dict get $worst $name] share pin
    verdict budgets/$name [expr {$copies == 8 && $share <= [dict get $budget $name]}] \
      [format "spine's share at most %.1f ps over %d tile copies (%s), budget %.1f ps" $share $copies $pin [dict get $budget $name]]
  }
}

# Run the checks and fail on any fault, or on a check that cannot run
if {[catch check message]} {
  verdict run 0 "the check stopped: $message"
}
puts "targets check: [llength $failures] failed[expr {[llength $failures] ? " ([join $failures {, }])" : ""}]"
exit [expr {[llength $failures] ? 1 : 0}]
