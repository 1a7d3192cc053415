source flow/load.tcl
read_db $::env(SCANHOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# global route with the platform's even layer adjustment
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose

# Setup again on routed estimates at the slow corner. The whole global
# route is then made again in a session of its own (groute_final.tcl): the
# incremental router stopped with GRT-0229 (an edge usage of 65535) during
# repair, and a second route in this session, after the repair's
# incremental routes, gave one via more in one of two clean builds of the
# same placement.
estimate_parasitics -global_routing
if {$::env(GROUTE_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT)
  detailed_placement
}
check_placement -verbose
write_db $::env(GROUTE_REPAIRED_DB)

