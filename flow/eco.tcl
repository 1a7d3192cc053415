source flow/load.tcl
read_db $::env(DROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# timing on extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_wns
report_tns

# Setup repair by sizing only, so that no cell moves and the wires stay;
# the router then mends the pins of resized cells.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.txt
write_db $::env(ECO_DB)
