source scripts/check_procs.tcl
source flow/clock_procs.tcl

set corner [setting CORNER slow]
set database [setting DB]
set spef [setting SPEF]
require_file $database "database (DB)"
set ::env(CORNERS) $corner
source flow/load_corners.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {$spef ne ""} {
  require_file $spef "parasitics (SPEF)"
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
update_arrivals
set block [ord::get_db_block]

proc iterm_arrival {iterm} {
  return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# branch of a clock pin and the bank gate above it, walking up to the entry
proc branch_of {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return [list "" $gate]
    }
    set name [$inst getName]
    if {$name eq "clkfree"} {
      return [list ungated $gate]
    }
    if {[regexp {^(u_gate_[a-z]+)\.u_cell$} $name -> unit]} {
      return [list $unit $gate]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
  }
  return [list "" $gate]
}

proc summary {values} {
  if {![llength $values]} {
    return [format "%5d %7s %7s %7s" 0 - - -]
  }
  set values [lsort -real $values]
  return [format "%5d %7.1f %7.1f %7.1f" [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
}

# arrivals by branch and stage
set arrivals [dict create]
set copies [dict create]
foreach pin [flop_clock_pins core_clk] {
  lassign [branch_of [sta::sta_to_db_pin $pin]] branch gate
  if {$branch eq ""} {
    error "no core_clk branch above [get_full_name $pin]"
  }
  if {$gate eq ""} {
    dict lappend arrivals $branch,direct [pin_arrival $pin]
  } else {
    dict lappend arrivals $branch,gated [pin_arrival $pin]
    dict set copies $branch [$gate getName] [iterm_arrival [$gate findITerm CLK]]
  }
  dict lappend arrivals all [pin_arrival $pin]
}

proc group {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}
}

puts "core_clk arrivals at $corner, parasitics $parasitics, in ps"
puts [format "clkroot output %.1f" [iterm_arrival [[$block findInst clkroot] findITerm Y]]]
puts [format "%-16s %7s %7s  %-29s %-29s %-29s" branch entry trunk "gate copies (n min mean max)" \
  "gated flops (n min mean max)" "direct flops (n min mean max)"]
foreach branch {ungated u_gate_window u_gate_first u_gate_second u_gate_decision u_gate_tap} {
  if {$branch eq "ungated"} {
    set entry [iterm_arrival [[$block findInst clkfree] findITerm Y]]
    set trunk [iterm_arrival [[$block findInst clktrunk_clkfree] findITerm Y]]
  } else {
    set entry [iterm_arrival [[$block findInst $branch.u_cell] findITerm GCLK]]
    set trunk [iterm_arrival [[$block findInst clktrunk_$branch] findITerm Y]]
  }
  set gates [expr {[dict exists $copies $branch] ? [dict values [dict get $copies $branch]] : {}}]
  puts [format "%-16s %7.1f %7.1f  %s  %s  %s" $branch $entry $trunk [summary $gates] \
    [summary [group $arrivals $branch,gated]] [summary [group $arrivals $branch,direct]]]
}
puts "all flops [summary [dict get $arrivals all]]"
