set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
read_db $::env(POSTCTS_SETUP_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# hold at both corners, keeping setup at the slow one
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/postcts_hold.txt
write_db $::env(POSTCTS_DB)
