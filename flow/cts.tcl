source flow/load.tcl
source flow/clock_procs.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at M1-like resistance, while the tree
# is routed on M5 and above.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# clock gates: the unit gates strong and near the core_clk entry, the bank
# gates from the fast flavor
set unit_gates {u_gate_window u_gate_first u_gate_second u_gate_decision u_gate_tap}
set unit_master [[ord::get_db] findMaster $::env(CTS_UNIT_GATE)]
set bank_master [[ord::get_db] findMaster $::env(CTS_BANK_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $bank_master
  }
}
set entry [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set x [expr {$entry_x - 2 * $::env(CTS_GATE_PITCH) * [ord::microns_to_dbu 1]}]
foreach name $unit_gates {
  set inst [$block findInst $name.u_cell]
  $inst swapMaster $unit_master
  $inst setLocation [expr {int($x)}] [ord::microns_to_dbu $::env(CTS_GATE_Y)]
  set x [expr {$x + $::env(CTS_GATE_PITCH) * [ord::microns_to_dbu 1]}]
}
detailed_placement
foreach name $unit_gates {
  [$block findInst $name.u_cell] setPlacementStatus FIRM
}

# Macro clock pins leave the tree builder's hands and are hung on the tree
# afterwards at the height that the skew schedule asks for.
set macro_pins [macro_clock_pins $block]
foreach {iterm net_name} $macro_pins {
  $iterm disconnect
}

# root, trunks and the tree builder below them
source flow/clock_structure.tcl

# The tree builder leaves a leaf buffer at its H-tree point, up to 90 um from
# the flops that it drives, and that wire broke the clock slew limit after
# routing. Each leaf buffer moves to the middle of its flops.
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      set sinks {}
      break
    }
  }
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![llength $sinks]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  [$driver getInst] setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
}
detailed_placement

# The tree builder gave two adc_clk gates 69 and 83 um apart one leaf buffer
# between them, and the farther gate's clock input read 61.6 ps at TT after
# routing in run R22. A gate farther than CTS_GATE_REACH_UM from the buffer
# that drives it takes its clock through a repeater halfway along.
set repeater_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER_LARGE)]
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set from [[$driver getInst] getLocation]
  foreach iterm [load_iterms $net] {
    set gate [$iterm getInst]
    set to [$gate getLocation]
    if {![string match ICG* [[$gate getMaster] getName]]
        || [distance_dbu $from $to] <= $::env(CTS_GATE_REACH_UM) * $um} {
      continue
    }
    set name clkreach_[$gate getName]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $iterm connect $output
    $repeater setLocation {*}[lmap a $from b $to {expr {($a + $b) / 2}}]
    $repeater setPlacementStatus PLACED
    puts [format "%s: %.1f um from %s, repeater halfway" [$gate getName] \
      [expr {[distance_dbu $from $to] / double($um)}] [[$driver getInst] getName]]
  }
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/skew_schedule.tcl
estimate_parasitics -placement
balance_branches $block $unit_gates
hang_direct_leaves $block
detailed_placement
estimate_parasitics -placement
pad_early_subtrees $block $unit_gates
pad_ungated_subtrees $block [$block findNet clkroot_adc_net]

# The macro clock pins stay off the tree until the schedule stage hangs
# them; their nets' names go with the database.
set names {}
foreach {iterm net_name} $macro_pins {
  lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net_name
}
odb::dbStringProperty_create $block macro_clock_nets $names

estimate_parasitics -placement
report_clock_latency -clock core_clk -digits 1 > $::env(REPORTS)/cts_latency.txt
report_clock_skew -setup -digits 1 >> $::env(REPORTS)/cts_latency.txt
report_clock_arrivals core_clk [scheduled_sinks]
report_clock_slew
write_db $::env(CTS_TREE_DB)
