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

# Clock repeaters of the ECO: a buffer halfway between a clock net's driver
# and each input pin that ECO_CLOCK_REPEATERS names, which then drives that
# pin alone, so that the pin's slew no longer comes from the whole net's
# wire. flow/settings.mk gives each entry its reason. A pin whose repeater
# is already in the design is left as it is. The number added is returned.
proc eco_clock_repeaters {block pins master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 331 "The clock repeater $master_name is in no library."
  }
  set added 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$slash < 1 || $inst eq "NULL" || [set input [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      utl::error FLW 332 "ECO_CLOCK_REPEATERS names $pin, which is not in the design."
    }
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$input isOutputSignal]} {
      utl::error FLW 333 "ECO_CLOCK_REPEATERS names $pin, which is no input on a clock net."
    }
    if {[$block findInst eco_clkrep_$inst_name] ne "NULL"} {
      puts "clock repeater at $pin: in place"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      utl::error FLW 334 "The clock net [$net getName] at $pin has [llength $drivers] drivers, not one."
    }
    lassign [[lindex $drivers 0] getAvgXY] found_driver x1 y1
    lassign [$input getAvgXY] found_pin x2 y2
    if {!$found_driver || !$found_pin} {
      utl::error FLW 335 "The clock net [$net getName] at $pin has a pin without a place."
    }
    set repeater [odb::dbInst_create $block $master eco_clkrep_$inst_name]
    set output [odb::dbNet_create $block [$repeater getName]_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $repeater setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "clock repeater at %s: added at %.1f, %.1f um" $pin \
      [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
    incr added
  }
  return $added
}
