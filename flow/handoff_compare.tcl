set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set library $::env(TOP)_${mode}_[dict get {slow ss typical tt fast ff} $corner]
set lib $::env(FINAL_DIR)/$library.lib

# the block as an integrator sees it: the abstract and the model
read_lef $::env(TECH_LEF)
read_lef $::env(FINAL_DIR)/$::env(TOP).lef
read_liberty $lib
read_verilog $::env(FINAL_DIR)/model_top.v
link_design $::env(TOP)_model

# The mode's clocks, uncertainties and loads as the block's constraints set
# them. With the clocks propagated, the timer adds the model's clock tree
# paths to its arcs.
set file [open $::env(FINAL_DIR)/$::env(TOP).$mode.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
    eval $line
  }
}
close $file

set file [open $lib]
set text [read $file]
close $file
set file [open $::env(FINAL_DIR)/$library.block]
set block_figures [split [string trim [read $file]] \n]
close $file
set report [open $::env(REPORTS)/handoff_$library.txt w]
puts $report "$library against the block's own timing, mode $mode at the $corner corner (ps)"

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
      error "$lib has no ${side}_clock_tree_path on $clock"
    }
    lappend tree $value
  }
  puts $report [format "%-10s %12.1f %12.1f %12.1f %12.1f %12.1f" $clock $first $mean $last {*}$tree]
}

# Ports: for an input, the latest (setup) or earliest (hold) arrival that
# the port takes; for an output, its arrival. The model gets the block's
# input arrivals as input delays, so both sides see the same times.
puts $report ""
puts $report [format "%-12s %-6s %-6s %10s %10s %10s  %s" port check clock block model difference "block path"]
foreach line $block_figures {
  if {[lindex $line 0] ne "port"} {
    continue
  }
  lassign $line - name check direction clock arrival block_value path
  if {$direction eq "none"} {
    puts $report [format "%-12s %-6s no path in the block" $name $check]
    continue
  }
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$check $arrival $port
    set ends [find_timing_paths -from $port -path_delay $check -sort_by_slack]
  } else {
    set_output_delay -clock $clock -$check 0 $port
    set ends [find_timing_paths -to $port -path_delay $check -sort_by_slack]
  }
  set end [lindex $ends 0]
  if {$end eq "" || [get_property $end slack] eq "INF"} {
    puts $report [format "%-12s %-6s %-6s %10.1f %10s %10s  %s" $name $check $clock $block_value none - $path]
    continue
  }
  if {$direction eq "input"} {
    set slack [get_property $end slack]
    set model_value [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
  } else {
    set model_value [get_property [lindex [get_property $end points] end] arrival]
  }
  puts $report [format "%-12s %-6s %-6s %10.1f %10.1f %+10.1f  %s" $name $check $clock $block_value $model_value \
    [expr {$model_value - $block_value}] $path]
}
close $report
