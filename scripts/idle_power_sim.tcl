source scripts/check_procs.tcl

set window [setting WINDOW]
set vcd [setting VCD]
set scope [setting VCD_SCOPE]
set database [setting POWER_DB]
set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
if {$window eq "" || $scope eq ""} {
  error "WINDOW or VCD_SCOPE is empty"
}
require_file $vcd "activity (VCD)"
if {$database ne ""} {
  require_file $database "database (POWER_DB)"
} else {
  require_file $netlist "netlist (POWER_NETLIST)"
}
if {$spef ne ""} {
  require_file $spef "parasitics (POWER_SPEF)"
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
if {$database ne ""} {
  read_db $database
  set design $database
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::env(TOP)
  set design $netlist
}
read_sdc $::env(SDC_FUNC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} elseif {$database ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
} else {
  set parasitics "pin loads only, no wires"
}

# activity of the window
read_vcd -scope $scope $vcd

# Every connected pin of a standard cell or macro is counted. A pin that the
# trace did not reach keeps the activity that OpenSTA propagates to it.
set annotated 0
set toggling 0
set pins 0
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
      incr annotated
      if {$density > 0.0} {
        incr toggling
      }
    }
  }
}
if {!$pins} {
  error "$design has no cell pins"
}

# Clock-gate outputs against the trace. OpenSTA derives the activity of
# some gated clocks itself and ignores the VCD there unless the clock is
# stopped, so each output is compared with the transitions that the trace
# holds for it.
set gate_file [setting GATE_ACTIVITY]
require_file $gate_file "clock-gate activity (GATE_ACTIVITY)"
set stream [open $gate_file]
set gate_lines [split [string trim [read $stream]] \n]
close $stream
set gates {}
set below 0
set above 0
set worst {"" 0.0 0.0}
foreach line $gate_lines {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "$gate_file: cannot read '$line'"
  }
  lassign $line cell trace
  set sta_density [lindex [get_property [get_pins $cell/GCLK] activity] 0]
  set difference [expr {abs($sta_density - $trace)}]
  if {$difference > 0.01 * $trace + 1e6} {
    puts [format "gate %s: trace %.3f GHz, OpenSTA %.3f GHz" $cell [expr {0.5e-9 * $trace}] [expr {0.5e-9 * $sta_density}]]
    if {$sta_density < $trace} {
      incr below
    } else {
      incr above
    }
  }
  if {$difference > abs([lindex $worst 2] - [lindex $worst 1])} {
    set worst [list $cell $trace $sta_density]
  }
  if {[string match "u_gate_*.u_cell" $cell]} {
    lappend gates [lindex [split $cell .] 0] [format %.3f [expr {0.5e-9 * $trace}]]
  }
}
if {![llength $gates]} {
  error "no unit clock gate (u_gate_*.u_cell) in $gate_file"
}

# {sequential combinational clock cells macros} in mW, pads left out
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set figures [lmap value [list [lindex $groups 7] [lindex $groups 11] [lindex $groups 15] [expr {$total - $macro - $pad}] $macro] {
  expr {1e3 * $value}
}]

report_power
puts "SETTING power at the typical corner from $design, $parasitics, activity read from the VCD under $scope"
puts "GATES $window $gates"
puts [format "GATE CHECK %s %d gates, %d below the trace, %d above it, largest difference at %s: trace %.3f GHz, OpenSTA %.3f GHz" \
  $window [llength $gate_lines] $below $above [expr {[lindex $worst 0] eq "" ? "none" : [lindex $worst 0]}] \
  [expr {0.5e-9 * [lindex $worst 1]}] [expr {0.5e-9 * [lindex $worst 2]}]]
puts [format "POWER %s sequential %.4f combinational %.4f clock %.4f cells %.4f macros %.4f mW, %d of %d pins annotated, %d toggling" \
  $window {*}$figures $annotated $pins $toggling]
