set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that reaches a clock net through buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose output reaches a net through buffers and inverters.
proc flop_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# A synchronizer's stages stay together in chain order, so that no chain ends
# on a first stage and no first stage feeds anything but the next stage.
set follower {}
set followed {}
dict for {inst clock} $flops {
  if {![string match *u_*sync* [$inst getName]]} {
    continue
  }
  set previous [flop_behind [[$inst findITerm D] getNet]]
  if {$previous ne "" && [string match *u_*sync* [$previous getName]] && [dict get $flops $previous] eq $clock} {
    dict set follower $previous $inst
    dict set followed $inst 1
  }
}
set units {}
dict for {inst clock} $flops {
  if {[dict exists $followed $inst]} {
    continue
  }
  set members [list $inst]
  set stage $inst
  while {[dict exists $follower $stage]} {
    set stage [dict get $follower $stage]
    lappend members $stage
  }
  dict lappend units $clock [concat [location $inst] [list $members]]
}

proc buffer {name net x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER_CELL)] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Removes a net that nothing loads any more, with the buffers and tie behind it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && $net ne ""} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return
    }
    set driver [driver_of $net]
    set next ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc pin_location {bterm} {
  global dbu
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first and last flop"]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set count [expr {$last - $first + 1}]
  if {![dict exists $units $clock]} {
    utl::error FLW 130 "No scan flop is clocked by $clock."
  }

  # Each chain takes a slice of the domain's flops by x, climbs its west half
  # and comes back down its east half, ending by its ports on the south edge.
  set members [lsort -real -index 0 [dict get $units $clock]]
  set total 0
  foreach unit $members {
    incr total [llength [lindex $unit 2]]
  }
  set slices {}
  set slice {}
  set taken 0
  set index 1
  foreach unit $members {
    lappend slice $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= $total * $index / double($count)} {
      lappend slices $slice
      set slice {}
      incr index
    }
  }
  lappend slices $slice
  while {[llength $slices] < $count} {
    lappend slices {}
  }

  set indices {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend indices [list $chain [lindex [pin_location [$block findBTerm scan_in\[$chain\]]] 0]]
  }
  set indices [lsort -real -index 1 $indices]

  foreach slice $slices entry $indices {
    set chain [lindex $entry 0]
    set half [expr {[llength $slice] / 2}]
    set west [lsort -real -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 1 [lrange $slice $half end]]
    set order {}
    foreach unit [concat $west $east] {
      lappend order {*}[lindex $unit 2]
    }
    if {![llength $order]} {
      utl::error FLW 131 "Chain $chain on $clock has no flops."
    }

    # scan input port through a buffer to the first flop
    set port [$block findBTerm scan_in\[$chain\]]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    lassign [pin_location $port] x y
    set previous [buffer scan_in_${chain}_buffer $net $x [expr {max($y, $core_y)}]]
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # last flop through a buffer to the scan output port, which a tie held low
    set port [$block findBTerm scan_out\[$chain\]]
    set net [$port getNet]
    $port disconnect
    remove_unloaded $net
    lassign [pin_location $port] x y
    set output [buffer scan_out_${chain}_buffer $previous $x [expr {max($y, $core_y)}]]
    $port connect $output
    puts $report [format "%-6s %-9s %7d  %s %s" $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
