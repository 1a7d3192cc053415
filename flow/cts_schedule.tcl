# macro offsets are scored at the slow and the fast corner, since an offset
# taken from the tree shrinks with the tree's delay
set ::env(CORNERS) "slow fast"
source flow/load_corners.tcl
source flow/clock_procs.tcl
read_db $::env(CTS_TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
source flow/skew_schedule.tcl

# macro clock pins at their offsets
set macro_pins {}
foreach {pin_name net_name} [[odb::dbStringProperty_find $block macro_clock_nets] getValue] {
  lassign [split $pin_name /] inst_name mterm_name
  lappend macro_pins [[$block findInst $inst_name] findITerm $mterm_name] $net_name
}
estimate_parasitics -placement
hang_macro_pins $block $macro_pins $::env(CORNERS)
check_placement -verbose

estimate_parasitics -placement
report_schedule $block
report_clock_arrivals core_clk [scheduled_sinks]
report_clock_slew
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/cts_setup.txt
write_db $::env(CTS_DB)
