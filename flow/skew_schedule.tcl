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
# last one measured. A correction can overshoot, so the round with the
# smallest worst error is the one kept.
proc choose_tree_nets {hung correction buffer_ps rounds {limit 1e9}} {
  set base $correction
  set kept_worst 1e9
  set kept {}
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
    set worst [tcl::mathfunc::max {*}$errors]
    puts [format "round %d: %d groups, mean error %.1f ps, worst %.1f ps" $round [expr {[llength $hung] / 4}] \
      [mean $errors] $worst]
    if {$worst < $kept_worst} {
      set kept_worst $worst
      set kept_round $round
      set kept [lmap {iterms buffer target root} $hung {
        [[$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]] getNet] getName
      }]
    }
  }

  # back to the best round
  if {$kept_round != $rounds - 1} {
    set block [ord::get_db_block]
    foreach {iterms buffer target root} $hung net_name $kept {
      set input [$buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]]
      $input disconnect
      $input connect [$block findNet $net_name]
    }
    estimate_parasitics -placement
    update_arrivals
    set errors [lmap {iterms buffer target root} $hung {
      expr {abs([mean [lmap iterm $iterms {iterm_arrival $iterm}]] - $target)}
    }]
    set kept_worst [tcl::mathfunc::max {*}$errors]
    puts [format "kept round %d: mean error %.1f ps, worst %.1f ps" $kept_round [mean $errors] $kept_worst]
  }
  return $kept_worst
}

# Each macro clock pin gets a buffer of its own beside the pin, since the
# pin's 25 fF over a long wire would be slow and break the slew limit. The
# entries named in CTS_SHARED_MACRO_DRIVERS get one driver at the middle of
# their pins, which feeds a buffer beside each of their macros, so that a
# single wire runs from the tree to them.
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
    set xs [lmap iterm $iterms {[$iterm getBBox] xMin}]
    set ys [lmap iterm $iterms {[$iterm getBBox] yMin}]
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    if {[string match pin* $key]} {
      [lindex $iterms 0] connect $net
      dict set correction $buffer 0.0
    } else {
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set local [$block findInst clkschedule_${index}_[$inst getName]]
        if {$local eq "NULL"} {
          set local [odb::dbInst_create $block $master clkschedule_${index}_[$inst getName]]
          set local_net [odb::dbNet_create $block clkschedule_net_${index}_[$inst getName]]
          $local_net setSigType CLOCK
          [$local findITerm A] connect $net
          [$local findITerm Y] connect $local_net
          $local setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
          $local setPlacementStatus PLACED
        }
        $iterm connect [[$local findITerm Y] getNet]
      }
      dict set correction $buffer $buffer_ps
    }
    lappend hung $iterms $buffer $target [$block findNet $net_name]
    incr index
  }
  detailed_placement
  set worst [choose_tree_nets $hung $correction $buffer_ps $::env(CTS_SCHEDULE_ROUNDS)]
  if {$worst > $::env(CTS_SCHEDULE_MAX_ERROR_PS)} {
    utl::error FLW 420 [format "A macro clock group lies %.1f ps from its scheduled arrival." $worst]
  }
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

# a buffer at the middle of some flops that takes them off a net
proc leaf_buffer {block master name net flops} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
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
  return $buffer
}

# whether a leaf net hangs below a bank gate on a core_clk trunk
proc gated_on_trunk {net} {
  set gated 0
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
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      if {[regexp {^clktrunk_[a-z_]+$} [$inst getName]]} {
        return $gated
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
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
    } elseif {[gated_on_trunk $net]} {
      lappend gated {*}[lmap iterm $flops {iterm_arrival $iterm}]
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend bare $net $flops
      }
    }
  }

  # Gate copies that the tree builder left to drive their flops directly
  # get the buffer that the others have below them.
  set small [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set index 0
  foreach {net flops} $bare {
    leaf_buffer $block $small clkgateleaf_$index $net $flops
    incr index
  }
  puts "$index gate copies given a leaf buffer"
  set target [mean $gated]

  set hung {}
  set correction [dict create]
  puts [format "gated flops: mean %.1f ps, %d direct leaves" $target [expr {[llength $leaves] / 3}]]

  set large [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER_LARGE)]
  set index 0
  set emptied {}
  foreach {net trunk flops} $leaves {
    set master [expr {[llength $flops] > $::env(CTS_LEAF_LARGE_SINKS) ? $large : $small}]
    lappend emptied [[[net_driver $net] getInst] getName]
    set buffer [leaf_buffer $block $master clkleaf_$index $net $flops]
    lappend hung $flops $buffer $target $trunk
    dict set correction $buffer 0.0
    incr index
  }
  choose_tree_nets $hung $correction $::env(CTS_LEAF_BUFFER_PS) $::env(CTS_LEAF_ROUNDS) $::env(CTS_HANG_MAX_CORRECTION_PS)

  # Tree buffers that the move left without loads go, and their parents
  # with them where those are left empty in turn.
  set removed 0
  set emptied [lsort -unique $emptied]
  while {[llength $emptied]} {
    set inst [$block findInst [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$inst eq "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend emptied [[[net_driver $input] getInst] getName]
  }
  puts "$removed tree buffers left without loads removed"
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
