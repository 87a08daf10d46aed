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
set top_settings [input TARGETS_TOP_SETTINGS flow/cgra_top/settings.tcl]
set row_chains [input TARGETS_ROW_CHAINS build/cgra_row/reports/3_2_stitch.chains.rpt]
set top_chains [input TARGETS_TOP_CHAINS build/cgra_top/reports/3_2_stitch.chains.rpt]

# Spares that a metal-only fix took, from its report, where the layouts are a fix's
set row_taken [input TARGETS_ROW_TAKEN ""]
set top_taken [input TARGETS_TOP_TAKEN ""]

# Limits of the specification, lengths in um and times in ps
set start_utilization 53.0
set channel_limit 10.0
set slvt_limit 28.0
set port_clock_limit 30.0
set tile_top_layer 6
set top_signal_layer 7
set power_layers {M8 M9}
set spare_radius_limits {cgra_row 20.0 cgra_top 30.0}
set spare_share_limits {0.8 1.5}
set spare_group_limits {10 20}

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

# Read a level's spare settings in an interpreter of its own, so that nothing leaks into this one
proc spare_settings {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    return -code error "$path is missing or empty"
  }
  set child [interp create]
  set failed [catch {$child eval [list source $path]} message]
  set settings [dict create CTS_BUFFERS {} CTS_ROOT_BUFFER {}]
  foreach name {SPARE_PREFIX SPARE_KINDS SPARE_TIE_CELL SPARE_RADIUS SPARE_HALO CTS_BUFFERS CTS_ROOT_BUFFER} {
    if {$failed} {
      break
    }
    if {[$child eval [list info exists $name]]} {
      dict set settings $name [$child eval [list set $name]]
    } elseif {[string match SPARE_* $name]} {
      set failed 1
      set message "$path sets no $name"
    }
  }
  interp delete $child
  if {$failed} {
    return -code error $message
  }
  if {[llength [dict get $settings SPARE_KINDS]] == 0 || [llength [dict get $settings SPARE_KINDS]] % 3} {
    return -code error "SPARE_KINDS of $path is not a list of kind, master and count"
  }
  return $settings
}

# Name the function of a spare master that the kit's names tell
proc spare_function {master} {
  if {[regexp {^(INV|BUF)x(\d+)} $master -> base drive]} {
    return [expr {$drive >= 4 ? "${base}x4+" : ""}]
  }
  foreach {function pattern} {NAND2 {^NAND2x} NOR2 {^NOR2x} AOI {^AOI\d} OAI {^OAI\d} AO22 {^AO22x} XOR2 {^XOR2x} SDFH {^SDFHx} AND2 {^AND2x}} {
    if {[regexp $pattern $master]} {
      return $function
    }
  }
  return ""
}

# Give the centre of an instance in um
proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Signal pins of an instance, supply pins aside
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Shorten a list of faults for one line
proc faults_text {faults} {
  if {[llength $faults] <= 3} {
    return [join $faults {; }]
  }
  return "[join [lrange $faults 0 2] {; }]; and [expr {[llength $faults] - 3}] more"
}

# Check the spare groups of one level
proc spares {level block settings_path chains_path taken_path} {
  global spare_radius_limits spare_share_limits spare_group_limits
  set items {kinds count ties chain clock reach keep_out}

  # Read the spares that a fix took: each may drive logic, and a taken flop may sit on a clock leaf
  set taken [dict create]
  if {$taken_path ne ""} {
    if {[catch {open $taken_path} source]} {
      foreach item $items {
        verdict spares/$item/$level 0 "no report of the spares taken: $source"
      }
      return
    }
    foreach line [split [read $source] \n] {
      if {$line ne "" && ![string match "#*" $line]} {
        dict set taken [lindex $line 0] 1
      }
    }
    close $source
    if {[dict size $taken] == 0} {
      foreach item $items {
        verdict spares/$item/$level 0 "no spare in $taken_path"
      }
      return
    }
    note spares/taken/$level "[dict size $taken] spares taken by the fix, from $taken_path"
  }
  if {[catch {spare_settings $settings_path} settings]} {
    foreach item $items {
      verdict spares/$item/$level 0 "no spare settings: $settings"
    }
    return
  }
  set prefix [dict get $settings SPARE_PREFIX]
  set kinds [dict get $settings SPARE_KINDS]
  set tie_master [dict get $settings SPARE_TIE_CELL]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the level's cells into spares, ties and logic
  set members [dict create]
  set spares {}
  set ties [dict create]
  set strays {}
  set logic {}
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string first $prefix $name] == 0} {
      set rest [string range $name [string length $prefix] end]
      if {[regexp {^(\d+)_tie$} $rest -> group]} {
        dict set ties [scan $group %d] $inst
        dict set members $name [scan $group %d]
      } elseif {[regexp {^(\d+)_(.+)_\d+$} $rest -> group kind]} {
        lappend spares [list $inst [scan $group %d] $kind]
        dict set members $name [scan $group %d]
        incr spare_flops [regexp {^SDF} [$master getName]]
      } else {
        lappend strays $name
      }
      continue
    }
    if {[counted_cell $master]} {
      lappend logic $inst
      incr scan_flops [regexp {^SDF} [$master getName]]
    }
  }
  set groups [lsort -integer -unique [concat [dict keys $ties] [lmap spare $spares {lindex $spare 1}]]]
  puts "targets check: $level has [llength $spares] spares and [dict size $ties] tie cells in [llength $groups] groups, [llength $logic] logic cells"
  if {[llength $groups] == 0} {
    foreach item $items {
      verdict spares/$item/$level 0 "no cell named $prefix* in the layout"
    }
    return
  }

  # Check every group against the settings' kinds, masters and counts
  set found [dict create]
  foreach spare $spares {
    lassign $spare inst group kind
    dict lappend found $group,$kind $inst
  }
  set faults [lmap name $strays {string cat "$name is no spare or tie name"}]
  set names {}
  foreach {kind master count} $kinds {
    lappend names "$kind $master x$count"
    foreach group $groups {
      set cells [expr {[dict exists $found $group,$kind] ? [dict get $found $group,$kind] : {}}]
      if {[llength $cells] < $count} {
        lappend faults [format "group %02d has %d %s of %d" $group [llength $cells] $kind $count]
      }
      foreach inst $cells {
        if {[[$inst getMaster] getName] ne $master} {
          lappend faults "[$inst getName] is [[$inst getMaster] getName], not $master"
        }
      }
    }
  }
  set known [lmap {kind master count} $kinds {set kind}]
  foreach key [dict keys $found] {
    if {[lindex [split $key ,] 1] ni $known} {
      lappend faults "[[lindex [dict get $found $key] 0] getName] is of no kind in the settings"
    }
  }
  set functions [dict create]
  foreach {kind master count} $kinds {
    dict incr functions [spare_function $master] $count
  }
  foreach function {NAND2 NOR2 AOI OAI INVx4+ BUFx4+ AO22 XOR2} {
    if {![dict exists $functions $function]} {
      lappend faults "the settings give no $function"
    }
  }
  set flops [expr {[dict exists $functions SDFH] ? [dict get $functions SDFH] : 0}]
  set gates [expr {[dict exists $functions AND2] ? [dict get $functions AND2] : 0}]
  if {$flops < 2 || $gates < $flops} {
    lappend faults "the settings give $flops SDFH flops and $gates AND2 gates a group, at least 2 and one each"
  }
  verdict spares/kinds/$level [expr {[llength $faults] == 0}] \
    "[expr {[llength $faults] ? "[faults_text $faults]; " : ""}][llength $groups] groups, each to hold [join $names {, }]"

  # Check the share of spares in the placed cells and the size of every group
  lassign $spare_share_limits share_low share_high
  lassign $spare_group_limits size_low size_high
  set sizes [dict create]
  foreach group $groups {
    dict set sizes $group 0
  }
  foreach spare $spares {
    dict incr sizes [lindex $spare 1]
  }
  set faults {}
  dict for {group size} $sizes {
    if {$size < $size_low || $size > $size_high} {
      lappend faults [format "group %02d holds %d" $group $size]
    }
  }
  set share [expr {100.0 * [llength $spares] / max(1, [llength $logic])}]
  verdict spares/count/$level [expr {[llength $logic] > 0 && $share >= $share_low && $share <= $share_high && [llength $faults] == 0}] \
    [format "%d spares, %.2f%% of %d placed cells, %d to %d a group, limits %.1f%% to %.1f%% and %d to %d%s" \
      [llength $spares] $share [llength $logic] [tcl::mathfunc::min {*}[dict values $sizes]] [tcl::mathfunc::max {*}[dict values $sizes]] \
      $share_low $share_high $size_low $size_high [expr {[llength $faults] ? "; [faults_text $faults]" : ""}]]

  # Check that each group's tie cell drives its own spares' inputs and nothing else
  set faults {}
  set tie_nets [dict create]
  foreach group $groups {
    set label [format "%s%02d" $prefix $group]
    if {![dict exists $ties $group]} {
      lappend faults "$label has no tie cell"
      continue
    }
    set tie [dict get $ties $group]
    if {[[$tie getMaster] getName] ne $tie_master || ![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
      lappend faults "[$tie getName] is [[$tie getMaster] getName], not $tie_master"
    }
    set net NULL
    foreach iterm [signal_iterms $tie] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend faults "[$tie getName] drives no net"
      continue
    }
    dict set tie_nets $group [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      lappend faults "[$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set io [[$iterm getMTerm] getIoType]
      if {$name ne [$tie getName] && (![dict exists $members $name] || [dict get $members $name] != $group || $io ne "INPUT")} {
        lappend faults "[$net getName] reaches $name [[$iterm getMTerm] getName]"
      }
    }
  }
  set inputs 0
  set outputs 0
  set wired 0
  foreach spare $spares {
    lassign $spare inst group
    if {[dict exists $taken [$inst getName]]} {
      incr wired
      if {[string match SDF* [[$inst getMaster] getName]]} {
        foreach pin {SE SI} {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL" || ![dict exists $tie_nets $group] || [$net getName] ne [dict get $tie_nets $group]} {
            lappend faults "[$inst getName] $pin, a taken flop's scan pin, left its tie"
          }
        }
      }
      continue
    }
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      set pin "[$inst getName] [[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        incr outputs
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$pin drives [$net getName]"
        }
      } else {
        incr inputs
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
        } elseif {![dict exists $tie_nets $group] || [$net getName] ne [dict get $tie_nets $group]} {
          lappend faults "$pin is on [$net getName]"
        }
      }
    }
  }
  verdict spares/ties/$level [expr {[llength $faults] == 0 && $inputs > 0}] [expr {[llength $faults] ?
    "[faults_text $faults]; $inputs inputs and $outputs outputs checked" :
    "$inputs inputs on their group's tie net, [dict size $tie_nets] tie nets, $outputs outputs open, $wired spares taken by a fix"}]

  # Check that no spare net reaches another cell, and that the chains hold only the level's own scan flops
  set faults {}
  set nets [dict create]
  foreach inst [concat [lmap spare $spares {lindex $spare 0}] [dict values $ties]] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        lappend faults "[$net getName] reaches a port"
      }
      set others [lmap other [$net getITerms] {
        expr {[dict exists $members [[$other getInst] getName]] && ![dict exists $taken [[$other getInst] getName]] ? [continue] :
          "[[$other getInst] getName] [[$other getMTerm] getName]"}
      }]
      if {[string match "*_tie_lo" [$net getName]]} {
        set others [lmap other $others {expr {[dict exists $taken [lindex $other 0]] ? [continue] : $other}}]
      }
      if {[llength $others] > 0} {
        lappend faults "[$inst getName] [[$iterm getMTerm] getName] is on [$net getName], which reaches [llength $others] other pins ([join $others {, }])"
      }
    }
  }
  set chained 0
  set chains 0
  if {[file isfile $chains_path]} {
    set source [open $chains_path]
    foreach line [split [read $source] \n] {
      if {[regexp {^chain\s+\d+\s+length\s+(\d+)} $line -> length]} {
        incr chained $length
        incr chains
      }
    }
    close $source
  }
  if {$chains == 0} {
    lappend faults "no chains in $chains_path"
  } elseif {$chained != $scan_flops} {
    lappend faults "the chains hold $chained flops, the level has $scan_flops scan flops outside the spares"
  }
  verdict spares/chain/$level [expr {[llength $faults] == 0}] [expr {[llength $faults] ?
    "[faults_text $faults]; [dict size $nets] spare nets, $chains chains of $chained flops, $scan_flops scan flops outside the spares" :
    "[dict size $nets] spare nets reach no other cell, $chains chains hold $chained flops, $scan_flops scan flops outside the spares and $spare_flops spare flops"}]

  # Check that no spare pin is on a clock net or behind a clock buffer or clock gate
  set clock_buffers [concat [dict get $settings CTS_BUFFERS] [dict get $settings CTS_ROOT_BUFFER]]
  set tree [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ([regexp {^clk(buf|load)} [$inst getName]] && $master in $clock_buffers)} {
      dict set tree [$inst getName] 1
    }
  }
  set clock_nets 0
  foreach net [$block getNets] {
    incr clock_nets [expr {[$net getSigType] eq "CLOCK"}]
  }
  set faults {}
  set pins 0
  foreach inst [concat [lmap spare $spares {lindex $spare 0}] [dict values $ties]] {
    foreach iterm [signal_iterms $inst] {
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $taken [$inst getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend faults "[$inst getName] [[$iterm getMTerm] getName] is on clock net [$net getName]"
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT" && [dict exists $tree [[$other getInst] getName]]} {
          lappend faults "[$inst getName] [[$iterm getMTerm] getName] is driven by [[$other getInst] getName]"
        }
      }
    }
  }
  verdict spares/clock/$level [expr {[llength $faults] == 0 && $pins > 0 && [dict size $tree] > 0}] [expr {[llength $faults] ?
    "[faults_text $faults]; $pins spare pins, $clock_nets clock nets, [dict size $tree] clock buffers and gates" :
    "$pins spare pins, none on the $clock_nets clock nets or behind the [dict size $tree] clock buffers and gates"}]

  # Check the distance from every logic cell to the nearest spare of each kind
  set radius [expr {min([dict get $settings SPARE_RADIUS], [dict get $spare_radius_limits $level])}]
  set points [dict create]
  foreach spare $spares {
    lassign $spare inst group kind
    dict lappend points $kind {*}[centre $inst $dbu]
  }
  set cells {}
  foreach inst $logic {
    lappend cells {*}[centre $inst $dbu]
  }
  set faults {}
  set overall 0.0
  foreach {kind master count} $kinds {
    if {![dict exists $points $kind]} {
      lappend faults [list Inf "no $kind spare"]
      continue
    }
    set kind_points [dict get $points $kind]
    set worst -1.0
    set worst_index 0
    set index 0
    foreach {x y} $cells {
      set best 1e30
      foreach {px py} $kind_points {
        set distance [expr {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_index $index
      }
      incr index
    }
    set worst [expr {sqrt($worst)}]
    set overall [expr {max($overall, $worst)}]
    set cell [string map {\\ ""} [[lindex $logic $worst_index] getName]]
    note spares/reach/$level [format "%s worst %.1f um, at %s" $kind $worst $cell]
    if {$worst > $radius} {
      lappend faults [list $worst [format "%s %.1f um from %s" $kind $worst $cell]]
    }
  }
  set faults [lmap fault [lsort -real -decreasing -index 0 $faults] {lindex $fault 1}]
  verdict spares/reach/$level [expr {[llength $faults] == 0 && [llength $logic] > 0}] \
    [format "worst %.1f um over %d kinds and %d cells, radius %.1f um (setting %.1f, specification %.1f)%s" \
      $overall [expr {[llength $kinds] / 3}] [llength $logic] $radius [dict get $settings SPARE_RADIUS] \
      [dict get $spare_radius_limits $level] [expr {[llength $faults] ? "; [faults_text $faults]" : ""}]]

  # Check that every spare and tie cell stands on a row, inside the core, clear of macro halos and blockages
  # The core is taken as the rows and the macros that cut them, as for the utilization.
  set halo [expr {round([dict get $settings SPARE_HALO] * $dbu)}]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list "halo of [string map {\\ ""} [$inst getName]]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set macros [llength $keep_outs]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_lx core_ly core_ux core_uy
  foreach keep_out [lrange $keep_outs 0 $macros-1] {
    lassign $keep_out what kx0 ky0 kx1 ky1
    set core_lx [expr {min($core_lx, $kx0 + $halo)}]
    set core_ly [expr {min($core_ly, $ky0 + $halo)}]
    set core_ux [expr {max($core_ux, $kx1 - $halo)}]
    set core_uy [expr {max($core_uy, $ky1 - $halo)}]
  }
  set faults {}
  set placed 0
  foreach inst [concat [lmap spare $spares {lindex $spare 0}] [dict values $ties]] {
    incr placed
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < $core_lx || $y0 < $core_ly || $x1 > $core_ux || $y1 > $core_uy} {
      lappend faults "[$inst getName] is outside the core"
    }
    set on_row 0
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      lappend faults "[$inst getName] is off the rows"
    }
    foreach keep_out $keep_outs {
      lassign $keep_out what kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        lappend faults "[$inst getName] is in the $what"
      }
    }
  }
  set summary [format "%d spare and tie cells, %d macros grown by %.2f um, %d blockages" \
    $placed $macros [expr {double($halo) / $dbu}] [expr {[llength $keep_outs] - $macros}]]
  verdict spares/keep_out/$level [expr {[llength $faults] == 0 && $placed > 0}] [expr {[llength $faults] ?
    "[faults_text $faults]; $summary" : "$summary, every cell on a row inside the core and clear of them"}]
}

proc check {} {
  global tech_lef cell_lefs macro_lefs slow_libs row_def row_settings row_floorplan_log tile_lef tile_lib
  global top_def top_spef top_sdc top_settings row_chains top_chains start_utilization utilization_tolerance channel_limit slvt_limit
  global port_clock_limit tile_top_layer top_signal_layer power_layers tile_master interfaces outlines
  global row_taken top_taken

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

  # Check the tile's spare groups
  spares cgra_row $row_block $row_settings $row_chains $row_taken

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

  # Check the spine's spare groups
  spares cgra_top $block $top_settings $top_chains $top_taken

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
