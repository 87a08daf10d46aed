# Row tile floorplan
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the width from the utilization at the fixed tile height
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set width [expr {ceil($core_area / $TILE_HEIGHT / $TILE_WIDTH_STEP) * $TILE_WIDTH_STEP}]
set width [format %.3f $width]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um at %.1f%%" \
  $cell_area $macro_area $width $TILE_HEIGHT \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $TILE_HEIGHT)}]]
initialize_floorplan -die_area "0 0 $width $TILE_HEIGHT" -core_area "0 0 $width $TILE_HEIGHT" \
  -site $PLACE_SITE
source $::env(MAKE_TRACKS)

# Find the macros by their masters
set banks {}
set contexts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $BANK_MACRO} {
    lappend banks [$inst getName]
  } elseif {$name eq $CONTEXT_MACRO} {
    lappend contexts [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2 || [llength $contexts] != 1} {
  error "floorplan: expected two $BANK_MACRO and one $CONTEXT_MACRO, found [llength $banks] and [llength $contexts]"
}

# Snap a coordinate down to the macro pin grid
proc snap {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

# Stack the banks against the east edge, pins facing west
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_x [format %.3f [expr {$width - $bank_width}]]
set margin [expr {($TILE_HEIGHT - 2 * $bank_height) / 4.0}]
set bank_y(0) [snap $margin $MACRO_GRID]
set bank_y(1) [snap [expr {$TILE_HEIGHT - $margin - $bank_height}] $MACRO_GRID]
foreach index {0 1} name $banks {
  place_macro -macro_name $name -location "$bank_x $bank_y($index)" -orientation R0 -exact
  puts "floorplan: bank $name at $bank_x $bank_y($index) R0"
}

# Put the context memory west of the bank column at mid-height
set context [lindex $contexts 0]
set context_master [[$block findInst $context] getMaster]
set context_width [expr {double([$context_master getWidth]) / $dbu}]
set context_height [expr {double([$context_master getHeight]) / $dbu}]
set context_x [format %.3f [expr {$bank_x - $BANK_PIN_CHANNEL - $context_width}]]
set context_y [snap [expr {($TILE_HEIGHT - $context_height) / 2.0}] $MACRO_GRID]
place_macro -macro_name $context -location "$context_x $context_y" -orientation R0 -exact
puts "floorplan: context memory $context at $context_x $context_y R0"

# Fix the macros and keep cells off their edges
foreach name [concat $banks $contexts] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max(0.0, double([$box xMin]) / $dbu - $MACRO_HALO)}]
  set y0 [expr {max(0.0, double([$box yMin]) / $dbu - $MACRO_HALO)}]
  set x1 [expr {min($width, double([$box xMax]) / $dbu + $MACRO_HALO)}]
  set y1 [expr {min($TILE_HEIGHT, double([$box yMax]) / $dbu + $MACRO_HALO)}]
  create_blockage -region "$x0 $y0 $x1 $y1" -inst $name
}

# Cut rows around the macros and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Collect the ports in pin order
set ordered {}
foreach group $PIN_ORDER {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group || [string match "${group}\\\[*\\\]" $name]} {
      lappend bits $name
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port matches pin group $group"
  }
  lappend ordered [lsort -dictionary $bits]
}
set placed 0
foreach bits $ordered {
  incr placed [llength $bits]
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: pin order covers $placed of [llength [$block getBTerms]] ports"
}

# Spread the pins over the west edge on the track grid
set tracks [expr {int(floor(($TILE_HEIGHT - $PIN_TRACK_OFFSET) / $PIN_TRACK_PITCH))}]
set slots [expr {$placed + $PIN_GROUP_GAP * ([llength $ordered] - 1)}]
set step [expr {max(1, $tracks / ($slots + 1))}]
set track [expr {($tracks - $step * ($slots - 1)) / 2}]
foreach bits $ordered {
  foreach name $bits {
    set y [format %.3f [expr {$PIN_TRACK_OFFSET + $track * $PIN_TRACK_PITCH}]]
    place_pin -pin_name $name -layer $PIN_LAYER -location "0 $y" -force_to_die_boundary
    incr track $step
  }
  incr track [expr {$step * $PIN_GROUP_GAP}]
}
puts "floorplan: $placed pins on $PIN_LAYER, every $step tracks"

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
