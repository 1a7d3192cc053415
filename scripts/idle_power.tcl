source scripts/check_procs.tcl

set database [setting DB]
set spef [setting SPEF]
set checks [setting CHECKS_DIR $::env(BUILD_DIR)/checks]
require_file $database "database (DB)"
if {$spef ne ""} {
  require_file $spef "parasitics (SPEF)"
}

# design at the typical corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
if {[setting TYPICAL_LIBS] eq "" || [setting MACRO_LIBS] eq ""} {
  error "TYPICAL_LIBS or MACRO_LIBS is empty"
}
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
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

# unit gates and what they clock
set unit_gates [lsort [lmap cell [get_cells -filter "ref_name =~ ICG*" u_gate_*.u_cell] {get_full_name $cell}]]
if {![llength $unit_gates]} {
  error "no unit clock gate (u_gate_*.u_cell) in $database"
}
set closed_gates [lsort [setting IDLE_GATES $unit_gates]]
foreach gate $closed_gates {
  if {$gate ni $unit_gates} {
    error "$gate is not a unit clock gate, which are $unit_gates"
  }
}
set open_gates {}
foreach gate $unit_gates {
  if {$gate ni $closed_gates} {
    lappend open_gates $gate
  }
}

proc is_clock_repeater {cell} {
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}]
}

# Output pins of the clock network below a pin, through buffers, inverters
# and further clock gates, and the clock pins of the flops and macros at its
# ends.
proc clock_fanout {pin} {
  set drivers [list $pin]
  set sinks {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -of_objects $driver]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      if {[is_clock_repeater $cell]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend drivers $output
          lappend queue $output
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $drivers $sinks]
}

set gated_drivers {}
set gated_sinks {}
foreach gate $closed_gates {
  lassign [clock_fanout [get_pins $gate/GCLK]] drivers sinks
  if {![llength $sinks]} {
    error "$gate clocks nothing"
  }
  lappend gated_drivers {*}$drivers
  lappend gated_sinks {*}$sinks
}
set gated_flops {}
set gated_macros {}
set gated_outputs {}
foreach sink $gated_sinks {
  set cell [$sink instance]
  if {[get_property $cell is_memory]} {
    lappend gated_macros $cell
  } else {
    lappend gated_flops $cell
  }
  lappend gated_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set gated_flops [lsort -unique $gated_flops]
set gated_macros [lsort -unique $gated_macros]
set probe_cell [lindex [lsort -index 0 [lmap cell $gated_flops {list [get_full_name $cell] $cell}]] 0 1]
set probe [get_full_name $probe_cell]
set probe_clock [get_pins -of_objects $probe_cell -filter "lib_pin_name == CLK"]

proc density {pin} {
  return [lindex [get_property $pin activity] 0]
}

proc probe_power {} {
  return [expr {1e6 * [lindex [sta::instance_power $::probe_cell [sta::cmd_scene]] 3]}]
}

# {sequential combinational clock cells} in mW, macros and pads left out
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  return [lmap value [list [lindex $groups 7] [lindex $groups 11] [lindex $groups 15] [expr {$total - $macro - $pad}]] {
    expr {1e3 * $value}
  }]
}

# full load

# Functional mode holds the scan and test ports still, and the resets stay
# released. OpenSTA's activity ignores case analysis, so each is set.
set input_activity 0.2
set_power_activity -input -activity $input_activity
set_power_activity -input_ports [get_ports {scan_en test_mode scan_in*}] -density 0 -duty 0
set_power_activity -input_ports [get_ports {core_rst_n adc_rst_n hresetn}] -density 0 -duty 1

# OpenSTA derives a gated clock from its enable's activity, so every enable
# is held open and each gated clock runs at its clock's rate.
set all_gates [get_cells -filter "ref_name =~ ICG*" *]
set_power_activity -pins [get_pins -of_objects $all_gates -filter "lib_pin_name == ENA"] -density 0 -duty 1
set_power_activity -pins [get_pins -of_objects $all_gates -filter "lib_pin_name == SE"] -density 0 -duty 0
set full [cell_power]
set probe_full [probe_power]
set probe_full_density [density $probe_clock]

# Between sectors the closed gates' enables are at 0. Case analysis on such
# an enable crashed OpenSTA's activity propagation on a routed database, so
# the gated clock network and the registers behind it are set still
# directly, which is what a closed gate does.
set_power_activity -pins [get_pins [lmap gate $closed_gates {string cat $gate/ENA}]] -density 0 -duty 0
set_power_activity -pins $gated_drivers -density 0 -duty 0
set_power_activity -pins $gated_outputs -density 0 -duty 0.5
set probe_idle [probe_power]
set probe_idle_density [density $probe_clock]
if {$probe_idle_density > 0.0 || $probe_idle >= $probe_full} {
  error [format "the clock of %s is not stopped between sectors: %.3g transitions/s, %.3f uW against %.3f uW at full load" \
    $probe $probe_idle_density $probe_idle $probe_full]
}
set idle [cell_power]

# flops between sectors by clock
set by_clock {}
foreach clock {core_clk adc_clk hclk} {
  set count 0
  set sum 0.0
  foreach cell [all_registers -clock $clock -cells] {
    if {![get_property $cell is_memory]} {
      incr count
      set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
  }
  lappend by_clock [format "%s %d flops %.3f mW" $clock $count [expr {1e3 * $sum}]]
}

# Every bank gate outside the closed unit gates holds its enable open above,
# as at full load. Closing them as well gives the lower bound, for reference.
set held {}
foreach pin $gated_drivers {
  dict set held [get_full_name $pin] 1
}
set bank_gates {}
foreach cell $all_gates {
  set name [get_full_name $cell]
  if {$name ni $unit_gates && ![dict exists $held $name/GCLK]} {
    lappend bank_gates $cell
  }
}
set bank_drivers {}
set bank_outputs {}
foreach gate $bank_gates {
  lassign [clock_fanout [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] drivers sinks
  lappend bank_drivers {*}$drivers
  foreach sink $sinks {
    lappend bank_outputs {*}[get_pins -of_objects [$sink instance] -filter "direction == output"]
  }
}
if {[llength $bank_gates]} {
  set_power_activity -pins [get_pins -of_objects $bank_gates -filter "lib_pin_name == ENA"] -density 0 -duty 0
  set_power_activity -pins $bank_drivers -density 0 -duty 0
  set_power_activity -pins $bank_outputs -density 0 -duty 0.5
}
set lower [cell_power]

# report
set ratio [expr {100.0 * [lindex $idle 3] / [lindex $full 3]}]
set passed [expr {$ratio <= 15.0}]
set lines {}
lappend lines "idle power estimate, typical corner, $database, $parasitics"
lappend lines [format "activity: data input ports %g transitions per %g ps, scan_en, test_mode and scan_in still at 0, resets still at 1" \
  $input_activity [sta::time_sta_ui [sta::clock_min_period [sta::cmd_mode]]]]
lappend lines "activity: register outputs as OpenSTA propagates them, every clock gate enable held open at full load"
lappend lines [format "between sectors: %s closed (ENA at 0), %d flops and %d macros behind them held still" \
  [join $closed_gates {, }] [llength $gated_flops] [llength $gated_macros]]
if {[llength $open_gates]} {
  lappend lines "between sectors: [join $open_gates {, }] left open"
}
lappend lines "between sectors: the ungated branch with its bank gates open, adc_clk and hclk run as at full load, an upper bound"
lappend lines [format "probe %s: %.3f uW at full load, %.3f uW between sectors" $probe $probe_full $probe_idle]
lappend lines "between sectors, flops by clock: [join $by_clock {, }]"
lappend lines [format "%-16s %10s %14s %8s %14s" "" sequential combinational clock "cells (mW)"]
lappend lines [format "%-16s %10.3f %14.3f %8.3f %14.3f" "full load" {*}$full]
lappend lines [format "%-16s %10.3f %14.3f %8.3f %14.3f" "between sectors" {*}$idle]
lappend lines [format "lower bound with the %d bank gates outside the closed unit gates also closed: %.3f mW, %.1f%% of full load" \
  [llength $bank_gates] [lindex $lower 3] [expr {100.0 * [lindex $lower 3] / [lindex $full 3]}]]
lappend lines [format "%s standard-cell power between sectors %.1f%% of full load, at most 15%% (%.3f of %.3f mW, macros excluded)" \
  [expr {$passed ? "PASS" : "FAIL"}] $ratio [lindex $idle 3] [lindex $full 3]]

file mkdir $checks
set report_file $checks/idle_power.txt
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {!$passed} {
  exit 1
}
