# Pins, cells and places of a net. The cell and pin names catch a resized
# cell and a pin swap, which leave every place as it was.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
  }]
}

proc net_snapshot {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Nets whose pins changed or moved since the snapshot lose their wires, so
# that the router takes them up again.
proc unroute_changed {block before} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  return $changed
}

# nets at pins where an earlier attempt's router found no access point
proc unroute_pins {block pin_names} {
  set nets {}
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 162 "ECO_UNROUTE names $pin_name, whose cell is not in the design."
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [llength $nets]
}

# Cells named in ECO_KEEP, with their row neighbours within the margin,
# keep their places through the session, and a placement blockage over them
# keeps new cells away. A round is repeated with the cells kept when the
# router found no access point at one of their pins after the legalizer had
# moved them, so that their rows stay as they were routed. They are not
# marked dont_touch, because the hold repair then stops on a net whose only
# load is kept (RSZ-3009); a kept cell that the repair resized gets its
# master back before the legalizer runs.
proc keep_in_place {block names margin} {
  set kept [dict create]
  set blockages {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 161 "ECO_KEEP names $name, which is not in the design."
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other getPlacementStatus] eq "PLACED" && [$other_box xMax] > $x1 && [$other_box xMin] < $x2
          && [$other_box yMax] > $y1 && [$other_box yMin] < $y2} {
        dict set kept $other [$other getMaster]
      }
    }
  }
  dict for {inst master} $kept {
    $inst setPlacementStatus LOCKED
  }
  return [list $kept $blockages]
}

proc restore_kept_masters {kept} {
  dict for {inst master} [lindex $kept 0] {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
  }
}

proc release_kept {kept} {
  lassign $kept insts blockages
  dict for {inst master} $insts {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
