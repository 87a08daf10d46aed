# Scan order by clock gate and place

# Find the clock gate in front of a flop, or the clock net where no gate is
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return [$net getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Order flops in a serpentine over strips of rows, from one corner of their box
# A sparse group gets strips as tall as the square root of three times its area per flop, which
# keeps its run from crossing the box for every flop or two.
proc serpentine {flops strip from_north from_east} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set strip [expr {max($strip, round(sqrt(3.0 * ($right - $left) * ($top - $bottom) / [llength $flops])))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {($from_north ? $top - $y : $y - $bottom) / $strip}]
    set east [expr {($band % 2 == 0) != $from_east}]
    lappend keyed [list [expr {$east ? $x : -$x}] $band $flop]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# Measure the distance between two entries along the rows and columns
proc distance {from to} {
  expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# Order one clock's flops by clock gate first and by place second, as a list of {inst group}
# The ungated registers spread over the whole level, so they run along the sweep in the middle of
# the order, between two halves of the gated groups that each run against it. The first half of
# the order then stays in the first half of the level and the second half in the second.
proc scan_order {flops strip band} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [clock_group [lindex $flop 0]] $flop
  }

  # Find the largest group that no clock gate drives
  set block [ord::get_db_block]
  set ungated {}
  dict for {group entries} $members {
    if {[$block findInst $group] eq "NULL" && ($ungated eq {} || [llength $entries] > [llength [dict get $members $ungated]])} {
      set ungated $group
    }
  }

  # Sweep the groups' centres in a serpentine over bands of the level
  set keyed {}
  dict for {group entries} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set row [expr {$y / $band}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}]]
  }
  set sweep [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

  # Cut the gated groups into halves of equal flop count, and put the ungated run between them
  set gated [lsearch -all -inline -exact -not $sweep $ungated]
  set total [expr {[llength $flops] - ($ungated eq {} ? 0 : [llength [dict get $members $ungated]])}]
  set counted 0
  set half 0
  foreach group $gated {
    if {2 * $counted >= $total} {
      break
    }
    incr counted [llength [dict get $members $group]]
    incr half
  }
  set groups [lreverse [lrange $gated 0 $half-1]]
  if {$ungated ne {}} {
    lappend groups $ungated
  }
  lappend groups {*}[lreverse [lrange $gated $half end]]

  # Run each group from the corner nearest the end of the one before
  set order {}
  set previous {}
  foreach group $groups {
    set entries [dict get $members $group]
    if {$group eq $ungated} {
      set best [serpentine $entries $strip 0 0]
    } else {
      set best {}
      foreach from_north {0 1} {
        foreach from_east {0 1} {
          set run [serpentine $entries $strip $from_north $from_east]
          if {$best eq {} || ($previous ne {} && [distance $previous [lindex $run 0]] < [distance $previous [lindex $best 0]])} {
            set best $run
          }
        }
      }
    }
    foreach entry $best {
      lappend order [list [lindex $entry 0] $group]
    }
    set previous [lindex $best end]
  }
  return $order
}
