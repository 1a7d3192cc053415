set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
read_db $::env(POSTCTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so scan_en is held at the flops alone, where it selects the chain.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    lappend scan_enables $pin
  }
}
set_case_analysis 1 $scan_enables
estimate_parasitics -placement

# hold along the chains at both corners
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(SCANHOLD_DB)
