set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
read_db $::env(DROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the routed design's extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# pins and places before the edits
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getInst] getLocation]
  }]]
}

remove_fillers
global_route -start_incremental

# The functional constraints hold scan_en at 0, so its tree is freed for the
# electrical repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -max_utilization $::env(MAX_UTILIZATION_PCT)
set_case_analysis 0 [get_ports scan_en]

# hold at both corners, then setup, at the scan inputs and the few paths left
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
repair_timing -setup -setup_margin 0 -skip_gate_cloning -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement

# Nets whose pins changed or moved lose their wires, so the router takes
# them up again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getInst] getLocation]
  }]]
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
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
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
report_design_area
write_db $::env(ECO_DB)
