source flow/load.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at M1-like resistance, while the tree
# is routed on M5 and above.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# clock tree, from the port to every gate and sink
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets
detailed_placement

# constraints again with the tree, so that port budgets follow its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $::env(REPORTS)/cts_skew.txt
report_clock_min_period >> $::env(REPORTS)/cts_skew.txt

# setup first, then hold at the slow corner on the propagated tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
write_db $::env(CTS_DB)
