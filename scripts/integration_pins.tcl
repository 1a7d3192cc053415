read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set source [expr {[info exists ::env(PINS_RUN)] && $::env(PINS_RUN) ne "" ? $::env(PINS_RUN) : "a placed database"}]
set document $::env(PINS_DOC)
set heading "Pin positions"

proc interface_of {name} {
  foreach {pattern group} {
    {^adc_}                         samples
    {^dec_}                         decisions
    {^det_}                         detector
    {^(h[a-z]+|irq)$}               ahb
    {^(h[a-z]+|irq)\[}              ahb
    {^core_}                        core
    {^(test_mode|scan_en|scan_in|scan_out)} test
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  error "port $name belongs to no interface"
}

proc edge_of {x y} {
  global die_w die_h
  set tolerance 0.5
  if {$x < $tolerance} {
    return west
  } elseif {$x > $die_w - $tolerance} {
    return east
  } elseif {$y < $tolerance} {
    return south
  } elseif {$y > $die_h - $tolerance} {
    return north
  }
  return ""
}

# signal pins, one shape each on the die edge
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port $name has [llength $bpins] pins, expected one"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "port $name is not placed"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [edge_of [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {$edge eq ""} {
    set edge [edge_of [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {$edge eq ""} {
    error [format "port %s at (%.3f, %.3f) is on no die edge" $name $x $y]
  }
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $name [interface_of $name] $edge [[$box getTechLayer] getName] $x $y $along]
}
if {![llength $rows]} {
  error "$::env(PINS_DB) has no signal port"
}

# edges in the order of the data flow, then position along the edge
set order {west 0 north 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
  global order
  set key [expr {[dict get $order [lindex $a 2]] - [dict get $order [lindex $b 2]]}]
  if {$key == 0} {
    set key [expr {[lindex $a 6] < [lindex $b 6] ? -1 : ([lindex $a 6] > [lindex $b 6] ? 1 : 0)}]
  }
  return $key
}}} $rows]

# groups: edge, layer, count and extent along the edge
set labels {samples "Samples" decisions "Decision stream" detector "Detector" ahb "AHB-Lite"
  core "Core clock and reset" test "Test"}
set groups {}
foreach row $rows {
  lassign $row name group edge layer x y along
  set key [list $group $edge $layer]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set groups $key [list 1 $along $along]
  }
}

proc simple_table {widths titles lines} {
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set text [list $rule]
  lappend text [string trimright [join [lmap width $widths title $titles {format "%-*s" $width $title}] " "]]
  lappend text $rule
  foreach line $lines {
    lappend text [string trimright [join [lmap width $widths field $line {format "%-*s" $width $field}] " "]]
  }
  lappend text $rule
  return [join $text \n]
}

set summary {}
foreach group {samples decisions detector ahb core test} {
  dict for {key value} $groups {
    lassign $key name edge layer
    if {$name ne $group} {
      continue
    }
    lassign $value count low high
    lappend summary [list [dict get $labels $group] $edge $layer $count [format %.3f $low] [format %.3f $high]]
  }
}
set listing [lmap row $rows {
  lassign $row name group edge layer x y
  list ``$name`` $edge $layer [format %.3f $x] [format %.3f $y]
}]

# the section replaces everything from its heading to the end of the document
set channel [open $document]
set lines [split [read -nonewline $channel] \n]
close $channel
set start -1
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  if {[lindex $lines $index] eq $heading && [regexp {^-+$} [lindex $lines [expr {$index + 1}]]]} {
    set start $index
  }
}
if {$start < 0} {
  error "$document has no section '$heading'"
}

proc wrap {text width} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

set section [list $heading [string repeat - [string length $heading]] ""]
lappend section {*}[wrap [format "This section is generated by ``make integration-pins``  (``scripts/integration_pins.tcl``) from %s. Positions are pin centers in um from the lower left corner of the die  (%.3f x %.3f um), and the extent of a group is measured along its edge. The abstract LEF of the hand-off views  gives the pin shapes." $source $die_w $die_h] 78]
lappend section ""
lappend section [simple_table {20 5 5 4 9 9} {Interface Edge Layer Pins {From (um)} {To (um)}} $summary]
lappend section ""
lappend section [simple_table {18 5 5 9 9} {Port Edge Layer {x (um)} {y (um)}} $listing]

set channel [open $document w]
puts $channel [join [concat [lrange $lines 0 [expr {$start - 1}]] $section] \n]
close $channel
utl::info FLW 140 "Wrote [llength $rows] pins in [llength $summary] groups from $::env(PINS_DB) to $document."
