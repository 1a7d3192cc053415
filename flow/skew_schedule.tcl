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
        || [string match clkschedule_* [$inst getName]]} {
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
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

# Each macro clock pin gets a buffer of its own beside the pin, since the
# pin's 25 fF over a long wire would be slow and break the slew limit. The
# buffer's input goes on the tree net, below the pin's own gate, whose
# arrival plus the wire and the buffer comes closest to the planned offset.
# Later rounds correct the choice by the error that the last one measured.
proc hang_macro_pins {block macro_pins} {
  set flop_mean [report_clock_arrivals core_clk [scheduled_sinks]]
  set master [[ord::get_db] findMaster $::env(CTS_SCHEDULE_BUFFER)]
  set buffer_ps $::env(CTS_SCHEDULE_BUFFER_PS)
  set index 0
  set hung {}
  set correction [dict create]
  foreach {iterm net_name} $macro_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set target [expr {$flop_mean + [planned_offset $pin_name]}]
    set buffer [odb::dbInst_create $block $master clkschedule_$index]
    set net [odb::dbNet_create $block clkschedule_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend hung $iterm $buffer $target [$block findNet $net_name]
    dict set correction $buffer 0.0
    incr index
  }
  detailed_placement
  for {set round 0} {$round < $::env(CTS_SCHEDULE_ROUNDS)} {incr round} {
    update_arrivals
    foreach {iterm buffer target root} $hung {
      set wanted [expr {$target - [dict get $correction $buffer]}]
      set best ""
      set best_error 1e9
      foreach candidate [tree_nets $root] {
        set length [distance_um [[net_driver $candidate] getInst] $buffer]
        set estimate [expr {[iterm_arrival [net_driver $candidate]] + $buffer_ps + 0.002 * $length * $length}]
        set error [expr {abs($estimate - $wanted) + 0.2 * $length}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
    }
    estimate_parasitics -placement
    update_arrivals
    foreach {iterm buffer target root} $hung {
      set error [expr {[iterm_arrival $iterm] - $target}]
      dict set correction $buffer [expr {[dict get $correction $buffer] + $error}]
      puts [format "round %d: %s on %s, %.1f ps from its target" $round \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$buffer findITerm A] getNet] getName] $error]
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
