# Row tile power grid
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_2_scan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6, with the tile's pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid tile -layer M1 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $RAIL_WIDTH -pitch $RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $STRAP_M5_WIDTH -spacing $STRAP_M5_SPACING \
  -pitch $STRAP_M5_PITCH -offset $STRAP_M5_OFFSET
add_pdn_stripe -grid tile -layer M6 -width $STRAP_M6_WIDTH -spacing $STRAP_M6_SPACING \
  -pitch $STRAP_M6_PITCH -offset $STRAP_M6_OFFSET
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# Join the macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $BANK_MACRO $CONTEXT_MACRO] \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Keep the supply pins on the strap layer alone
# The rail ends at the die edge also become pin shapes, which the top would
# otherwise see as M1 and M2 supply pins on every tile edge.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $SUPPLY_PIN_LAYER} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
  puts "grid: $net_name pins on $SUPPLY_PIN_LAYER only"
}

# Check that both nets hold together
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_3_grid.odb
