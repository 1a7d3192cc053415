source flow/load.tcl
read_db $::env(FLOORPLAN_DB)

# The flow stops on a constraint that names nothing or on any finding of
# check_setup, such as an unconstrained endpoint.
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set messages [utl::teeStringEnd]
if {[regexp {not found} $messages]} {
  utl::error FLW 140 "The constraints name objects that do not exist."
}
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
puts $findings
if {[string trim $findings] ne ""} {
  utl::error FLW 141 "check_setup does not pass."
}

# Every net is held to 32 loads here, because timing-driven placement takes
# out the synthesis buffers and rebuilds their trees with up to 127 loads a
# buffer, and such a net broke the slew limit after routing.
set_max_fanout 32 [current_design]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# ports behind buffers
buffer_ports

# pins follow a first placement of the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl

# global placement
set options {}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
if {$::env(PLACE_TIMING)} {
  lappend options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# scan chains by placement
source flow/scan_stitch.tcl

# spare clusters in free sites, ahead of the repairs and the clock tree
source flow/spares.tcl

# electrical repair
# The functional constraints hold scan_en at 0, so repair would take it for a
# constant and leave its 7,500 pins on one net. It is freed for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement

# setup repair on the legal placement, by sizing, Vt swaps and buffering,
# then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
optimize_mirroring
check_placement -verbose

# every new cell on the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# check_power_grid passes a cell whose supply pin is on no net at all
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 150 "$loose supply pins are on no net."
}

estimate_parasitics -placement
report_design_area
report_wns
report_tns
write_db $::env(PLACED_DB)
