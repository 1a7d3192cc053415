set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 120 "No macro named $pattern."
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc pin_at {name layer x y} {
  if {$layer eq $::env(PIN_LAYER_VERTICAL)} {
    set size {0.024 0.48}
  } else {
    set size {0.48 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# core clock and reset at the center of the south edge
set center [expr {$die_w / 2}]
pin_at core_clk $vertical $center 0
pin_at core_rst_n $vertical [expr {$center + 1.0}] 0

# Scan ports are spread along the south edge, each chain's input left of its
# output, so that a chain can climb one half of its slice and come back down
# the other. The adc_clk chain starts at the west end.
set pitch [expr {$die_w / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  pin_at scan_in\[$chain\] $vertical [expr {($chain + 0.3) * $pitch}] 0
  pin_at scan_out\[$chain\] $vertical [expr {($chain + 0.7) * $pitch}] 0
}
pin_at scan_in\[16\] $vertical 1.5 0
pin_at scan_out\[16\] $vertical 2.5 0

# samples, west edge, centered on the sample window
set bottom [lindex [macro_box *u_window_b1.u_macro] 1]
set top [lindex [macro_box *u_window_b0.u_macro] 3]
set middle [expr {($bottom + $top) / 2}]
set_io_pin_constraint -region left:[expr {$middle - 12}]-[expr {$middle + 12}] \
  -pin_names [ports {adc_clk|adc_rst_n|adc_valid|adc_data_a|adc_data_b}]

# decision stream, north edge, between the decision pairs
set west [lindex [macro_box *u_neighbor*1.u_macro] 2]
set east [lindex [macro_box *u_previous*0.u_macro] 0]
set_io_pin_constraint -region top:[expr {$west + 2}]-[expr {$east - 2}] \
  -pin_names [ports {dec_valid|dec_ready|dec_kind|dec_last|dec_data}]

# detector, east edge, center
set_io_pin_constraint -region right:[expr {$die_h / 2 - 10}]-[expr {$die_h / 2 + 10}] \
  -pin_names [ports {det_valid|det_ready|det_last|det_data}]

# AHB-Lite and the hclk chain, south edge, east of the tap store by the register file
set west [expr {[lindex [macro_box *u_tap_ram.u_macro] 2] + 2}]
set east [expr {min($west + 60, $die_w - 2)}]
pin_at scan_in\[17\] $vertical [expr {$east - 1.0}] 0
pin_at scan_out\[17\] $vertical $east 0
set_io_pin_constraint -region bottom:$west-[expr {$east - 2}] \
  -pin_names [ports {hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hready|hwdata|hreadyout|hresp|hrdata|irq}]

# test controls beside the core clock
set_io_pin_constraint -region bottom:[expr {$center - 10}]-[expr {$center - 2}] \
  -pin_names [ports {test_mode|scan_en}]

place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks
