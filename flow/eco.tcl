set figures_file $::env(ECO_FIGURES)
file delete $figures_file

set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The port budgets take as reference the register nearest the mean arrival
# under the parasitics at hand, so the round's SPEF is read before the
# constraints and again after them. Read after them alone, the budgets of
# run F8 counted from the wrong register, and the session saw -3.4 ps of
# hold where the checks found -10.2 ps at FF on the decision inputs.
proc read_round_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
  }
}
read_round_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_round_parasitics
report_worst_slack -max
report_worst_slack -min

source flow/eco_nets.tcl
source flow/eco_clock_pads.tcl
set before [net_snapshot $block]
remove_fillers
set kept [keep_in_place $block [split $::env(ECO_KEEP)] [ord::microns_to_dbu $::env(ECO_KEEP_MARGIN_UM)]]
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Clock pads and repeaters at the pins that ECO_CLOCK_PADS and
# ECO_CLOCK_REPEATERS name, in the first round. Both delay the flops behind
# them, whose scan inputs then lose hold, so the session that adds them
# repairs hold along the scan chains as well.
set clock_cells [eco_clock_pads $block $::env(ECO_CLOCK_PADS) $::env(CTS_PAD_BUFFER)]
incr clock_cells [eco_clock_repeaters $block $::env(ECO_CLOCK_REPEATERS) $::env(CTS_HANG_REPEATER)]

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
# shift mode or where clock cells went in. The flops select their scan
# inputs on the functional clocks, which give the same hold checks as the
# shift clocks within one clock.
set shift_hold [expr {$::env(ECO_SHIFT_HOLD) || $clock_cells}]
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

# The setup session reads this database, so the changed nets get their
# global routes here and their detailed routes there.
restore_kept_masters $kept
detailed_placement
release_kept $kept
set cells_after [llength [$block getInsts]]
set changed [unroute_changed $block $before]
global_route -end_incremental
write_db $::env(ECO_HOLD_DB)

set out [open $figures_file w]
puts $out [join {format eco_hold 1} \t]
puts $out [join [list input $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SPEF)] \t]
puts $out [join [list output $::env(ECO_HOLD_DB)] \t]
puts $out [join [list cells $cells_before $cells_after] \t]
puts $out [join [list shift_hold $shift_hold] \t]
puts $out [join [list changed $changed] \t]
puts $out [join [list kept [dict size [lindex $kept 0]]] \t]
puts $out end
close $out
