set figures_file $::env(ECO_FIGURES)
file delete $figures_file

set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the round's extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Pins, cells and places before the edits. The cell and pin names catch a
# resized cell and a pin swap, which leave every place as it was.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
  }]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# The functional constraints hold scan_en and test_mode at 0, and the repair
# leaves a constant net alone, so both are freed for the electrical repair.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
set_case_analysis 0 $test_ports

# hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

# Hold along the scan chains, only after the round's checks found a miss in
# shift mode. The flops select their scan inputs on the functional clocks,
# which give the same hold checks as the shift clocks within one clock.
set shift_hold $::env(ECO_SHIFT_HOLD)
if {$shift_hold} {
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  unset_case_analysis $scan_enables
  set_case_analysis 0 [get_ports scan_en]
}

# setup, at the few paths left
repair_timing -setup -setup_margin 0 -skip_gate_cloning -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
set cells_after [llength [$block getInsts]]

# Nets whose pins changed or moved lose their wires, so the router takes
# them up again.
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
puts "$changed nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set drc_report [file dirname $figures_file]/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
report_design_area
write_db $::env(ECO_OUTPUT_DB)

# router markers left, one "violation type" line each
if {![file exists $drc_report]} {
  utl::error FLW 160 "The router wrote no marker report $drc_report."
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set out [open $figures_file w]
puts $out [join {format eco_repair 1} \t]
puts $out [join [list input $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SPEF)] \t]
puts $out [join [list output $::env(ECO_OUTPUT_DB)] \t]
puts $out [join [list cells $cells_before $cells_after] \t]
puts $out [join [list shift_hold $shift_hold] \t]
puts $out [join [list routed $changed] \t]
puts $out [join [list markers $markers] \t]
puts $out end
close $out
