source flow/load.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Setup is repaired with the slow corner alone: with two corners loaded the
# repair took over ten times as long.
repair_design -max_utilization $::env(MAX_UTILIZATION_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/postcts_setup.txt
write_db $::env(POSTCTS_SETUP_DB)
