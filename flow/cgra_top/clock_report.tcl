# Clock arrival figures of the top

# Give the mean, least and largest clock arrival at a set of clock pins, in ps
proc arrival_spread {pins corner} {
  set sum 0.0
  set low Inf
  set high -Inf
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  return [list $count [expr {$sum / $count}] $low $high]
}

# Collect the clock pins of the spine's registers on one clock, clock gates and reset synchronizers aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match "ICG*" $master] && ![string match "DFFASRHQN*" $master] && $master ne "cgra_row"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Collect the clock pins of the registers behind an interface's ports
proc port_register_pins {patterns} {
  set pins {}
  foreach port [get_ports $patterns] {
    set net [get_nets -of_objects $port]
    set direction [get_property $port direction]
    for {set depth 0} {$depth < 4} {incr depth} {
      set ends [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq {input} ? {input} : {output}}]"]
      if {[llength $ends] != 1} {
        break
      }
      set cell [get_cells -of_objects $ends]
      if {[get_property $cell is_sequential]} {
        lappend pins [get_pins [get_full_name $cell]/CLK]
        break
      }
      set next [get_pins -quiet -of_objects $cell -filter "direction == [expr {$direction eq {input} ? {output} : {input}}]"]
      if {[llength $next] != 1} {
        break
      }
      set net [get_nets -of_objects $next]
    }
  }
  return $pins
}

# Report the spine's mean arrival, each interface's port registers and each tile against it
# A tile's registers see its clock pin's arrival plus the tile's own insertion, which its view gives.
proc report_clock_arrivals {file corner} {
  global CLOCK_PORT_GROUPS
  set out [open $file w]
  set spine [arrival_spread [register_clock_pins clk] $corner]
  lassign $spine count mean low high
  puts $out [format "spine clk registers: %d, mean %.1f ps, from %.1f to %.1f" $count $mean $low $high]
  set worst 0.0
  dict for {name patterns} $CLOCK_PORT_GROUPS {
    lassign [arrival_spread [port_register_pins $patterns] $corner] count group_mean group_low group_high
    if {$count == 0} {
      continue
    }
    set reference $mean
    if {[string match "axil*" $name]} {
      set reference [lindex [arrival_spread [register_clock_pins axi_aclk] $corner] 1]
    }
    set off [expr {max(abs($group_low - $reference), abs($group_high - $reference))}]
    set worst [expr {max($worst, $off)}]
    puts $out [format "port registers %-8s %4d, from %.1f to %.1f ps, at most %.1f ps off the mean %.1f" \
      $name $count $group_low $group_high $off $reference]
  }
  lassign [arrival_spread [register_clock_pins axi_aclk] $corner] count axi_mean axi_low axi_high
  puts $out [format "spine axi_aclk registers: %d, mean %.1f ps, from %.1f to %.1f" $count $axi_mean $axi_low $axi_high]
  foreach pin [get_pins -quiet -hierarchical */clk -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "cgra_row"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "tile %-18s clock pin at %.1f ps, %.1f ps before the spine's mean" \
      [get_full_name $cell] $arrival [expr {$mean - $arrival}]]
  }
  close $out
  return $worst
}
