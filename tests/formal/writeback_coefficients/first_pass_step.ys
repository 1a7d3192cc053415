read_slang -G EQ_TAPS=3 --top first_pass rtl/first_pass.sv rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/farrow_horner.sv rtl/farrow_lane.sv rtl/magnitude_compare.sv rtl/prefix_adder.sv rtl/first_bit_reader.sv rtl/first_detector.sv rtl/first_equalizer.sv rtl/first_interference.sv rtl/first_phase_writer.sv rtl/first_window_reader.sv rtl/loop_accumulator.sv rtl/loop_filter.sv
delete t:$check
prep -top first_pass
memory_map
opt_clean -purge
dffunmap
expose -evert-dff t:$dff
opt_clean

# the settings registers, which take the coefficients
rename first_pass step
cd step
rename interference_taps.q setting0
rename interference_taps.d setting0_next
rename filter.proportional_select.q setting1
rename filter.proportional_select.d setting1_next
rename filter.integral_select.q setting2
rename filter.integral_select.d setting2_next
rename detector.targets.q setting3
rename detector.targets.d setting3_next
rename equalizer.weight_negative[0].q setting4
rename equalizer.weight_negative[0].d setting4_next
rename equalizer.weight_negative[1].q setting5
rename equalizer.weight_negative[1].d setting5_next
rename equalizer.weight_negative[2].q setting6
rename equalizer.weight_negative[2].d setting6_next
rename equalizer.weight_single[0].q setting7
rename equalizer.weight_single[0].d setting7_next
rename equalizer.weight_single[1].q setting8
rename equalizer.weight_single[1].d setting8_next
rename equalizer.weight_single[2].q setting9
rename equalizer.weight_single[2].d setting9_next
rename equalizer.weight_double[0].q setting10
rename equalizer.weight_double[0].d setting10_next
rename equalizer.weight_double[1].q setting11
rename equalizer.weight_double[1].d setting11_next
rename equalizer.weight_double[2].q setting12
rename equalizer.weight_double[2].d setting12_next
cd ..

# copies for a reset, which share the settings and not the coefficients
copy step reset_step
copy step reset_other
cd reset_other
rename coefficients other_coefficients
add -input coefficients 256
cd ..
cd reset_step
add -input other_coefficients 256
cd ..

# copies for a stopped pass, which share neither
copy step other
cd other
rename setting0 other_setting0
rename setting1 other_setting1
rename setting2 other_setting2
rename setting3 other_setting3
rename setting4 other_setting4
rename setting5 other_setting5
rename setting6 other_setting6
rename setting7 other_setting7
rename setting8 other_setting8
rename setting9 other_setting9
rename setting10 other_setting10
rename setting11 other_setting11
rename setting12 other_setting12
rename coefficients other_coefficients
add -input setting0 30
add -input setting1 16
add -input setting2 16
add -input setting3 12
add -input setting4 5
add -input setting5 5
add -input setting6 5
add -input setting7 5
add -input setting8 5
add -input setting9 5
add -input setting10 5
add -input setting11 5
add -input setting12 5
add -input coefficients 256
cd ..
cd step
add -input other_setting0 30
add -input other_setting1 16
add -input other_setting2 16
add -input other_setting3 12
add -input other_setting4 5
add -input other_setting5 5
add -input other_setting6 5
add -input other_setting7 5
add -input other_setting8 5
add -input other_setting9 5
add -input other_setting10 5
add -input other_setting11 5
add -input other_setting12 5
add -input other_coefficients 256
cd ..
copy step step_rest
copy other other_rest

# the next settings are compared only where the coefficients are equal
delete -output step_rest/setting*_next other_rest/setting*_next reset_step/setting*_next reset_other/setting*_next
miter -equiv -flatten -make_assert step other every
miter -equiv -flatten -make_assert step_rest other_rest rest
miter -equiv -flatten -make_assert reset_step reset_other reset
opt -fast every rest reset

# with the pass stopped, the settings matter nowhere and are taken again from equal coefficients
sat -verify -prove-asserts -set in_running.q 0 -set in_coefficients in_other_coefficients every

# with the pass stopped, differing coefficients reach only the next settings
sat -verify -prove-asserts -set in_running.q 0 rest

# in a reset, differing coefficients reach only the next settings, and the pass stops
sat -verify -prove-asserts -set in_rst 1 reset
sat -verify -prove running.d 0 -set rst 1 step
