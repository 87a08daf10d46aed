# Scan flop swap
source $::env(SETTINGS)
source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and make the tie nets for scan inputs
set enable [$block findNet $SCAN_ENABLE_PORT]
if {$enable eq "NULL"} {
  error "scan: no net $SCAN_ENABLE_PORT"
}
set tie_master [$db findMaster $SCAN_TIE_CELL]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]

# Swap each plain flop for its scan twin
set swapped 0
set tie_net NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match "SDF*" $name] || [string match "ICG*" $name]} {
    continue
  }
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[lsearch -glob $SCAN_PLAIN_CELLS $name] >= 0} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(.*)$} $name -> size suffix]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster "SDFHx${size}_$suffix"]
  if {$twin eq "NULL"} {
    error "scan: no SDFHx${size}_$suffix for [$inst getName]"
  }

  # Replace the flop under its own name, since the twin has more pins
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  # Share one tie cell among a group of scan inputs
  if {$swapped % $SCAN_TIE_FANOUT == 0} {
    set index [expr {$swapped / $SCAN_TIE_FANOUT}]
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$index"]
    set tie_net [odb::dbNet_create $block "scan_tie_$index"]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins, inputs tied until stitching"

write_db $::env(RESULTS_DIR)/2_2_scan.odb
