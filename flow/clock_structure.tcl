proc center_of {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# sinks split in halves across their longer side until each part is small
proc split_sinks {sinks max_sinks max_span} {
  set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double([ord::microns_to_dbu 1])}]
  if {[llength $sinks] <= $max_sinks && $span <= $max_span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [iterm_xy $iterm] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_sinks $low $max_sinks $max_span] [split_sinks $high $max_sinks $max_span]]
}


# A bank gate whose registers spread wide sits high in the tree and needs a
# deep tree of its own, which every other branch is then balanced to. Such a
# gate is copied once for each group of nearby registers and drives its group
# directly, sized by the group's flop count. Gates on the ungated branch and
# on the other clocks stay whole: those branches run between sectors, where
# every copy adds clock power.
proc size_gate {gate count sizes} {
  foreach {limit name} $sizes {
    set master $name
    if {$count <= $limit} {
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
}

proc split_bank_gates {block keep max_sinks max_span sizes} {
  set copies 0
  set whole {}
  set whole_clocks [lmap port {core_clk adc_clk hclk} {[$block findBTerm $port] getNet}]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $keep ? $inst : [continue]}
  }]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks]} {
      continue
    }
    if {[[$gate findITerm CLK] getNet] in $whole_clocks} {
      lappend whole $gate
      continue
    }
    set parts [split_sinks $sinks $max_sinks $max_span]
    $gate setLocation {*}[center_of [lindex $parts 0]]
    $gate setPlacementStatus PLACED
    size_gate $gate [llength [lindex $parts 0]] $sizes
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block [$gated getName]_part$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[center_of $part]
      $copy setPlacementStatus PLACED
      size_gate $copy [llength $part] $sizes
      incr copies
    }
  }
  puts "split [expr {[llength $gates] - [llength $whole]}] bank gates with $copies copies, [llength $whole] left whole"
  return $whole
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc place_at {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# A buffer that takes over every load of a net: the net keeps the buffer's
# input and the loads move to a new net behind it.
proc insert_driver {block net master name xy} {
  set loads [load_iterms $net]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer $xy
  return $output
}

proc distance_dbu {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set um [ord::microns_to_dbu 1]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

# bank gates at their own flops, one copy for each group of nearby flops
set whole_gates [split_bank_gates $block [lmap name $unit_gates {string cat $name .u_cell}] \
  $::env(CTS_BANK_MAX_SINKS) $::env(CTS_BANK_MAX_SPAN) $::env(CTS_BANK_GATE_SIZES)]

# The root buffer sits at the entry beside the unit gates. The ungated
# branch leaves it through a buffer in the gates' row, so that every branch
# has one cell at the entry and one long wire to its trunk.
set root_net [[$block findBTerm core_clk] getNet]
set entry_xy [list [expr {int($entry_x)}] [expr {int(($::env(CTS_GATE_Y) - 1.0) * $um)}]]
set root_net [insert_driver $block $root_net [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkroot $entry_xy]
set gate_inputs {}
foreach name $unit_gates {
  lappend gate_inputs [[$block findInst $name.u_cell] findITerm CLK]
}
set free_loads [lmap iterm [load_iterms $root_net] {expr {$iterm in $gate_inputs ? [continue] : $iterm}}]
set free_buffer [odb::dbInst_create $block $trunk_master clkfree]
set free_net [odb::dbNet_create $block clkfree_net]
$free_net setSigType CLOCK
foreach iterm $free_loads {
  $iterm disconnect
  $iterm connect $free_net
}
[$free_buffer findITerm A] connect $root_net
[$free_buffer findITerm Y] connect $free_net
place_at $free_buffer [list [expr {int($x)}] [expr {int($::env(CTS_GATE_Y) * $um)}]]

# A trunk buffer at the middle of each branch's loads takes the long wire
# from the entry, with one repeater for every CTS_TRUNK_REPEAT_UM of it.
set branches [list clkfree $free_net]
foreach name $unit_gates {
  lappend branches $name [[[$block findInst $name.u_cell] findITerm GCLK] getNet]
}
set trunk_nets {}
foreach {name net} $branches {
  set start [lrange [[net_driver $net] getAvgXY] 1 2]
  set middle [center_of [load_iterms $net]]
  set length [distance_dbu $start $middle]
  set stages [expr {max(1, int(ceil($length / double($::env(CTS_TRUNK_REPEAT_UM) * $um))))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set xy [lmap a $start b $middle {expr {$a + ($b - $a) * $stage / $stages}}]
    set net [insert_driver $block $net $trunk_master clktrunk_${name}_$stage $xy]
  }
  lappend trunk_nets $name [insert_driver $block $net $trunk_master clktrunk_$name $middle]
  puts [format "trunk %s: %.1f um from its gate in %d stages" $name [expr {$length / double($um)}] $stages]
}

# a buffer for each part of some loads, placed at their middle and sized by
# the part's load count from a list of count and master pairs
proc drive_parts {block sizes prefix loads max_loads max_span} {
  set inputs {}
  set index 0
  foreach part [split_sinks $loads $max_loads $max_span] {
    foreach {limit name} $sizes {
      set master $name
      if {[llength $part] <= $limit} {
        break
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    place_at $buffer [center_of $part]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# A top buffer sits at the middle of its loads. On the first unit branch
# that put four of them up to 105 um of wire from the trunk's last buffer, a
# star that read 64 ps of slew at TT after routing (run R21), while the
# level below had slew to spare. A top buffer farther than CTS_TOP_REACH_UM
# from the trunk's end moves toward it on the line between the two, so that
# the rest of the way is its own net's wire.
proc pull_top_buffers {trunk inputs} {
  set reach [expr {$::env(CTS_TOP_REACH_UM) * [ord::microns_to_dbu 1]}]
  set end [lrange [[net_driver $trunk] getAvgXY] 1 2]
  foreach input $inputs {
    set inst [$input getInst]
    set xy [$inst getLocation]
    set distance [distance_dbu $end $xy]
    if {$distance > $reach} {
      place_at $inst [lmap a $end b $xy {expr {int($a + ($b - $a) * $reach / double($distance))}}]
      puts [format "top buffer %s moved %.1f um toward its trunk's end" [$inst getName] \
        [expr {($distance - $reach) / double([ord::microns_to_dbu 1])}]]
    }
  }
}

# Below each trunk the same number of stages is built on every branch: a
# leaf buffer for each group of flops without a bank gate, then one level of
# buffers for each entry of CTS_TREE_SPANS over the gate copies and leaf
# buffers, grouped by place. A whole gate on the ungated branch drives leaf
# buffers of its own, so that branch takes one level fewer.
set free_gates {}
set leaf_sizes [list $::env(CTS_LEAF_LARGE_SINKS) $::env(CTS_LEAF_BUFFER) $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_BUFFER_LARGE)]
set tree_sizes [list $::env(CTS_TREE_FANOUT) $::env(CTS_TREE_BUFFER)]
foreach {name trunk} $trunk_nets {
  set gates {}
  set flops {}
  foreach iterm [load_iterms $trunk] {
    if {[is_gate [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  set spans $::env(CTS_TREE_SPANS)
  if {$name eq "clkfree"} {
    set spans [lrange $spans 0 end-1]
    foreach iterm $gates {
      set gate [$iterm getInst]
      lappend free_gates $gate
      set gated [[$gate findITerm GCLK] getNet]
      set leaves [drive_parts $block $leaf_sizes clkleaf_[$gated getName] [load_iterms $gated] \
        $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_DIAMETER_UM)]
      foreach leaf $leaves {
        $leaf connect $gated
      }
      place_at $gate [center_of $leaves]
      # a leaf buffer's input loads the gate about as much as two flops
      size_gate $gate [expr {2 * [llength $leaves]}] $::env(CTS_BANK_GATE_SIZES)
    }
  }
  set leaves {}
  if {[llength $flops]} {
    set leaves [drive_parts $block $leaf_sizes clkleaf_$name $flops $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_DIAMETER_UM)]
  }
  set loads [concat $gates $leaves]
  set level 0
  foreach span $spans {
    incr level
    set loads [drive_parts $block $tree_sizes clktree_${name}_$level $loads $::env(CTS_TREE_FANOUT) $span]
  }
  foreach iterm $loads {
    $iterm connect $trunk
  }
  pull_top_buffers $trunk $loads
  puts [format "branch %s: %d gates, %d direct flops in %d leaves, %d buffers at the top level" \
    $name [llength $gates] [llength $flops] [llength $leaves] [llength $loads]]
}
# adc_clk enters on the west edge, about 50 um from its tree's root, and the
# port's drive took that wire to 77 ps of slew at SS. A root buffer at the
# pin takes the wire instead.
set adc_pin [[lindex [[$block findBTerm adc_clk] getBPins] 0] getBBox]
set adc_xy [list [expr {[[$block getCoreArea] xMin] + $um}] [expr {([$adc_pin yMin] + [$adc_pin yMax]) / 2}]]
set adc_net [insert_driver $block [[$block findBTerm adc_clk] getNet] [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
  clkroot_adc $adc_xy]

detailed_placement
foreach inst [concat [$block findInst clkroot] [$block findInst clkroot_adc] [$block findInst clkfree] \
    [lmap name $unit_gates {$block findInst $name.u_cell}]] {
  $inst setPlacementStatus FIRM
}

# The tree builder builds only the adc_clk and hclk trees, below the adc_clk
# root buffer, the hclk port and the gates left whole.
set tree_nets [list $adc_net [[$block findBTerm hclk] getNet]]
foreach inst $whole_gates {
  if {$inst ni $free_gates} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set names [lmap net $tree_nets {$net getName}]
clock_tree_synthesis -clk_nets $names -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER_UM) -apply_ndr none {*}$::env(CTS_EXTRA_ARGS)
repair_clock_nets
