source flow/load.tcl
read_db $::env(GROUTE_REPAIRED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/groute_congestion_final.rpt -verbose

# The kit has no antenna rules and no diode cell, so check_antennas after
# detailed routing is the only antenna step.

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/groute_hold.txt
write_db $::env(GROUTE_DB)
