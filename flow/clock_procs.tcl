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

# Every input pin on a clock network, found from the clocks' sources
# through buffers, inverters and gates. The timer's own clock network is not
# used, because it misses pins connected after the constraints were read.
proc clock_input_pins {} {
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  while {[llength $queue]} {
    set queue [lassign $queue source]
    # the timer gives no net for a port, so the database names it
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      set nets [get_nets [[$port getNet] getName]]
    } else {
      set nets [get_nets -of_objects $source]
    }
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $found $name]} {
          continue
        }
        dict set found $name $pin
        set cell [$pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
            || [string match ICG* [get_property $cell ref_name]]} {
          lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  return [dict values $found]
}

# Slew in ps at every input on a clock network at one corner, each as
# {slew pin kind} with the kind buffer, gate, register or macro, worst first.
# The corner is a scene name, the session's only one by default.
proc clock_input_slews {{corner ""}} {
  if {$corner eq ""} {
    set corner [lindex [sta::scenes] 0]
  }
  set scene [sta::find_scene $corner]
  set rows {}
  foreach pin [clock_input_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set kind gate
    } elseif {[get_property $cell is_memory]} {
      set kind macro
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind buffer
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge [list $scene] max 0 3}]]
    lappend rows [list $slew [get_full_name $pin] $kind]
  }
  if {![llength $rows]} {
    error "no clock inputs at the $corner corner"
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# worst slew of each kind of clock input, as {kind slew pin ...}
proc worst_by_kind {rows} {
  set worst {}
  foreach row $rows {
    lassign $row slew pin kind
    if {![dict exists $worst $kind]} {
      dict set worst $kind [list $slew $pin]
    }
  }
  return $worst
}

# estimated slew at every clock input, by corner, worst first
proc report_clock_slew {{count 10}} {
  foreach corner [sta::scenes] {
    set rows [clock_input_slews $corner]
    # a session of one corner has read the slow libraries
    if {$corner eq "default"} {
      set corner slow
    }
    set over [llength [lmap row $rows {expr {[lindex $row 0] > $::env(CLOCK_SLEW_PS) ? $row : [continue]}}]]
    puts [format "clock slew at %s: %d of %d clock inputs above %s ps" $corner $over [llength $rows] $::env(CLOCK_SLEW_PS)]
    dict for {kind worst} [worst_by_kind $rows] {
      puts [format "clock slew at %s, worst %s %6.1f ps at %s" $corner $kind {*}$worst]
    }
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
      puts [format "clock slew at %s %6.1f ps at %s" $corner {*}[lrange $row 0 1]]
    }
  }
}
