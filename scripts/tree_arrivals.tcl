# Clock arrivals below each tree buffer of some branches, at SS with
# parasitics estimated from placement: for each buffer its input arrival and
# the mean, earliest and latest of the flops below it. Used for the record of
# trials T6 and T7:
#   make tcl SCRIPT=scripts/tree_arrivals.tcl DB=build/cts/limequat_srt_tree.odb \
#     BRANCHES="u_gate_second.u_cell" DEPTH=4
set ::env(CORNERS) slow
source flow/load_corners.tcl
source flow/clock_procs.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
source flow/skew_schedule.tcl
estimate_parasitics -placement
proc walk {net depth} {
  set out {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set m [[$inst getMaster] getName]
    if {[string match BUF* $m] || [string match ICG* $m]} {
      set o [[$inst findITerm [expr {[string match ICG* $m] ? "GCLK" : "Y"}]] getNet]
      set fl [lmap it [flops_below $o 0] {lindex $it 0}]
      set ar [lmap it $fl {iterm_arrival $it}]
      if {[llength $ar]} {
        set bb [$inst getBBox]
        puts [format "%s%-40s %-22s in %6.1f flops %4d mean %6.1f min %6.1f max %6.1f at %.0f,%.0f fanout %d" [string repeat "  " $depth] [$inst getName] $m \
          [iterm_arrival $iterm] [llength $ar] [mean $ar] [tcl::mathfunc::min {*}$ar] [tcl::mathfunc::max {*}$ar] \
          [expr {[$bb xMin]/1000.0}] [expr {[$bb yMin]/1000.0}] [llength [load_iterms $o]]]
      }
      if {$depth < $::env(DEPTH)} { walk $o [expr {$depth+1}] }
    }
  }
}
update_arrivals
foreach name $::env(BRANCHES) {
  set inst [$block findInst $name]
  set m [[$inst getMaster] getName]
  set o [[$inst findITerm [expr {[string match ICG* $m] ? "GCLK" : "Y"}]] getNet]
  puts "== $name"
  walk $o 0
}
