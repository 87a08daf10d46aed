# Tile port arcs at one corner

set corner $::env(ARCS_CORNER)
set source $::env(ARCS_SOURCE)
set out $::env(ARCS_OUT)
file mkdir [file dirname $out]
puts "tile arcs: $source at $corner"

# Read the corner's cells and the SRAMs
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Read the port list of the tile from its final netlist
set netlist [open $::env(ARCS_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;} $line -> way range name]} {
    lappend declarations [list $way [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line] && [llength $declarations]} {
    break
  }
}
close $netlist
if {![llength $declarations]} {
  puts "ERROR: tile arcs: no port declarations in $::env(ARCS_NETLIST)"
  exit 1
}

# Read the layout, or the view inside a shell with the same ports
# The shell's nets carry no parasitics, so the view sees the clock edge, slews and loads that the layout sees at its ports.
if {$source eq "layout"} {
  foreach lef $::env(ARCS_LEFS) {
    read_lef $lef
  }
  read_def $::env(ARCS_DEF)
  set ::clock_tree_built 1
} else {
  read_liberty $::env(ARCS_VIEW_LIB)
  set shell [file rootname $out].v
  set file [open $shell w]
  puts $file "module cgra_row_shell ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port way range name
    puts $file "  $way $range $name;"
  }
  puts $file "  cgra_row tile ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design cgra_row_shell
  set ::clock_tree_built 0
}

# Read the constraints without their driving cells
# A driving cell on the clock port would count into every arc of the view.
set plain_sdc [file rootname $out].sdc
set copy [open $plain_sdc w]
foreach sdc $::env(ARCS_SDC) {
  set file [open $sdc]
  set skipping 0
  foreach line [split [read $file] "\n"] {
    if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
      set skipping [regexp {\\\s*$} $line]
      continue
    }
    puts $copy $line
  }
  close $file
}
close $copy
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
if {$source eq "layout"} {
  read_spef $::env(ARCS_SPEF)
}

# Time every port from the clock edge at the clk pin, as the view's arcs count
set clock [get_clocks clk]
set period [get_property $clock period]
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
foreach port $inputs {
  if {[get_full_name $port] ne "clk"} {
    set_input_delay 0 -clock $clock $port
  }
}
set_output_delay 0 -clock $clock $outputs

# Write the worst setup and hold slack of each port by edge
set file [open $out w]
puts $file "# port direction check edge slack (ps), $source at $corner"
set count 0
foreach {ports direction} [list $inputs input $outputs output] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -path_delay $delay -${edge}_from $port]
        } else {
          set paths [find_timing_paths -path_delay $delay -${edge}_to $port]
        }
        set slack none
        if {[llength $paths]} {
          set value [get_property [lindex $paths 0] slack]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            set slack [format %.3f $value]
          }
        }
        puts $file "$name $direction $check $edge $slack"
        incr count
      }
    }
  }
}
close $file
puts "tile arcs: $count port arcs of $source at $corner, period $period ps, written to $out"
