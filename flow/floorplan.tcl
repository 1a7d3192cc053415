source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

# die and core, both 1.6 times as wide as tall
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_right [expr {$margin_x + $::env(CORE_WIDTH)}]
set core_top [expr {$margin_y + $::env(CORE_HEIGHT)}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan flops
source flow/scan_replace.tcl

# macros and their keep-outs
source flow/macros.tcl

# taps, also at both ends of every row that a macro cuts
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
source flow/pins.tcl

# power grid
source flow/pdn.tcl

# The platform leaves M8 and M9 without resistance, which the grid check needs.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# tie cells, one for each load, placed with the rest
repair_tie_fanout -separation 0 [lindex [get_lib_pins */$::env(TIE_LO_CELL)/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */$::env(TIE_HI_CELL)/H] 0]
global_connect

report_design_area
write_db $::env(FLOORPLAN_DB)
