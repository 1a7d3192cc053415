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
