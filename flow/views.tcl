# one corner and mode a session, so each model gets its own corner's delays
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::env(CORNERS) $corner
source flow/load_corners.tcl
set final $::env(FINAL_DIR)/$::env(TOP)
read_db $final.odb
read_spef $final.spef

# The model's constraints are the mode's without the port drivers, because
# write_timing_model counts the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(FINAL_DIR)/model_$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode untimed. scan_en is
# held at the scan flops' SE pins instead, where it selects the chains.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}
# ports whose case analysis moved to the pins behind them: the block has no
# path from them, and the tool's arcs from them are left out of the models
set moved_case_ports [expr {$mode eq "shift" ? {scan_en} : {}}]
set library $::env(TOP)_${mode}_[dict get {slow ss typical tt fast ff} $corner]

# register clock arrival, midway between early and late
set figures [open $::env(FINAL_DIR)/$library.block w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      lappend times [sta::time_sta_ui $time]
    }
  }
  if {[llength $times]} {
    set times [lsort -real $times]
    puts $figures [format "clock %s %.1f %.1f %.1f" $name [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "" : [get_name $clock]}
}

# The block's own timing at every input: per transition at the port, the
# latest (max) and earliest (min) arrival that it accepts over all paths
# from the port, and on the way each clock's setup relation (period less
# uncertainty) and hold uncertainty as the checks at the ports apply them.
set limits [dict create]
set relations [dict create]
set cross [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 50 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        continue
      }
      set check [$end min_max]
      set points [get_property $end points]
      set arrival [get_property [lindex $points 0] arrival]
      set clock [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set limit [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
      set key [list $name $check $rf]
      if {![dict exists $limits $key] || ($check eq "max" ? $limit < [lindex [dict get $limits $key] 2] \
        : $limit > [lindex [dict get $limits $key] 2])} {
        dict set limits $key [list $clock $arrival $limit [get_full_name [get_property $end endpoint]]]
      }
      if {$capture eq "" || ![$end is_check] || [$end is_path_delay] || [$end is_gated_clock] || [$end is_latch_check]} {
        continue
      }
      set required [sta::time_sta_ui [$end data_required_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      dict lappend relations [list $capture $check] \
        [expr {$check eq "max" ? $required - $latency + $margin : $required - $latency - $margin}]

      # A path to another clock keeps the tool's own form of the arc, the
      # check's margin from that clock's edge at the port.
      if {$capture ne $clock} {
        set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - $arrival}]
        set value [expr {$check eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
        set key [list $name $check $rf $capture]
        if {![dict exists $cross $key] || $value > [dict get $cross $key]} {
          dict set cross $key $value
        }
      }
    }
  }
}
dict for {key values} $relations {
  set values [lsort -real $values]
  if {[lindex $values end] - [lindex $values 0] > 0.05} {
    utl::error FLW 313 "Clock [lindex $key 0] has [lindex $key 1] relations from [lindex $values 0] to\
      [lindex $values end] ps at the ports."
  }
  dict set relations $key [lindex $values 0]
}

# an output's earliest and latest arrival per transition, over paths from
# registers by launching clock and over all of them, and the delay from
# each input port that reaches it
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 200 \
        -endpoint_path_count 200 -unique_paths_to_endpoint] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          continue
        }
        set check [$end min_max]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set start [get_full_name [get_property $end startpoint]]
        set clock [clock_name [get_property $end startpoint_clock]]
        # The port's clock-to-output counts paths from registers only; a
        # path from an input port carries that port's input delay, which a
        # top sets itself.
        set entries {}
        if {$clock ne "" && [string first / $start] >= 0} {
          lappend entries [list $name $check $rf *] $arrival [list $name $check $rf $clock] $arrival
        } elseif {[string first / $start] < 0 && $start ne $name} {
          # from an input port, such as a reset through a register's clear:
          # the delay from the port, as the tool's arc from that pin holds it
          lappend entries [list $name $check $rf $start] \
            [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
        }
        foreach {key value} $entries {
          if {![dict exists $arrivals $key] || ($check eq "max" ? $value > [lindex [dict get $arrivals $key] 1] \
            : $value < [lindex [dict get $arrivals $key] 1])} {
            dict set arrivals $key [list $clock $value $start]
          }
        }
      }
    }
  }
  return $arrivals
}
set outputs [output_arrivals]

# the block's figures, which the comparison holds the models to
set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
foreach name [lsort -dictionary $signals] {
  if {$name in $clock_ports} {
    continue
  }
  foreach check {max min} {
    foreach rf {rise fall} {
      if {[dict exists $limits [list $name $check $rf]]} {
        lassign [dict get $limits [list $name $check $rf]] clock arrival limit endpoint
        if {$clock eq ""} {
          utl::error FLW 322 "$name has a $check path from no clock."
        }
        puts $figures [format "port %s %s %s input %s %.3f %.3f %s" $name $check $rf $clock $arrival $limit $endpoint]
      } elseif {[dict exists $outputs [list $name $check $rf *]]} {
        lassign [dict get $outputs [list $name $check $rf *]] clock arrival start
        if {$clock eq ""} {
          utl::error FLW 322 "$name has a $check path from no clock."
        }
        puts $figures [format "port %s %s %s output %s 0 %.3f %s" $name $check $rf $clock $arrival $start]
      } else {
        puts $figures "port $name $check $rf none"
      }
    }
  }
}

# signal ports, and the inputs among them that reach no cell
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $figures "signal [$bterm getName]"
  if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
    puts $figures "unread [$bterm getName]"
  }
}
close $figures

set tool_lib $::env(FINAL_DIR)/$library.tool.lib
write_timing_model -library_name $library -cell_name $::env(TOP) $tool_lib
set file [open $tool_lib]
set text [read $file]
close $file
file delete $tool_lib

# The tool writes the supply ports as plain inputs. They become pg_pins on
# the library's voltages, as in the abstract.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 311 "$tool_lib has no nominal voltage."
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pattern [string map [list NAME $name] {pin\("NAME"\) \{[^\}]*\}}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  if {![regsub $pattern $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}" text]} {
    utl::error FLW 312 "$tool_lib has no pin $name."
  }
  lappend voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
}
regsub {(nom_voltage[^\n]*\n)} $text "\\1[join $voltages \n]\n" text

# The tool ignores set_timing_derate and keeps only the latest
# clock-to-output. Its output tables are measured again with the derates
# at each load of its template, the latest for the late model and the
# earliest for the early one.
if {[regexp {(falling_edge|_falling);} $text]} {
  utl::error FLW 314 "$tool_lib has arcs on a falling clock edge, which the models do not rebuild."
}
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
  utl::error FLW 315 "$tool_lib has no load template."
}
set loads [lmap load [split $index ,] {string trim $load}]
set file [open $::env(FINAL_DIR)/model_$mode.sdc]
set constraints [read $file]
close $file
if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> constraint_load]} {
  utl::error FLW 316 "model_$mode.sdc sets no load on the outputs."
}

# The delay tables get the constraints' load as one more point, so the top
# meets the block exactly there. Midway between the points the sweep finds
# how far a linear interpolation strays from the block.
set loads [lsort -real -unique [concat $loads $constraint_load]]
set midpoints {}
foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
  lappend midpoints [list $low [expr {($low + $high) / 2.0}] $high]
}
set tables [dict create]
foreach load [concat $loads [lmap point $midpoints {lindex $point 1}]] {
  set_load $load [all_outputs]
  dict set tables $load [output_arrivals]
}
set figures [open $::env(FINAL_DIR)/$library.block a]
foreach check {max min} {
  set worst {0 - - -}
  foreach point $midpoints {
    lassign $point low middle high
    dict for {key value} [dict get $tables $middle] {
      if {[lindex $key 1] ne $check || [lindex $key 3] eq "*" || ![dict exists $tables $low $key] || ![dict exists $tables $high $key]} {
        continue
      }
      set chord [expr {([lindex [dict get $tables $low $key] 1] + [lindex [dict get $tables $high $key] 1]) / 2.0}]
      set optimism [expr {$check eq "max" ? [lindex $value 1] - $chord : $chord - [lindex $value 1]}]
      if {$optimism > [lindex $worst 0]} {
        set worst [list $optimism [lindex $key 0] [lindex $key 2] $middle]
      }
    }
  }
  puts $figures [format "interpolation %s %.3f %s %s %s" $check {*}$worst]
}
close $figures

# the sweep at the constraints' load must give the figures above, or the
# tool has left its own settings behind
dict for {key value} [dict get $tables $constraint_load] {
  if {![dict exists $outputs $key] || abs([lindex $value 1] - [lindex [dict get $outputs $key] 1]) > 0.01} {
    utl::error FLW 317 "[lindex $key 0] arrives at [lindex $value 1] ps after write_timing_model, not as before."
  }
}

proc constraint_group {indent clock type values} {
  set lines [list "${indent}timing() \{" "$indent  related_pin : \"$clock\";" "$indent  timing_type : $type;"]
  foreach rf {rise fall} {
    if {[dict exists $values $rf]} {
      lappend lines "$indent  ${rf}_constraint(scalar) \{" \
        "$indent    values(\"[format %.5f [dict get $values $rf]]\");" "$indent  \}"
    }
  }
  lappend lines "$indent\}"
  return $lines
}

# Inputs: each setup and hold arc to the port's own clock gives the top
# exactly the block's latest and earliest accepted arrival under the
# block's clock relations, so exceptions and unclocked endpoints inside the
# block count in it.
proc input_pin {name lines} {
  upvar limits limits relations relations cross cross
  set header {}
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^\s*timing\(\)} $line]} {
      break
    }
    lappend header $line
  }
  set indent [string repeat " " [expr {[string length [lindex $lines 0]] - [string length [string trimleft [lindex $lines 0]]] + 2}]]
  set body {}
  set own ""
  foreach check {max min} {
    set values [dict create]
    foreach rf {rise fall} {
      if {![dict exists $limits [list $name $check $rf]]} {
        continue
      }
      lassign [dict get $limits [list $name $check $rf]] clock arrival limit
      set own $clock
      if {![dict exists $relations [list $clock $check]]} {
        utl::error FLW 318 "No check at the ports gives the $check relation of $clock for $name."
      }
      set relation [dict get $relations [list $clock $check]]
      dict set values $rf [expr {$check eq "max" ? $relation - $limit : $limit - $relation}]
    }
    if {[dict size $values]} {
      lappend body {*}[constraint_group $indent $clock [expr {$check eq "max" ? "setup_rising" : "hold_rising"}] $values]
    }
  }
  set others {}
  foreach key [dict keys $cross] {
    if {[lindex $key 0] eq $name} {
      lappend others [lindex $key 3]
    }
  }
  foreach clock [lsort -unique $others] {
    if {$clock eq $own} {
      continue
    }
    foreach check {max min} {
      set values [dict create]
      foreach rf {rise fall} {
        if {[dict exists $cross [list $name $check $rf $clock]]} {
          dict set values $rf [dict get $cross [list $name $check $rf $clock]]
        }
      }
      if {[dict size $values]} {
        lappend body {*}[constraint_group $indent $clock [expr {$check eq "max" ? "setup_rising" : "hold_rising"}] $values]
      }
    }
  }
  if {$name in $::moved_case_ports} {
    utl::info FLW 324 "$name: the mode holds it at the pins behind it, so its model pin has no arc."
    return [concat $header [lrange $lines end end]]
  }
  if {![llength $body] && [llength $header] < [llength $lines] - 1} {
    utl::error FLW 319 "$name has arcs in the tool's model but no path in the block."
  }
  return [concat $header $body [lrange $lines end end]]
}

# Outputs: the tool's groups with their transition tables, and the delay
# tables measured above.
proc output_pin {name lines check} {
  upvar tables tables loads loads
  set text [join $lines \n]

  # The wiring to the pin is inside the measured delays, and a timer would
  # count the pin's own capacitance into the table's load once more.
  regsub {capacitance : [0-9.]+;} $text {capacitance : 0.0000;} text
  set result {}
  while {[regexp -indices {related_pin : "([^"]+)";} $text whole clock_range]} {
    set clock [string range $text {*}$clock_range]
    set next [string first "related_pin" $text [expr {[lindex $whole 1] + 1}]]
    set stop [expr {$next < 0 ? [string length $text] : $next}]
    set group [string range $text 0 [expr {$stop - 1}]]
    foreach rf {rise fall} {
      set values {}
      foreach load $loads {
        set key [list $name $check $rf $clock]
        if {[dict exists $tables $load $key]} {
          lappend values [format %.5f [lindex [dict get $tables $load $key] 1]]
        } elseif {$clock in $::clock_ports} {
          utl::error FLW 320 "$name has no $check $rf path from a $clock register at $load fF."
        }
      }
      # An arc from an input port that the block's timing does not reach
      # at this transition (a reset that the mode holds, say) keeps the
      # tool's own table, which is not derated.
      if {[llength $values] != [llength $loads]} {
        utl::warn FLW 323 "$name keeps the tool's $check cell_$rf table from $clock: no path in the block at every load."
        continue
      }
      set pattern [string map [list RF $rf] {(cell_RF\(template_1\) \{\s*index_1\(")[^"]*("\);\s*values\(")[^"]*}]
      if {![regsub $pattern $group "\\1[join [lmap load $loads {format %.5f $load}] {, }]\\2[join $values ,]" group]} {
        utl::error FLW 321 "$name has no cell_$rf table for $clock."
      }
    }
    append result $group
    set text [string range $text $stop end]
  }
  append result $text
  return [split $result \n]
}

set models [dict create late {} early {}]
set lines [split $text \n]
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {![regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    foreach model {late early} {
      dict lappend models $model $line
    }
    incr index
    continue
  }
  set depth 0
  set group {}
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    lappend group $line
    incr index
    if {$depth == 0} {
      break
    }
  }
  set direction [lindex [regexp -inline {direction : (\w+);} [join $group]] 1]
  if {$name in $clock_ports || $direction ni {input output}} {
    set late $group
    set early $group
  } elseif {$direction eq "input"} {
    set late [input_pin $name $group]
    set early $late
  } else {
    set late [output_pin $name $group max]
    set early [output_pin $name $group min]
  }
  dict lappend models late {*}$late
  dict lappend models early {*}$early
}
foreach model {late early} {
  set lib $::env(FINAL_DIR)/${library}_$model.lib
  set file [open $lib w]
  puts $file "/* Generated by flow/views.tcl from the final database and SPEF of $::env(TOP), mode $mode\n   at the $corner corner, for a $model ([dict get {late max early min} $model]) analysis. Do not edit. */"
  puts -nonewline $file [string map [list "library ($library)" "library (${library}_$model)"] [join [dict get $models $model] \n]]
  close $file
}

# a top-level netlist around the model, for its own timing
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index]} {
    set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
    dict set buses $base [list $direction $high]
  } else {
    dict set buses [$bterm getName] [list $direction ""]
  }
}
set file [open $::env(FINAL_DIR)/model_top.v w]
puts $file "module $::env(TOP)_model ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction high
  puts $file "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$name;"
}
puts $file "  $::env(TOP) u_block ([join [lmap name [dict keys $buses] {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
