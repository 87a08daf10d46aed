# Top placement picture
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Show cells and tiles only, without the grid, the layers and instance names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Colour the spine's units by their registers, whose names keep the unit
# Highlight groups 0 to 5 draw green, yellow, cyan, magenta, red and dark green.
set units {
  {sequencer {u_sequencer.*}}
  {DFE ports {u_dfe_in.* u_dfe_out.*}}
  {L1 port {u_l1_port.*}}
  {permute units {g_permute*}}
  {AXI and registers {u_axil_slave.* u_csr.* u_bridge.*}}
  {load and read-back {u_load_fanout.* u_readback_tree.*}}
}
set colours {green yellow cyan magenta red dark_green}
set group 0
foreach unit $units {
  set count 0
  foreach pattern [lindex $unit end] {
    incr count [select -type Inst -name $pattern -highlight $group]
  }
  puts "image: [join [lrange $unit 0 end-1]], $count registers in [lindex $colours $group]"
  incr group
}

# Name the tiles and the colours
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {row\D*(\d+)} [$inst getName] -> row]} {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) - 8}] \
      "row $row" center white
  }
}
set tile [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}] {row\D*0\D}] 0]
set box [[$block findInst $tile] getBBox]
set y [expr {[$box yMax] / double($dbu) - 24}]
foreach unit $units colour $colours {
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y [join [lrange $unit 0 end-1]] center $colour
  set y [expr {$y - 8}]
}

# Save the picture of the die
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)

# Name the generator in a text chunk after the header chunk
set file [open $::env(IMAGE_PNG) rb]
set png [read $file]
close $file
set text "Comment\0$::env(IMAGE_COMMENT)"
set chunk [binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]
set file [open $::env(IMAGE_PNG) wb]
puts -nonewline $file [string range $png 0 32]$chunk[string range $png 33 end]
close $file
puts "image: wrote $::env(IMAGE_PNG)"
exit
