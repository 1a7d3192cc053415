set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set library $::env(TOP)_${mode}_[dict get {slow ss typical tt fast ff} $corner]

# tolerances, in ps
set optimism_limit 1.0
set pessimism_limit 5.0

# the block as an integrator sees it: the abstract, the late model for the
# max analysis and the early one for the min analysis
read_lef $::env(TECH_LEF)
read_lef $::env(FINAL_DIR)/$::env(TOP).lef
read_liberty -max $::env(FINAL_DIR)/${library}_late.lib
read_liberty -min $::env(FINAL_DIR)/${library}_early.lib
read_verilog $::env(FINAL_DIR)/model_top.v
link_design $::env(TOP)_model

# The mode's clocks, uncertainties and loads as the block's constraints set
# them. The arcs count from the clock edge at the block's pin, with the
# block's tree inside them, and the clock tree paths only report it.
set file [open $::env(FINAL_DIR)/$::env(TOP).$mode.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
    eval $line
  }
}
close $file

# An output's arrival in the model counts the paths that the clock launches
# inside the block, as the block's figure does: paths from the model's own
# pins or from a clock port. A path from another input port carries the
# input delay that this comparison sets on that port, a reset's, say.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc clock_launched {ends} {
  set kept {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    if {[string first / $start] >= 0 || $start in $::clock_ports} {
      lappend kept $end
    }
  }
  return $kept
}

set file [open $::env(FINAL_DIR)/$library.block]
set block_figures [split [string trim [read $file]] \n]
close $file
set reports [dict create]
foreach model {late early} {
  set file [open $::env(FINAL_DIR)/${library}_$model.lib]
  set text [read $file]
  close $file
  set report [open $::env(REPORTS)/handoff_${library}_$model.txt w]
  dict set reports $model $report
  puts $report "${library}_$model against the block's own [dict get {late max early min} $model] timing,\
    mode $mode at the $corner corner (ps)"

  # insertion delay: the model's clock tree paths against the registers' arrivals
  puts $report ""
  puts $report [format "%-10s %12s %12s %12s %12s %12s" clock "block first" "block mean" "block last" "model min" "model max"]
  foreach line $block_figures {
    if {[lindex $line 0] ne "clock"} {
      continue
    }
    lassign $line - clock first mean last
    set start [string first "pin(\"$clock\")" $text]
    set group [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set tree {}
    foreach side {min max} {
      set arc [string first "timing_type : ${side}_clock_tree_path;" $group]
      if {$start < 0 || $arc < 0 || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"} \
        [string range $group $arc end] -> value]} {
        error "${library}_$model.lib has no ${side}_clock_tree_path on $clock"
      }
      lappend tree $value
    }
    puts $report [format "%-10s %12.1f %12.1f %12.1f %12.1f %12.1f" $clock $first $mean $last {*}$tree]
  }
  puts $report ""
  puts $report [format "%-14s %-5s %-4s %-6s %-9s %10s %10s %10s  %s" port check edge dir clock block model difference "block path"]
}

# Ports: for an input, the latest (max) or earliest (min) arrival that the
# port accepts, for an output its arrival, each per transition at the port.
# The model gets the block's input arrivals as input delays, so both sides
# see the same times. Optimism is a later accepted input or an earlier
# output in the max analysis, and the reverse in the min analysis.
set failures {}
set worst [dict create]
set compared [dict create]
foreach line $block_figures {
  if {[lindex $line 0] ne "port"} {
    continue
  }
  lassign $line - name check rf direction clock arrival block_value path
  set model [dict get {max late min early} $check]
  set report [dict get $reports $model]
  set port [get_ports $name]
  if {$port eq ""} {
    lappend failures "$model: FAIL $name is no port of the model"
    continue
  }
  if {$direction eq "none"} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $check]
    } else {
      set ends [clock_launched [find_timing_paths -${rf}_to $port -path_delay $check -group_path_count 200 \
        -endpoint_path_count 200 -unique_paths_to_endpoint]]
    }
    if {[llength $ends]} {
      lappend failures "$model: FAIL $name $check $rf is timed in the model but not in the block"
    }
    puts $report [format "%-14s %-5s %-4s %-6s no path in the block or the model" $name $check $rf -]
    continue
  }
  set values {}
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$check $arrival $port
    foreach end [find_timing_paths -${rf}_from $port -path_delay $check -group_path_count 20 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        continue
      }
      set capture [get_property $end endpoint_clock]
      if {$capture in {"" NULL} || [get_name $capture] ne $clock} {
        continue
      }
      lappend values [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  } else {
    set_output_delay -clock $clock -$check 0 $port
    foreach end [clock_launched [find_timing_paths -${rf}_to $port -path_delay $check -group_path_count 200 \
      -endpoint_path_count 200 -unique_paths_to_endpoint]] {
      lappend values [get_property [lindex [get_property $end points] end] arrival]
    }
  }
  if {![llength $values]} {
    lappend failures "$model: FAIL $name $check $rf has no path in the model"
    puts $report [format "%-14s %-5s %-4s %-6s %-9s %10.1f %10s" $name $check $rf $direction $clock $block_value none]
    continue
  }
  set values [lsort -real $values]
  set model_value [expr {($direction eq "input") == ($check eq "max") ? [lindex $values 0] : [lindex $values end]}]
  set difference [expr {$model_value - $block_value}]
  set optimism [expr {($direction eq "input") == ($check eq "max") ? $difference : -$difference}]
  dict incr compared $model
  foreach {side amount} [list optimistic $optimism pessimistic [expr {-$optimism}]] {
    if {![dict exists $worst $model $side] || $amount > [lindex [dict get $worst $model $side] 0]} {
      dict set worst $model $side [list $amount $name $check $rf]
    }
  }
  puts $report [format "%-14s %-5s %-4s %-6s %-9s %10.1f %10.1f %+10.1f  %s" $name $check $rf $direction $clock \
    $block_value $model_value $difference $path]
  if {$optimism > $optimism_limit} {
    lappend failures [format "%s: FAIL %s %s %s optimistic by %.1f ps (block %.1f, model %.1f)" \
      $model $name $check $rf $optimism $block_value $model_value]
  } elseif {-$optimism > $pessimism_limit} {
    lappend failures [format "%s: FAIL %s %s %s pessimistic by %.1f ps (block %.1f, model %.1f)" \
      $model $name $check $rf [expr {-$optimism}] $block_value $model_value]
  }
}

# worst difference of each model in both directions
foreach model {late early} {
  set report [dict get $reports $model]
  puts $report ""
  if {![dict exists $compared $model]} {
    lappend failures "$model: FAIL no port compared"
  } else {
    puts $report "[dict get $compared $model] port transitions compared, tolerance $optimism_limit ps optimistic and\
      $pessimism_limit ps pessimistic"
    foreach side {optimistic pessimistic} {
      lassign [dict get $worst $model $side] amount name check rf
      puts $report [format "most %s: %+.1f ps at %s (%s, %s)" $side $amount $name $check $rf]
    }
    foreach line $block_figures {
      if {[lindex $line 0] eq "interpolation" && [lindex $line 1] eq [dict get {late max early min} $model]} {
        lassign $line - - amount name rf load
        puts $report [format "output tables between their loads, not compared: up to %.1f ps optimistic\
          at %s (%s, %s fF)" $amount $name $rf $load]
      }
    }
  }
  foreach failure $failures {
    if {[string match "$model: *" $failure]} {
      puts $report $failure
    }
  }
  close $report
}
foreach failure $failures {
  puts "$library $failure"
}
if {[llength $failures]} {
  exit 1
}
