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

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name adc_clk -period 1000 [get_ports adc_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks adc_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off and every reset synchronizer in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# samples, west edge
set samples [get_ports {adc_valid adc_data_a* adc_data_b*}]
set_input_delay {*}[at_mean_arrival adc_clk] -max 450 $samples
set_input_delay {*}[at_mean_arrival adc_clk] -min 0 $samples

# decision stream, north edge
set decision_in [get_ports {dec_valid dec_kind dec_last dec_data*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 445 $decision_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $decision_in
set_output_delay {*}[at_mean_arrival core_clk] -max 445 [get_ports dec_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports dec_ready]

# detector, east edge
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports det_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports det_ready]
set detector_out [get_ports {det_valid det_last det_data*}]
set_output_delay {*}[at_mean_arrival core_clk] -max 400 $detector_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $detector_out

# AHB-Lite and interrupt, south edge
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}[at_mean_arrival hclk] -max 2200 $ahb_in
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}[at_mean_arrival hclk] -max 2200 $ahb_out
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_out

# scan ports, each on its chain's clock
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}[at_mean_arrival core_clk] 0 $core_in
set_input_delay {*}[at_mean_arrival adc_clk] 0 [get_ports {scan_in[16]}]
set_input_delay {*}[at_mean_arrival hclk] 0 [get_ports {scan_in[17]}]
set_output_delay {*}[at_mean_arrival core_clk] 0 $core_out
set_output_delay {*}[at_mean_arrival adc_clk] 0 [get_ports {scan_out[16]}]
set_output_delay {*}[at_mean_arrival hclk] 0 [get_ports {scan_out[17]}]

# The scan ports carry nothing while scan_en is low, so in this mode they
# are only bounded by one cycle of their chain's clock.
set_max_delay 889 -from $core_in
set_max_delay 889 -to $core_out
set_max_delay 1000 -from [get_ports {scan_in[16]}]
set_max_delay 1000 -to [get_ports {scan_out[16]}]
set_max_delay 4000 -from [get_ports {scan_in[17]}]
set_max_delay 4000 -to [get_ports {scan_out[17]}]

# crossings

# The preset and clear arcs of the reset synchronizers are timed, which
# OpenSTA does only when asked, so that the bounds on the resets and on the
# crossings reach through them.
set sta_preset_clear_arcs_enabled 1

# Every crossing ends in the first stage of a synchronizer or on data that a
# synchronized toggle qualifies. Each is bounded by one core_clk cycle,
# the shortest period, and has no hold relation.
set first_stages [data_pins [registers *u_*sync*.stage1*]]
set reset_clears [get_pins */RESETN]

# The capture FIFO's Gray write pointer and the late start, gap and overflow
# flags enter core_clk through two-flop synchronizers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks adc_clk] -to $first_stages
set_false_path -hold -from [get_clocks adc_clk] -to $first_stages

# The Gray read pointer and the capture arm enter adc_clk, and the command
# acknowledge, start accept and status toggles enter hclk, through two-flop
# synchronizers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The command request and status acknowledge toggles enter core_clk through
# two-flop synchronizers.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to $first_stages
set_false_path -hold -from [get_clocks hclk] -to $first_stages

# A FIFO entry is read only after the synchronized write pointer has passed
# it, so it has been still for two core_clk cycles.
set fifo_entries [registers *u_capture_fifo.entries*]
set_max_delay 889 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# The capture length is held by the core while the arm is high and is taken
# on the synchronized rise of the arm.
set capture_length [registers *u_capture_control.cycles_left*]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $capture_length
set_false_path -hold -from [get_clocks core_clk] -to $capture_length

# Command fields and tap data stay still in the register file from the
# request toggle until the acknowledge, and the bridge takes them once the
# toggle has been synchronized.
set command_fields [registers *u_host_bridge.*]
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to $command_fields
set_false_path -hold -from [get_clocks hclk] -to $command_fields

# Responses, errors and status stay still in the bridge from their toggle
# until the register file has seen it synchronized.
set host_fields [registers *u_register_file.*]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $host_fields
set_false_path -hold -from [get_clocks core_clk] -to $host_fields

# The synchronized core reset clears the host side's link synchronizer and
# the host side's reset clears the core side's, each asynchronously and each
# released on its own clock.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $reset_clears
set_false_path -hold -from [get_clocks core_clk] -to $reset_clears
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to $reset_clears
set_false_path -hold -from [get_clocks hclk] -to $reset_clears

# With the clear arcs timed, a path from one clock's synchronizer through the
# other clock's synchronizer clear reaches that synchronizer's second stage
# and the plain stage behind it. Such a path has no clock relation, because
# a synchronizer output falls only through its own clear, and it is bounded
# like the crossings above.
set host_clear_stages [data_pins [concat [registers *u_core_reset_in_host.stage2*] [registers *u_core_reset_in_host_stages.*]]]
set core_clear_stages [data_pins [concat [registers *u_host_link_in_core.stage2*] [registers *u_host_reset_edge.*]]]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $host_clear_stages
set_false_path -hold -from [get_clocks core_clk] -to $host_clear_stages
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to $core_clear_stages
set_false_path -hold -from [get_clocks hclk] -to $core_clear_stages

# Resets, each timed from its own clock. core_rst_n and adc_rst_n have no
# budget, and their delay counts from the clock edge at the port, so that
# the bounds below hold from the pin, also to an output whose budget counts
# from the clock's mean arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock adc_clk 0 [get_ports adc_rst_n]
set_input_delay {*}[at_mean_arrival hclk] -max 2200 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]

# Each reset asserts asynchronously and is released through a two-flop reset
# synchronizer in every domain that it reaches, so it has no hold relation
# and is bounded to one core_clk cycle past its own budget.
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]
set_max_delay 3089 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# hresetn reaches hreadyout and hresp through a synchronizer's clear and
# logic alone. Each output carries the AHB budget of 2,200 ps, which a
# bound of 3,089 ps would charge on top of the input's, so this bound adds
# it back: both outputs must change within 3,089 ps of the hclk edge, as
# every other endpoint of hresetn.
set_max_delay 5289 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
