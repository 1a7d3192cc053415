set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flop becomes its scan twin under the same name. The reset
# synchronizer stages keep their asynchronous flops, which have no twin.
# Until the chains are stitched each scan input loops back to its own output.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
    continue
  }
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates that synthesis tied off open with scan_en
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_enable
      incr opened
      break
    }
  }
}
utl::info FLW 101 "Replaced $swapped flops by scan flops and opened $opened clock gates with scan_en."
