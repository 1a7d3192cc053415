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
        || [regexp {^clk(schedule|leaf|hang)_} [$inst getName]]} {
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

# Late arrival in ps at one corner, or the worst over the corners for
# the corner "".
proc corner_arrival {pin corner} {
  if {$corner eq ""} {
    return [pin_arrival $pin]
  }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] && $name eq $corner
        && ($found eq "" || [$path arrival] * 1e12 > $found)} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no arrival at [get_full_name $pin] at the $corner corner"
  }
  return $found
}

proc iterm_corner_arrival {iterm corner} {
  return [corner_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

proc buffer_input {buffer} {
  $buffer findITerm [expr {[string match ICG* [[$buffer getMaster] getName]] ? "CLK" : "A"}]
}

# Hanging by delay alone chose drivers up to 190 um away and nets of
# eleven loads, whose clock slew reached 200 ps after routing. A hung buffer
# therefore takes only nets below CTS_HANG_MAX_LOADS loads, and reaches a
# net further than CTS_HANG_MAX_UM through a chain of repeaters along the
# wire, one for every CTS_HANG_MAX_UM.
proc open_tree_nets {nets input} {
  set open {}
  foreach net $nets {
    set loads [lmap iterm [load_iterms $net] {expr {$iterm eq $input ? [continue] : $iterm}}]
    if {[llength $loads] < $::env(CTS_HANG_MAX_LOADS) || [$input getNet] eq $net} {
      lappend open $net
    }
  }
  return $open
}

proc hang_stages {length} {
  expr {max(1, int(ceil($length / double($::env(CTS_HANG_MAX_UM)))))}
}

proc hang_repeaters {block buffer} {
  set repeaters {}
  set index 1
  while {[set repeater [$block findInst clkhang_[$buffer getName]_$index]] ne "NULL"} {
    lappend repeaters $repeater
    incr index
  }
  return $repeaters
}

# the input that takes the tree net, a repeater's where the buffer has them
proc hung_input {block buffer} {
  set repeaters [hang_repeaters $block $buffer]
  if {[llength $repeaters]} {
    return [[lindex $repeaters 0] findITerm A]
  }
  return [buffer_input $buffer]
}

proc hung_net {block buffer} {
  [hung_input $block $buffer] getNet
}

proc hang_on {block buffer net} {
  foreach repeater [hang_repeaters $block $buffer] {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
  set input [buffer_input $buffer]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set driver [[net_driver $net] getInst]
  set stages [hang_stages [distance_um $driver $buffer]]
  set from [$driver getLocation]
  set to [$buffer getLocation]
  set master [[ord::get_db] findMaster $::env(CTS_HANG_REPEATER)]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set name clkhang_[$buffer getName]_$stage
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation {*}[lmap a $from b $to {expr {$a + ($b - $a) * $stage / $stages}}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

# Each hung group's buffer takes its input from the tree net, below the
# group's root, whose arrival plus the wire and the buffer comes closest to
# the group's target at every corner of its targets. Later rounds correct
# the choice by the error that the last one measured, and the round with the
# smallest worst error is kept, since a correction can overshoot.
proc choose_tree_nets {hung correction buffer_ps rounds {limit 1e9}} {
  set block [ord::get_db_block]
  set base $correction
  set reference [lindex [dict values $buffer_ps] 0]
  set best_worst 1e9
  set best_inputs {}
  for {set round 0} {$round < $rounds} {incr round} {
    update_arrivals
    foreach {iterms buffer targets root} $hung {
      set best ""
      set best_error 1e9
      foreach candidate [open_tree_nets [tree_nets $root] [hung_input $block $buffer]] {
        set driver [net_driver $candidate]
        set length [distance_um [$driver getInst] $buffer]
        set stages [hang_stages $length]
        set error 0.0
        dict for {corner target} $targets {
          set scale [expr {[dict get $buffer_ps $corner] / $reference}]
          set wanted [expr {$target - [dict get $correction $buffer $corner]}]
          set estimate [expr {[iterm_corner_arrival $driver $corner] + $stages * [dict get $buffer_ps $corner] \
            + 0.002 * $scale * $length * $length / $stages}]
          set error [expr {max($error, abs($estimate - $wanted))}]
        }
        set error [expr {$error + 0.1 * $length}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      hang_on $block $buffer $best
    }
    estimate_parasitics -placement
    update_arrivals
    set errors {}
    foreach {iterms buffer targets root} $hung {
      set worst 0.0
      dict for {corner target} $targets {
        set error [expr {[mean [lmap iterm $iterms {iterm_corner_arrival $iterm $corner}]] - $target}]
        set adjust [expr {[dict get $correction $buffer $corner] - [dict get $base $buffer $corner] + $error}]
        set adjust [expr {max(-$limit, min($limit, $adjust))}]
        dict set correction $buffer $corner [expr {[dict get $base $buffer $corner] + $adjust}]
        if {abs($error) > abs($worst)} {
          set worst $error
        }
      }
      lappend errors [expr {abs($worst)}]
      if {[llength $hung] <= 40} {
        puts [format "round %d: %s on %s, %.1f ps from its target" $round [$buffer getName] \
          [[hung_net $block $buffer] getName] $worst]
      }
    }
    set worst [tcl::mathfunc::max {*}$errors]
    puts [format "round %d: %d groups, mean error %.1f ps, worst %.1f ps" $round [expr {[llength $hung] / 4}] \
      [mean $errors] $worst]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_inputs [lmap {iterms buffer targets root} $hung {list $buffer [hung_net $block $buffer]}]
    }
  }
  foreach item $best_inputs {
    hang_on $block {*}$item
  }
  set repeaters [llength [lmap inst [$block getInsts] {expr {[string match clkhang_* [$inst getName]] ? $inst : [continue]}}]]
  detailed_placement
  estimate_parasitics -placement
  puts [format "kept the round with the worst error %.1f ps, %d repeaters on long hangs" $best_worst $repeaters]
  return $best_worst
}

# Each macro clock pin gets a buffer of its own beside the pin, since the
# pin's 25 fF over a long wire would be slow and break the slew limit. The
# entries named in CTS_SHARED_MACRO_DRIVERS get one driver at the middle of
# their pins, which feeds a buffer beside each of their macros, so that a
# single wire runs from the tree to them.
proc hang_macro_pins {block macro_pins corners} {
  update_arrivals
  set flops [lmap pin [flop_clock_pins core_clk] {expr {[get_full_name $pin] in [scheduled_sinks] ? [continue] : $pin}}]
  set flop_mean [dict create]
  foreach corner $corners {
    dict set flop_mean $corner [mean [lmap pin $flops {corner_arrival $pin $corner}]]
    puts [format "core_clk flops at the %s corner: mean %.1f ps" $corner [dict get $flop_mean $corner]]
  }
  set master [[ord::get_db] findMaster $::env(CTS_SCHEDULE_BUFFER)]
  set buffer_ps [dict create]
  foreach corner $corners {
    dict set buffer_ps $corner [expr {$::env(CTS_SCHEDULE_BUFFER_PS) * [dict get $flop_mean $corner] \
      / [dict get $flop_mean [lindex $corners 0]]}]
  }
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
    set targets [dict create]
    foreach corner $corners {
      dict set targets $corner [expr {[dict get $flop_mean $corner] + $offset}]
    }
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
      foreach corner $corners {
        dict set correction $buffer $corner 0.0
      }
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
    lappend hung $iterms $buffer $targets [$block findNet $net_name]
    incr index
  }
  detailed_placement
  set worst [choose_tree_nets $hung $correction $buffer_ps $::env(CTS_SCHEDULE_ROUNDS)]
  if {$worst > $::env(CTS_SCHEDULE_MAX_ERROR_PS)} {
    utl::error FLW 420 [format "A macro clock group lies %.1f ps from its scheduled arrival." $worst]
  }
}

# flop clock pins below a net through buffers and gates, each with whether
# a gate lies on the way
proc flops_below {net gated} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found {*}[flops_below [[$inst findITerm GCLK] getNet] 1]
    } elseif {[string match BUF* [$master getName]]} {
      lappend found {*}[flops_below [[$inst findITerm Y] getNet] $gated]
    } elseif {[$master isSequential]} {
      lappend found [list $iterm $gated]
    }
  }
  return $found
}

# The branches differ in load and trunk length, so their gated flops (all
# their flops where a branch has no bank gate) arrive at different times.
# Each branch that arrives early by more than half a trunk stage gets
# repeaters at the start of its trunk, one for each CTS_TRUNK_STAGE_PS it is
# early, placed along the wire. The latest branch sets the arrival, since no
# branch can be made faster this way.
proc balance_branches {block unit_gates} {
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set starts [list clkfree [$block findInst clkfree]]
  foreach name $unit_gates {
    lappend starts $name [$block findInst $name.u_cell]
  }
  for {set round 0} {$round < 2} {incr round} {
    update_arrivals
    set arrivals [dict create]
    dict for {name start} $starts {
      set output [[$start findITerm [expr {[is_gate $start] ? "GCLK" : "Y"}]] getNet]
      set flops [flops_below $output 0]
      set gated [lmap item $flops {expr {[lindex $item 1] ? [lindex $item 0] : [continue]}}]
      if {![llength $gated]} {
        set gated [lmap item $flops {lindex $item 0}]
      }
      dict set arrivals $name [mean [lmap iterm $gated {iterm_arrival $iterm}]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set inserted 0
    dict for {name start} $starts {
      set stages [expr {int(round(($latest - [dict get $arrivals $name]) / $::env(CTS_TRUNK_STAGE_PS)))}]
      puts [format "round %d: branch %s gated flops at %.1f ps, %d trunk stages added" $round $name \
        [dict get $arrivals $name] $stages]
      set net [[$start findITerm [expr {[is_gate $start] ? "GCLK" : "Y"}]] getNet]
      set from [lrange [[net_driver $net] getAvgXY] 1 2]
      set to [lrange [[lindex [load_iterms $net] 0] getAvgXY] 1 2]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set xy [lmap a $from b $to {expr {int($a + ($b - $a) * $stage / ($stages + 1))}}]
        set net [insert_driver $block $net $master clktrunk_${name}_pad${round}_$stage $xy]
        incr inserted
      }
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$inserted} {
      break
    }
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
# earlier than the gated flops around them. Each such leaf keeps or gets a
# buffer at its flops, hung on the branch's tree net whose arrival plus the
# buffer comes closest to the gated flops' mean. Buffers left without loads
# are removed.
proc hang_direct_leaves {block} {
  update_arrivals
  set gated {}
  set leaves {}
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
    }
  }
  set target [mean $gated]

  set hung {}
  set correction [dict create]
  puts [format "gated flops: mean %.1f ps, %d direct leaves" $target [expr {[llength $leaves] / 3}]]

  set small [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set large [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER_LARGE)]
  set index 0
  set emptied {}
  foreach {net trunk flops} $leaves {
    set driver [[net_driver $net] getInst]
    if {[string match clkleaf_* [$driver getName]] && [llength [$net getITerms]] == [llength $flops] + 1} {
      set buffer $driver
      lappend emptied [[[net_driver [[$buffer findITerm A] getNet]] getInst] getName]
    } else {
      set master [expr {[llength $flops] > $::env(CTS_LEAF_LARGE_SINKS) ? $large : $small}]
      lappend emptied [$driver getName]
      set buffer [leaf_buffer $block $master clkleaf_$index $net $flops]
      incr index
    }
    lappend hung $flops $buffer [dict create "" $target] $trunk
    dict set correction $buffer "" 0.0
  }
  choose_tree_nets $hung $correction [dict create "" $::env(CTS_LEAF_BUFFER_PS)] $::env(CTS_LEAF_ROUNDS) \
    $::env(CTS_HANG_MAX_CORRECTION_PS)

  # Tree buffers that the move left without loads go, and their parents
  # with them where those are left empty in turn.
  set removed 0
  set emptied [lsort -unique $emptied]
  while {[llength $emptied]} {
    set inst [$block findInst [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$inst eq "NULL" || ![regexp {^clk(buf|tree)_} [$inst getName]]} {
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

# pad buffers in a chain at a tree buffer's input, the count returned
proc pad_input {block master inst round stages} {
  set input [$inst findITerm A]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set pad [odb::dbInst_create $block $master clkpad_[$inst getName]_${round}_$stage]
    set net [odb::dbNet_create $block [$pad getName]_net]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
    place_at $pad [lrange [$input getAvgXY] 1 2]
  }
  return [expr {max($stages, 0)}]
}

# Every branch has the same number of tree levels, but a first-level tree
# buffer with few loads is faster than its neighbours, so its flops arrive
# early: at trial T6's clock-tree stage the second branch's flop arrivals
# spread from 206 to 269 ps at SS (estimated parasitics), the earliest below
# first-level buffers that drive one or two loads for 1 to 22 flops. Each
# first-level tree buffer whose flops arrive, on average, earlier than its
# branch's flops by at least half a pad stage gets pad buffers at its input,
# one for each CTS_PAD_PS that it is early. A late subtree stays as it is,
# since a pad only adds delay.
proc pad_early_subtrees {block unit_gates} {
  set master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
  set starts [list clkfree [$block findInst clkfree]]
  foreach name $unit_gates {
    lappend starts $name [$block findInst $name.u_cell]
  }
  set subtrees [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clktree_(.+)_1_[0-9]+$} [$inst getName]  -> name]} {
      dict lappend subtrees $name $inst
    }
  }
  for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
    update_arrivals
    set inserted 0
    dict for {name start} $starts {
      set output [[$start findITerm [expr {[is_gate $start] ? "GCLK" : "Y"}]] getNet]
      set branch [mean [lmap item [flops_below $output 0] {iterm_arrival [lindex $item 0]}]]
      set padded 0
      foreach inst [expr {[dict exists $subtrees $name] ? [dict get $subtrees $name] : {}}] {
        set flops [flops_below [[$inst findITerm Y] getNet] 0]
        if {![llength $flops]} {
          continue
        }
        set early [expr {$branch - [mean [lmap item $flops {iterm_arrival [lindex $item 0]}]]}]
        incr padded [pad_input $block $master $inst $round [expr {int(round($early / $::env(CTS_PAD_PS)))}]]
      }
      puts [format "round %d: branch %s flops at %.1f ps, %d pad buffers added" $round $name $branch $padded]
      incr inserted $padded
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$inserted} {
      break
    }
  }
}

# The tree builder gives a clock's ungated flops a register tree of their
# own, one bank gate stage shorter than the flops behind the gates: in run
# R17 the ungated adc_clk flops arrived at about 108 ps at SS against 180 ps
# for the port registers behind the capture gates. Each top of a subtree
# that holds only ungated flops gets pad buffers at its input, one for each
# CTS_PAD_PS that its flops are early against the gated flops' mean.
proc ungated_tops {net} {
  set tops {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set flops [flops_below $output 0]
    if {![llength $flops]} {
      continue
    }
    if {[llength [lmap item $flops {expr {[lindex $item 1] ? 1 : [continue]}}]]} {
      lappend tops {*}[ungated_tops $output]
    } else {
      lappend tops $inst
    }
  }
  return $tops
}

proc pad_ungated_subtrees {block net} {
  set master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
  for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
    update_arrivals
    set flops [flops_below $net 0]
    set gated [mean [lmap item $flops {expr {[lindex $item 1] ? [iterm_arrival [lindex $item 0]] : [continue]}}]]
    set padded 0
    foreach inst [ungated_tops $net] {
      set arrival [mean [lmap item [flops_below [[$inst findITerm Y] getNet] 0] {iterm_arrival [lindex $item 0]}]]
      set stages [expr {int(round(($gated - $arrival) / $::env(CTS_PAD_PS)))}]
      puts [format "round %d: %s ungated flops at %.1f ps, gated at %.1f ps, %d pad buffers added" $round \
        [$inst getName] $arrival $gated [expr {max($stages, 0)}]]
      incr padded [pad_input $block $master $inst $round $stages]
    }
    detailed_placement
    estimate_parasitics -placement
    if {!$padded} {
      break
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
