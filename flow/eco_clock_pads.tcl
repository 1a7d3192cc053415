# Clock pads of the ECO: a chain of pad buffers at each clock pin that
# ECO_CLOCK_PADS names as PIN:STAGES, so that the pin takes its clock later.
# flow/settings.mk gives each entry its reason. Stage 1 is nearest the tree.
# A pin whose first pad is already in the design, as in every round after
# the first, is left as it is. The number of pads added is returned.
proc eco_clock_pads {block entries master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 326 "The clock pad buffer $master_name is in no library."
  }
  set added 0
  foreach entry $entries {
    if {![regexp {^(.+)/([^/:]+):([1-9][0-9]*)$} $entry -> inst_name pin_name stages]} {
      utl::error FLW 327 "ECO_CLOCK_PADS entry '$entry' is not PIN:STAGES."
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set input [$inst findITerm $pin_name]] eq "NULL"} {
      utl::error FLW 328 "ECO_CLOCK_PADS names $inst_name/$pin_name, which is not in the design."
    }
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      utl::error FLW 329 "ECO_CLOCK_PADS names $inst_name/$pin_name, which is on no clock net."
    }
    if {[$block findInst eco_clkpad_${inst_name}_1] ne "NULL"} {
      puts "clock pads at $inst_name/$pin_name: in place"
      continue
    }
    lassign [$input getAvgXY] found x y
    if {!$found} {
      utl::error FLW 330 "The pin $inst_name/$pin_name has no place."
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set pad [odb::dbInst_create $block $master eco_clkpad_${inst_name}_$stage]
      set net [odb::dbNet_create $block [$pad getName]_net]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr added
    }
    puts "clock pads at $inst_name/$pin_name: $stages added"
  }
  return $added
}
