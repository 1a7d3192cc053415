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
# gate is copied once for each group of nearby registers, so that each copy
# takes the place of a leaf buffer.
proc split_bank_gates {block keep max_sinks max_span} {
  set copies 0
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $keep ? $inst : [continue]}
  }]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks]} {
      continue
    }
    set parts [split_sinks $sinks $max_sinks $max_span]
    $gate setLocation {*}[center_of [lindex $parts 0]]
    $gate setPlacementStatus PLACED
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
      incr copies
    }
  }
  puts "split [llength $gates] bank gates with $copies copies"
}

proc load_iterms {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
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
split_bank_gates $block [lmap name $unit_gates {string cat $name .u_cell}] $::env(CTS_BANK_MAX_SINKS) $::env(CTS_BANK_MAX_SPAN)
set bank_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [lsearch -exact $unit_gates [regsub {\.u_cell$} [$inst getName] {}]] < 0} {
    lappend bank_gates $inst
  }
}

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
# from the entry, with repeaters spaced evenly along it. The small branches
# take more repeaters than their length needs, so that their flops arrive
# with those of the first and second pass, whose trees are deeper.
set branches [list clkfree $free_net]
foreach name $unit_gates {
  lappend branches $name [[[$block findInst $name.u_cell] findITerm GCLK] getNet]
}
set tree_nets {}
foreach {name net} $branches {
  set start [lrange [[net_driver $net] getAvgXY] 1 2]
  set middle [center_of [load_iterms $net]]
  set length [distance_dbu $start $middle]
  set stages [expr {$length > $::env(CTS_TRUNK_REPEAT_UM) * $um ? 2 : 1}]
  foreach {branch count} $::env(CTS_TRUNK_STAGES) {
    if {$branch eq $name} {
      set stages $count
    }
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    set xy [lmap a $start b $middle {expr {$a + ($b - $a) * $stage / $stages}}]
    set net [insert_driver $block $net $trunk_master clktrunk_${name}_$stage $xy]
  }
  lappend tree_nets [insert_driver $block $net $trunk_master clktrunk_$name $middle]
  puts [format "trunk %s: %.1f um from its gate in %d stages" $name [expr {$length / double($um)}] $stages]
}
detailed_placement
foreach inst [concat [$block findInst clkroot] [$block findInst clkfree] [lmap name $unit_gates {$block findInst $name.u_cell}]] {
  $inst setPlacementStatus FIRM
}

# The tree builder builds below each trunk buffer, each bank gate and the
# other clocks' ports, and is given exactly those nets, so that it neither
# buffers the trunks again nor balances one branch against another.
foreach inst $bank_gates {
  lappend tree_nets [[$inst findITerm GCLK] getNet]
}
foreach port {adc_clk hclk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set names [lmap net $tree_nets {$net getName}]
clock_tree_synthesis -clk_nets $names -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER_UM) -apply_ndr none {*}$::env(CTS_EXTRA_ARGS)
repair_clock_nets
