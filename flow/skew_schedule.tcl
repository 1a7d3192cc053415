# skew schedule entries, read from the constraints
set ::schedule {}
proc schedule_entry {name args} {
  lappend ::schedule $name $args
}
source constraints/skew_schedule.tcl

proc scheduled_sinks {} {
  set sinks {}
  foreach {name options} $::schedule {
    lappend sinks {*}[dict get $options -sinks]
  }
  return $sinks
}

proc planned_offset {pin_name} {
  foreach {name options} $::schedule {
    if {$pin_name in [dict get $options -sinks]} {
      return [dict get $options -offset]
    }
  }
  error "clock pin $pin_name has no skew schedule entry"
}

# clock nets below a net through the tree's buffers, the net itself first
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match clkschedule_* [$inst getName]] || [string match clkleaf_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc iterm_arrival {iterm} {
  return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc distance_um {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) \
    / double([ord::microns_to_dbu 1])}]
}

proc schedule_entry_of {pin_name} {
  foreach {name options} $::schedule {
    if {$pin_name in [dict get $options -sinks]} {
      return $name
    }
  }
  error "clock pin $pin_name has no skew schedule entry"
}

# Each hung group's buffer takes its input from the tree net, below the
# group's root, whose arrival plus the wire and the buffer comes closest to
# the group's target. Later rounds correct the choice by the error that the
# last one measured.
proc choose_tree_nets {hung correction buffer_ps rounds {limit 1e9}} {
  set base $correction
  for {set round 0} {$round < $rounds} {incr round} {
    update_arrivals
    foreach {iterms buffer target root} $hung {
      set wanted [expr {$target - [dict get $correction $buffer]}]
      set best ""
      set best_error 1e9
      foreach candidate [tree_nets $root] {
        set length [distance_um [[net_driver $candidate] getInst] $buffer]
        set estimate [expr {[iterm_arrival [net_driver $candidate]] + $buffer_ps + 0.002 * $length * $length}]
        set error [expr {abs($estimate - $wanted) + 0.1 * $length}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      set input [$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
    }
    estimate_parasitics -placement
    update_arrivals
    set errors {}
    foreach {iterms buffer target root} $hung {
      set error [expr {[mean [lmap iterm $iterms {iterm_arrival $iterm}]] - $target}]
      set adjust [expr {[dict get $correction $buffer] - [dict get $base $buffer] + $error}]
      set adjust [expr {max(-$limit, min($limit, $adjust))}]
      dict set correction $buffer [expr {[dict get $base $buffer] + $adjust}]
      lappend errors [expr {abs($error)}]
      if {[llength $hung] <= 40} {
        puts [format "round %d: %s on %s, %.1f ps from its target" $round [$buffer getName] \
          [[[$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]] getNet] getName] $error]
      }
    }
    puts [format "round %d: %d groups, mean error %.1f ps, worst %.1f ps" $round [expr {[llength $hung] / 4}] \
      [mean $errors] [tcl::mathfunc::max {*}$errors]]
  }
}

# Each macro clock pin gets a buffer of its own beside the pin, since the
# pin's 25 fF over a long wire would be slow and break the slew limit. The
# entries named in CTS_SHARED_MACRO_DRIVERS get one driver for all their
# pins instead, at the middle of the pins, so that a single wire runs from
# the tree to them.
proc hang_macro_pins {block macro_pins} {
  set flop_mean [report_clock_arrivals core_clk [scheduled_sinks]]
  set master [[ord::get_db] findMaster $::env(CTS_SCHEDULE_BUFFER)]
  set buffer_ps $::env(CTS_SCHEDULE_BUFFER_PS)
  set groups [dict create]
  set index 0
  foreach {iterm net_name} $macro_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set entry [schedule_entry_of $pin_name]
    set key [expr {$entry in $::env(CTS_SHARED_MACRO_DRIVERS) ? $entry : "pin$index"}]
    dict lappend groups $key [list $iterm $net_name [planned_offset $pin_name]]
    incr index
  }

  set hung {}
  set correction [dict create]
  set index 0
  dict for {key members} $groups {
    lassign [lindex $members 0] first net_name offset
    set target [expr {$flop_mean + $offset}]
    set buffer [odb::dbInst_create $block $master clkschedule_$index]
    set net [odb::dbNet_create $block clkschedule_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set iterms [lmap member $members {lindex $member 0}]
    foreach iterm $iterms {
      $iterm connect $net
    }
    set xs [lmap iterm $iterms {[$iterm getBBox] xMin}]
    set ys [lmap iterm $iterms {[$iterm getBBox] yMin}]
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    lappend hung $iterms $buffer $target [$block findNet $net_name]
    dict set correction $buffer 0.0
    incr index
  }
  detailed_placement
  choose_tree_nets $hung $correction $buffer_ps $::env(CTS_SCHEDULE_ROUNDS)
}

# the trunk net above a leaf net, or nothing where a gate or a port comes
# first on the way up
proc trunk_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[regexp {^clktrunk_[a-z_]+$} [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Flops that sit on a unit's trunk without a bank gate come one gate stage
# earlier than the gated flops around them. Each such leaf gets a buffer at
# its flops, hung on the branch's tree net whose arrival plus the buffer
# comes closest to the gated flops' mean. Buffers left without loads are
# removed.
proc hang_direct_leaves {block} {
  update_arrivals
  set gated {}
  set leaves {}
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set flops {}
    set gates 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        lappend flops $iterm
      } else {
        set flops {}
        break
      }
    }
    if {$driver eq "" || ![llength $flops]} {
      continue
    }
    set trunk [trunk_above $net]
    if {$gates && $trunk eq ""} {
      continue
    }
    if {$trunk ne ""} {
      lappend leaves $net $trunk $flops
    } elseif {[gate_above $net]} {
      lappend gated {*}[lmap iterm $flops {iterm_arrival $iterm}]
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend bare $net $flops
      }
    }
  }

  # Gate copies that the tree builder left to drive their flops directly
  # get the buffer that the others have below them.
  set master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set index 0
  foreach {net flops} $bare {
    set buffer [odb::dbInst_create $block $master clkgateleaf_$index]
    set output [odb::dbNet_create $block clkgateleaf_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $output
    }
    set xs [lmap iterm $flops {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $flops {lindex [$iterm getAvgXY] 2}]
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    incr index
  }
  puts "$index gate copies given a leaf buffer"
  set target [mean $gated]

  set hung {}
  set correction [dict create]
  puts [format "gated flops: mean %.1f ps, %d direct leaves" $target [expr {[llength $leaves] / 3}]]

  set master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set index 0
  foreach {net trunk flops} $leaves {
    set buffer [odb::dbInst_create $block $master clkleaf_$index]
    set output [odb::dbNet_create $block clkleaf_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $output
    }
    set xs [lmap iterm $flops {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $flops {lindex [$iterm getAvgXY] 2}]
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend hung $flops $buffer $target $trunk
    dict set correction $buffer 0.0
    incr index
  }
  choose_tree_nets $hung $correction $::env(CTS_LEAF_BUFFER_PS) $::env(CTS_LEAF_ROUNDS) $::env(CTS_HANG_MAX_CORRECTION_PS)

  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
}

proc report_schedule {block} {
  set flop_mean [report_clock_arrivals core_clk [scheduled_sinks]]
  foreach {name options} $::schedule {
    set arrivals [lmap sink [dict get $options -sinks] {pin_arrival [get_pins $sink]}]
    puts [format "schedule %s: planned %s ps, achieved %.1f ps (sinks %.1f to %.1f ps)" $name \
      [dict get $options -offset] [expr {[mean $arrivals] - $flop_mean}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# The tree builder balances a small gated branch with delay cells ahead of
# its gate, which leaves no early point below the gate for a macro. The chain
# moves below the gate, ahead of the branch's own tree.
proc move_delay_below_gate {block gate_name} {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set chain {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {![string match delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $chain]} {
    puts "no delay cells ahead of $gate_name"
    return
  }
  set chain_in [[[lindex $chain 0] findITerm A] getNet]
  set chain_out [$clock_pin getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

  $clock_pin disconnect
  $clock_pin connect $chain_in
  set first_input [[lindex $chain 0] findITerm A]
  $first_input disconnect
  $first_input connect $gated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_out
  }
  puts "moved [llength $chain] delay cells below $gate_name"
}
