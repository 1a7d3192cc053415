set figures_file $::env(ECO_FIGURES)
file delete $figures_file

source flow/load.tcl
read_db $::env(ECO_HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The nets that the repair changes lose their parasitics from the SPEF. With
# no estimate set, OpenROAD then times them by wire load models, which count
# no wire (EST-0027): in run R25 the repair read +5.7 ps at the start
# check's gate where the next extraction read -21.3 ps. Placement estimates
# are therefore set first and the SPEF read over them, so that the repair
# judges each change by its estimated wires.
estimate_parasitics -placement

# The round's parasitics predate the hold session, so the nets that it split
# keep their old wires here, and the pins that it moved to new nets are not
# reported one by one. Those nets lie on short paths. They are read on both
# sides of the constraints, as in the hold session.
suppress_message STA 1651
read_spef $::env(ECO_INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(ECO_INPUT_SPEF)
report_worst_slack -max

source flow/eco_nets.tcl
set before [net_snapshot $block]
set kept [keep_in_place $block [split $::env(ECO_KEEP)] [ord::microns_to_dbu $::env(ECO_KEEP_MARGIN_UM)]]
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Setup is repaired at the slow corner alone, as after the tree, where the
# repair took over ten times as long with two corners loaded. With
# ECO_SETUP_BUFFER_MOVES at 0 the repair neither inserts nor removes
# buffers: flow/eco_rounds.py repeats a session that way when OpenROAD
# stopped it with RSZ-0074.
set buffer_moves $::env(ECO_SETUP_BUFFER_MOVES)
if {$buffer_moves ni {0 1}} {
  utl::error FLW 325 "ECO_SETUP_BUFFER_MOVES is '$buffer_moves', neither 0 nor 1."
}
set buffer_args [expr {$buffer_moves ? {} : {-skip_buffering -skip_buffer_removal}}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_gate_cloning -max_utilization $::env(MAX_UTILIZATION_PCT) \
  {*}$buffer_args
restore_kept_masters $kept
detailed_placement
release_kept $kept
set cells_after [llength [$block getInsts]]
set changed [unroute_changed $block $before]
incr changed [unroute_pins $block [split $::env(ECO_UNROUTE)]]
global_route -end_incremental

# nets without wires, changed in either session
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "$unrouted nets to route again"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set drc_report [file dirname $figures_file]/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
report_design_area
write_db $::env(ECO_OUTPUT_DB)

# router markers left, one "violation type" line each
if {![file exists $drc_report]} {
  utl::error FLW 160 "The router wrote no marker report $drc_report."
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set out [open $figures_file w]
puts $out [join {format eco_setup 1} \t]
puts $out [join [list input $::env(ECO_HOLD_DB) $::env(ECO_INPUT_SPEF)] \t]
puts $out [join [list output $::env(ECO_OUTPUT_DB)] \t]
puts $out [join [list cells $cells_before $cells_after] \t]
puts $out [join [list changed $changed] \t]
puts $out [join [list routed $unrouted] \t]
puts $out [join [list markers $markers] \t]
puts $out [join [list kept [dict size [lindex $kept 0]]] \t]
puts $out [join [list buffer_moves $buffer_moves] \t]
puts $out end
close $out
