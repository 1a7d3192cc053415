source scripts/check_procs.tcl
source flow/clock_procs.tcl

set corner [setting CORNER slow]
set corner_libs [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
if {![dict exists $corner_libs $corner]} {
  error "CORNER '$corner' is none of [dict keys $corner_libs]"
}
set database [setting DB]
set spef [setting SPEF]
set schedule_file [setting SCHEDULE constraints/skew_schedule.tcl]
set checks [setting CHECKS_DIR $::env(BUILD_DIR)/checks]
set slew_limit [setting CLOCK_SLEW_PS]
if {![string is double -strict $slew_limit]} {
  error "clock slew limit (CLOCK_SLEW_PS) '$slew_limit' is not a number of ps"
}

# A summary left by an earlier run must not stand in for this one, so it
# goes before anything can fail and is written again only at the end.
set summary_file $checks/clock_skew_$corner.summary
file delete $summary_file

require_file $database "database (DB)"
require_file $schedule_file "skew schedule (SCHEDULE)"
if {$spef ne ""} {
  require_file $spef "parasitics (SPEF)"
}

# skew schedule

# The schedule is evaluated in a safe interpreter that knows schedule_entry
# alone, so any other command in it stops the check.
proc schedule_entry {name args} {
  global entries
  if {[llength $args] % 2} {
    error "schedule entry $name: options come in pairs"
  }
  if {[dict exists $entries $name]} {
    error "schedule entry $name is given twice"
  }
  foreach {option value} $args {
    if {$option ni {-sinks -path -offset -reason}} {
      error "schedule entry $name: unknown option $option"
    }
  }
  foreach option {-sinks -path -offset -reason} {
    if {![dict exists $args $option] || [string trim [dict get $args $option]] eq ""} {
      error "schedule entry $name: $option is missing or empty"
    }
  }
  if {![string is double -strict [dict get $args -offset]]} {
    error "schedule entry $name: offset '[dict get $args -offset]' is not a number of ps"
  }
  dict set entries $name $args
}

proc read_schedule {path} {
  global entries
  set entries {}
  set reader [interp create -safe]
  interp alias $reader schedule_entry {} schedule_entry
  set channel [open $path]
  set text [read $channel]
  close $channel
  set failed [catch {$reader eval $text} message]
  interp delete $reader
  if {$failed} {
    error "$path is not a skew schedule: $message"
  }
  return $entries
}

set schedule [read_schedule $schedule_file]
if {![dict size $schedule]} {
  error "$schedule_file has no schedule_entry"
}
set scheduled {}
dict for {name options} $schedule {
  foreach sink [dict get $options -sinks] {
    if {[dict exists $scheduled $sink]} {
      error "$sink is in schedule entries [dict get $scheduled $sink] and $name"
    }
    dict set scheduled $sink $name
  }
}

# design at one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
set libraries [setting [dict get $corner_libs $corner]]
if {$libraries eq "" || [setting MACRO_LIBS] eq ""} {
  error "[dict get $corner_libs $corner] or MACRO_LIBS is empty"
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database

dict for {name options} $schedule {
  foreach sink [dict get $options -sinks] {
    if {[sta::find_pin $sink] eq "NULL"} {
      error "schedule entry $name: no pin $sink in $database"
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
sta::worst_slack_cmd max

# clock arrivals

# Late arrival in ps of each clock's rising edge at a rising pin, from the
# clock's port. A tag that is not a propagated clock is left out, so an
# ideal clock reaches no sink.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set edge [[sta::find_clock $clock] time rise]
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc clock_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Spare flops have their clock on a spare tie net until a change takes them,
# so those are left out by name. A spare that a change has clocked counts.
set flop_cells {}
set macro_cells {}
foreach cell [all_registers -cells] {
  if {[string match $::env(SPARE_PREFIX)* [get_full_name $cell]]
      && [string match $::env(SPARE_PREFIX)*_low_* [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]]} {
    continue
  }
  if {[get_property $cell is_memory]} {
    lappend macro_cells $cell
  } else {
    lappend flop_cells $cell
  }
}
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]

# sink name -> {kind flop|macro|gate arrivals {clock ps ...}}
set sinks {}
set unclocked {}
foreach kind {flop macro gate} cells [list $flop_cells $macro_cells $gate_cells] {
  if {![llength $cells]} {
    error "no $kind cells in $database"
  }
  foreach cell $cells {
    set pins [clock_inputs $cell]
    if {![llength $pins]} {
      lappend unclocked [get_full_name $cell]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set arrivals [clock_arrivals $pin]
      if {![dict size $arrivals]} {
        lappend unclocked $name
        continue
      }
      dict set sinks $name [list kind $kind arrivals $arrivals]
    }
  }
}

proc arrival {name clock} {
  return [dict get $::sinks $name arrivals $clock]
}

proc sinks_of {clock kinds} {
  set found {}
  dict for {name sink} $::sinks {
    if {[dict get $sink kind] in $kinds && [dict exists $sink arrivals $clock]} {
      lappend found $name
    }
  }
  return $found
}

proc unscheduled {names} {
  set found {}
  foreach name $names {
    if {![dict exists $::scheduled $name]} {
      lappend found $name
    }
  }
  return $found
}

proc mean_arrival {names clock} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [arrival $name $clock]}]
  }
  return [expr {$sum / [llength $names]}]
}

# {latest earliest} of a group of sinks, each as {name arrival}
proc extremes {names clock} {
  set ranked [lsort -real -index 1 [lmap name $names {list $name [arrival $name $clock]}]]
  return [list [lindex $ranked end] [lindex $ranked 0]]
}

# limits
set results {}
set failures 0
proc result {passed line} {
  global results failures
  if {!$passed} {
    incr failures
  }
  lappend results "[expr {$passed ? "PASS" : "FAIL"}] $line"
  return $passed
}

# summary for the schedule document, one record a line, tab separated
set summary {}
proc summary_line {args} {
  lappend ::summary [join [lmap field $args {regsub -all {\s+} [string trim $field] " "}] \t]
}

proc arrival_figures {names clock} {
  lassign [extremes $names $clock] high low
  return [list [llength $names] [format %.1f [mean_arrival $names $clock]] [format %.1f [lindex $low 1]] \
    [format %.1f [lindex $high 1]] [format %.1f [expr {[lindex $high 1] - [lindex $low 1]}]]]
}

set core_sinks [sinks_of core_clk {flop macro gate}]
set core_flops [sinks_of core_clk flop]
set unscheduled [unscheduled $core_flops]
if {![llength $core_sinks] || ![llength $unscheduled]} {
  error "core_clk reaches [llength $core_sinks] sinks and [llength $unscheduled] unscheduled flops"
}

lassign [lindex [extremes $core_sinks core_clk] 0] latest_name latest
set counts [lmap kind {flop macro gate} {llength [sinks_of core_clk $kind]}]
result [expr {$latest <= 350.0}] [format "insertion delay %.1f ps, at most 350, at %s (%d flops, %d macro pins, %d gates)" \
  $latest $latest_name {*}$counts]

if {[llength $unclocked]} {
  result 0 "flops, macros and gates without a propagated clock [llength $unclocked], first [lindex $unclocked 0]"
}

set mean [mean_arrival $unscheduled core_clk]
lassign [extremes $unscheduled core_clk] high low
set spread [expr {[lindex $high 1] - [lindex $low 1]}]
result [expr {$spread <= 80.0}] [format "unscheduled flop skew %.1f ps, at most 80, latest %s %.1f, earliest %s %.1f, mean %.1f over %d flops" \
  $spread {*}$high {*}$low $mean [llength $unscheduled]]

# port registers

# A register is on a port path when an input port reaches its D through
# logic alone, or its output reaches an output port. Ports held by case
# analysis reach nothing.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach clock {core_clk adc_clk hclk} {
  set own [unscheduled [sinks_of $clock flop]]
  set members {}
  foreach name [sinks_of $clock flop] {
    if {[dict exists $port_registers [file dirname $name]]} {
      lappend members $name
    }
  }
  if {![llength $own] || ![llength $members]} {
    error "$clock has [llength $own] flops and [llength $members] port registers"
  }
  summary_line arrivals $clock unscheduled {*}[arrival_figures $own $clock]
  summary_line arrivals $clock port {*}[arrival_figures $members $clock]
  set clock_mean [mean_arrival $own $clock]
  set worst_name ""
  set worst -1.0
  foreach name $members {
    set off [expr {abs([arrival $name $clock] - $clock_mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_name $name
    }
  }
  result [expr {$worst <= 30.0}] [format "port registers on %s %.1f ps from the mean %.1f, at most 30, at %s (%d registers)" \
    $clock $worst $clock_mean $worst_name [llength $members]]
}

# scheduled offsets
dict for {name options} $schedule {
  set members [dict get $options -sinks]
  set planned [dict get $options -offset]
  summary_line sinks $name $members
  summary_line path $name [dict get $options -path]
  summary_line reason $name [dict get $options -reason]
  set missing {}
  foreach sink $members {
    if {![dict exists $sinks $sink arrivals core_clk]} {
      lappend missing $sink
    }
  }
  if {[llength $missing]} {
    result 0 "offset $name: core_clk does not reach [join $missing {, }]"
    summary_line entry $name $planned none [llength $members] FAIL
    continue
  }
  set offset [expr {[mean_arrival $members core_clk] - $mean}]
  set miss [expr {$offset - $planned}]
  lassign [extremes $members core_clk] high low
  set spread [format "%d sinks, %s %.1f to %s %.1f" [llength $members] {*}$low {*}$high]
  if {[llength $members] == 1} {
    set spread [format "sink %s %.1f" {*}$low]
  }
  set passed [result [expr {abs($miss) <= 20.0}] [format "offset %s %.1f ps against %g planned, off by %.1f, at most 20 (%s)" \
    $name $offset $planned $miss $spread]]
  summary_line entry $name $planned [format %.1f $offset] [llength $members] [expr {$passed ? "PASS" : "FAIL"}]
}

# clock slew

# Every input on a clock network counts, tree buffers and gates as well as
# the register and macro clock pins. The limit applies at TT, and the other
# corners report their figure.
set slews [clock_input_slews]
set over [llength [lmap row $slews {expr {[lindex $row 0] > $slew_limit ? $row : [continue]}}]]
set line [format "clock slew %.1f ps at %s, at most %g at TT (%d of %d clock inputs above)" \
  {*}[lrange [lindex $slews 0] 0 1] $slew_limit $over [llength $slews]]
set notes {}
if {$corner eq "typical"} {
  result [expr {!$over}] $line
} else {
  lappend notes "NOTE $line, judged at the typical corner only"
}
dict for {kind worst} [worst_by_kind $slews] {
  lappend notes [format "NOTE clock slew of %s inputs %.1f ps at %s" $kind {*}$worst]
}
foreach row [lrange $slews 0 9] {
  if {[lindex $row 0] > $slew_limit} {
    lappend notes [format "NOTE clock slew %.1f ps at %s, %s input" {*}$row]
  }
}

# report
file mkdir $checks
set report_file $checks/clock_skew_$corner.txt
set out [open $report_file w]
puts $out "clock skew, corner $corner, $database, $parasitics"
puts $out "late arrival of the rising edge from the clock port, offsets from the mean of unscheduled core_clk flops"
puts $out [join [concat $results $notes] \n]
puts $out "[expr {[llength $results] - $failures}] passed, $failures failed"
close $out
puts [exec cat $report_file]

# summary, written whole or not at all
set records $summary
set summary {}
summary_line format clock_skew 1
summary_line corner $corner
summary_line database $database [string range [lindex [exec sha256sum $database] 0] 0 11]
summary_line schedule $schedule_file [string range [lindex [exec sha256sum $schedule_file] 0] 0 11]
if {$spef ne ""} {
  summary_line parasitics spef $spef
} else {
  summary_line parasitics placement -
}
lappend summary {*}$records
summary_line end
set out [open $summary_file.new w]
puts $out [join $summary \n]
close $out
file rename -force $summary_file.new $summary_file

if {$failures} {
  puts "clock skew: $failures of [llength $results] limits missed at the $corner corner, see $report_file"
  exit 1
}
