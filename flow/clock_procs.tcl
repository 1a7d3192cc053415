# clock arrival at a pin in ps, rising edge, late
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc load_iterms {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc is_macro_inst {inst} {
  return [[$inst getMaster] isBlock]
}

# every macro clock pin with the name of the net that it had, since the
# tree builder replaces net objects
proc macro_clock_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_macro_inst $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend found $iterm [[$iterm getNet] getName]
      }
    }
  }
  return $found
}

# clock pins of the flops of a clock, macros left out
proc flop_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match fake* [get_property [$pin instance] ref_name]]} {
      lappend found $pin
    }
  }
  return $found
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# arrivals are searched lazily until a full timing update
proc update_arrivals {} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
}

proc report_clock_arrivals {clock {skip {}}} {
  update_arrivals
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    if {[get_full_name $pin] in $skip} {
      continue
    }
    lappend arrivals [list [pin_arrival $pin] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set values [lmap item $arrivals {lindex $item 0}]
  puts [format "%s flops %d: min %.1f mean %.1f max %.1f ps" $clock [llength $values] \
    [lindex $values 0] [mean $values] [lindex $values end]]
  foreach item [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts [format "  %7.1f %s" {*}$item]
  }
  foreach pin [get_pins {u_gate_*.u_cell/CLK}] {
    puts [format "  gate %7.1f %s" [pin_arrival $pin] [get_full_name $pin]]
  }
  return [mean $values]
}

# estimated slew at the clock tree's inputs, worst first
proc report_clock_slew {{count 10}} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [load_iterms $net] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over [llength [lmap row $rows {expr {[lindex $row 0] > 60.0 ? $row : [continue]}}]]
  puts [format "clock slew: %d of %d clock inputs above 60 ps" $over [llength $rows]]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts [format "clock slew %6.1f ps at %s" {*}$row]
  }
}
