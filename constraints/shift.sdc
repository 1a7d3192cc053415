source /opt/signoff/sdc.tcl

# Registers and clock gates by name, whatever clock reaches them.
proc registers {pattern} {
  set found {}
  foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

proc data_pins {cells} {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend found $pin
    }
  }
  return $found
}

# clocks, each shifted at 100 MHz from its own port
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name adc_clk -period 10000 [get_ports adc_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode selects the scan input of every flop, opens every clock gate
# and makes every reset synchronizer transparent.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays take a 10% derate
# and their setup and hold times grow by 10%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
set_timing_derate -cell_check -early 1.10 $macros
set_timing_derate -cell_check -late 1.10 $macros

# ports on adc_clk: samples and the adc_clk chain
set adc_in [get_ports {adc_valid adc_data_a* adc_data_b* scan_in[16]}]
set_input_delay {*}[at_mean_arrival adc_clk] -max 3000 $adc_in
set_input_delay {*}[at_mean_arrival adc_clk] -min 0 $adc_in
set_output_delay {*}[at_mean_arrival adc_clk] -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}[at_mean_arrival adc_clk] -min 0 [get_ports {scan_out[16]}]

# ports on core_clk: decision stream, detector and the core_clk chains
set core_in [get_ports {dec_valid dec_kind dec_last dec_data* det_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 $core_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_in
set core_out [get_ports {dec_ready det_valid det_last det_data*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 3000 $core_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_out

# ports on hclk: AHB-Lite, interrupt and the hclk chain
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata* scan_in[17]}]
set_input_delay {*}[at_mean_arrival hclk] -max 3000 $ahb_in
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata* irq scan_out[17]}]
set_output_delay {*}[at_mean_arrival hclk] -max 3000 $ahb_out
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_out

# crossings

# Every crossing ends in the first stage of a synchronizer or on data that a
# synchronized toggle qualifies. No chain crosses a clock,
# so each needs one shift cycle only and has no hold relation.
set first_stages [data_pins [registers *u_*sync*.stage1*]]
set reset_clears [get_pins */RESETN]

# The capture FIFO's Gray write pointer and the late start, gap and overflow
# flags enter core_clk through two-flop synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks adc_clk] -to $first_stages
set_false_path -hold -from [get_clocks adc_clk] -to $first_stages

# The Gray read pointer and the capture arm enter adc_clk, and the command
# acknowledge, start accept and status toggles enter hclk, through two-flop
# synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The command request and status acknowledge toggles enter core_clk through
# two-flop synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $first_stages
set_false_path -hold -from [get_clocks hclk] -to $first_stages

# A FIFO entry is read only after the synchronized write pointer has passed
# it, so it has been still for two core_clk cycles.
set fifo_entries [registers *u_capture_fifo.entries*]
set_max_delay 10000 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# The capture length is held by the core while the arm is high and is taken
# on the synchronized rise of the arm.
set capture_length [registers *u_capture_control.cycles_left*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $capture_length
set_false_path -hold -from [get_clocks core_clk] -to $capture_length

# Command fields and tap data stay still in the register file from the
# request toggle until the acknowledge, and the bridge takes them once the
# toggle has been synchronized.
set command_fields [registers *u_host_bridge.*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $command_fields
set_false_path -hold -from [get_clocks hclk] -to $command_fields

# Responses, errors and status stay still in the bridge from their toggle
# until the register file has seen it synchronized.
set host_fields [registers *u_register_file.*]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $host_fields
set_false_path -hold -from [get_clocks core_clk] -to $host_fields

# The synchronized core reset clears the host side's link synchronizer and
# the host side's reset clears the core side's, each asynchronously and each
# released on its own clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $reset_clears
set_false_path -hold -from [get_clocks core_clk] -to $reset_clears
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $reset_clears
set_false_path -hold -from [get_clocks hclk] -to $reset_clears

# resets, each timed from its own clock
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival adc_clk] -max 3000 [get_ports adc_rst_n]
set_input_delay {*}[at_mean_arrival adc_clk] -min 0 [get_ports adc_rst_n]
set_input_delay {*}[at_mean_arrival hclk] -max 3000 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]

# The resets stay inactive while a chain shifts and reach every domain through
# transparent synchronizers, so they need one shift cycle only and have no
# hold relation. Their clear arcs are timed as in functional mode.
set resets [get_ports {core_rst_n adc_rst_n hresetn}]
set sta_preset_clear_arcs_enabled 1
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
