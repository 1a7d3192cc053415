source flow/load.tcl
read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill and decap go in ahead of the router, which then routes around their
# metal, since decap added after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(REPORTS)/droute_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

# The kit has no antenna rules, and check_antennas still ran for over half
# an hour on one thread here; sign-off's antenna check covers it.

report_design_area
write_db $::env(DROUTE_DB)
