source scripts/check_procs.tcl
set lef [setting ABSTRACT_LEF]
set database [setting ABSTRACT_DB]
require_file $lef "abstract LEF"
require_file $database "final database"
read_db $database
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# The block's own pins and wires stay in the database, and the abstract is
# read as a library cell beside them.
read_lef -library $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$lef has no macro $top"
}
set width [$master getWidth]
set height [$master getHeight]

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc shown {box} {
  lassign $box x1 y1 x2 y2
  return "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
}

proc listed {items} {
  set shown [join [lrange $items 0 4] {; }]
  if {[llength $items] > 5} {
    append shown "; [expr {[llength $items] - 5}] more"
  }
  return $shown
}

# the pins' edges from the interface table, their layers from the flow
set sides {
  west {adc_clk adc_rst_n adc_valid adc_data_a adc_data_b}
  north {dec_valid dec_ready dec_kind dec_last dec_data}
  east {det_valid det_ready det_last det_data}
  south {hclk hresetn hsel haddr htrans hwrite hsize hready hwdata hreadyout hresp hrdata irq
    core_clk core_rst_n test_mode scan_en scan_in scan_out}
}
set side_layers [dict create west $::env(PIN_LAYER_HORIZONTAL) east $::env(PIN_LAYER_HORIZONTAL) \
  north $::env(PIN_LAYER_VERTICAL) south $::env(PIN_LAYER_VERTICAL)]
set supply_layer M9
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

# pin names and directions against the block's ports
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
}
set mismatched {}
dict for {name port} $ports {
  if {![dict exists $pins $name]} {
    lappend mismatched "$name missing"
  } elseif {[lindex $port 0] ne [lindex [dict get $pins $name] 0]} {
    lappend mismatched "$name [lindex [dict get $pins $name] 0], port [lindex $port 0]"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend mismatched "$name is no port of $top"
  }
}
result [expr {![llength $mismatched]}] pins/names \
  [expr {[llength $mismatched] ? [listed $mismatched] : "[dict size $pins] pins, one for each port"}]

# signal pins on their edge and layer
set misplaced {}
set signal_pins 0
dict for {name pin} $pins {
  lassign $pin direction type boxes
  if {$type in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  regsub {\[[0-9]+\]$} $name {} base
  set side ""
  dict for {candidate bases} $sides {
    if {$base in $bases} {
      set side $candidate
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no planned edge"
    continue
  }
  if {![llength $boxes]} {
    lappend misplaced "$name has no shape"
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    switch $side {
      west { set on_edge [expr {$x1 == 0}] }
      east { set on_edge [expr {$x2 == $width}] }
      south { set on_edge [expr {$y1 == 0}] }
      north { set on_edge [expr {$y2 == $height}] }
    }
    if {$layer ne [dict get $side_layers $side] || !$on_edge} {
      lappend misplaced "$name on $layer at [shown [lrange $box 1 4]], planned on the $side edge on [dict get $side_layers $side]"
    }
  }
}
result [expr {![llength $misplaced]}] pins/edges \
  [expr {[llength $misplaced] ? [listed $misplaced] : "$signal_pins signal pins on their planned edge and layer"}]

# obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  return [expr {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2}]
}

proc overlaps {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  return [expr {min($x2, $a2) > max($x1, $a1) && min($y2, $b2) > max($y1, $b1)}]
}

# the parts of box outside area, at most four
proc outside {box area} {
  lassign $box x1 y1 x2 y2
  lassign $area a1 b1 a2 b2
  if {![overlaps $box $area]} {
    return [list $box]
  }
  set parts {}
  if {$y1 < $b1} { lappend parts [list $x1 $y1 $x2 $b1] }
  if {$y2 > $b2} { lappend parts [list $x1 $b2 $x2 $y2] }
  set low [expr {max($y1, $b1)}]
  set high [expr {min($y2, $b2)}]
  if {$x1 < $a1} { lappend parts [list $x1 $low $a1 $high] }
  if {$x2 > $a2} { lappend parts [list $a2 $low $x2 $high] }
  return $parts
}

# the parts of box under none of the areas
proc clear_of {box areas} {
  foreach area $areas {
    if {[inside $box $area]} {
      return {}
    }
  }
  set left [list $box]
  foreach area $areas {
    set next {}
    foreach part $left {
      lappend next {*}[outside $part $area]
    }
    set left $next
  }
  return $left
}

proc layer_obstructions {layer} {
  if {![dict exists $::obstructions $layer]} {
    return {}
  }
  return [dict get $::obstructions $layer]
}

proc covered {layer box} {
  return [expr {![llength [clear_of $box [layer_obstructions $layer]]]}]
}

# supply pins on the supply layer, with no obstruction over them
set supply_problems {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    lappend supply_problems "$name missing"
    continue
  }
  lassign [dict get $pins $name] direction pin_type boxes
  if {$pin_type ne $type} {
    lappend supply_problems "$name is $pin_type, not $type"
  }
  set on_layer 0
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne $supply_layer} {
      lappend supply_problems "$name on $layer at [shown [lrange $box 1 4]]"
      continue
    }
    incr on_layer
    if {[dict exists $obstructions $layer]} {
      foreach area [dict get $obstructions $layer] {
        if {[overlaps [lrange $box 1 4] $area]} {
          lappend supply_problems "$name at [shown [lrange $box 1 4]] under an obstruction"
          break
        }
      }
    }
  }
  if {!$on_layer} {
    lappend supply_problems "$name has no shape on $supply_layer"
  }
}
result [expr {![llength $supply_problems]}] pins/supply \
  [expr {[llength $supply_problems] ? [listed $supply_problems] : "VDD and VSS on $supply_layer only, clear of obstructions"}]

# Every wire of the block on a signal layer, special wires and vias
# included, must lie under an obstruction of its layer. A via is taken as
# its outline on both of its metal layers.
set start [clock seconds]
set shapes 0
set uncovered [dict create]

proc judge {layer box} {
  global shapes uncovered obstructed_layers
  if {$layer ni $obstructed_layers} {
    return
  }
  incr shapes
  if {![covered $layer $box]} {
    dict lappend uncovered $layer [shown $box]
  }
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [via_layers $via] {
          judge $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        judge [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [via_layers $via] {
          judge $layer $box
        }
      } else {
        judge [[$shape getTechLayer] getName] $box
      }
    }
  }
}
foreach layer $obstructed_layers {
  set count [expr {[dict exists $uncovered $layer] ? [llength [dict get $uncovered $layer]] : 0}]
  set areas [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
  result [expr {$count == 0}] obstructions/$layer \
    [expr {$count ? "$count wire shapes outside the $areas obstructions, [listed [dict get $uncovered $layer]]" \
      : "$areas obstructions"}]
}
puts "$shapes wire shapes on [join $obstructed_layers {, }] read in [expr {[clock seconds] - $start}] s"

# M8 and M9 carry power only, so the outline must be obstructed there
# everywhere but on the supply pins
proc square_microns {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
  }
  return [format %.1f $area]
}

foreach layer $power_layers {
  set supply_boxes {}
  foreach name {VDD VSS} {
    if {[dict exists $pins $name]} {
      foreach box [lindex [dict get $pins $name] 2] {
        if {[lindex $box 0] eq $layer} {
          lappend supply_boxes [lrange $box 1 4]
        }
      }
    }
  }
  set outside_pins [clear_of [list 0 0 $width $height] $supply_boxes]
  set open {}
  foreach part $outside_pins {
    lappend open {*}[clear_of $part [layer_obstructions $layer]]
  }
  set areas [llength [layer_obstructions $layer]]
  if {[llength $open]} {
    set parts [expr {[llength $open] == 1 ? "1 part" : "[llength $open] parts"}]
    result 0 obstructions/$layer "[square_microns $open] um2 of the outline outside the supply pins open in\
      $parts, [listed [lmap box $open {shown $box}]]"
  } else {
    set detail "$areas obstructions cover the [square_microns $outside_pins] um2 of the outline"
    if {[llength $supply_boxes]} {
      append detail " outside [llength $supply_boxes] supply pin shapes"
    }
    result 1 obstructions/$layer $detail
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
