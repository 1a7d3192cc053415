read_slang -G EQ_TAPS=3 --top second_pass rtl/second_pass.sv rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/farrow_horner.sv rtl/farrow_lane.sv rtl/magnitude_compare.sv rtl/prefix_adder.sv rtl/smoother.sv rtl/second_position.sv rtl/second_window_stream.sv rtl/second_decision_reader.sv rtl/second_equalizer.sv rtl/second_canceller.sv rtl/output_stage.sv
delete t:$check
prep -top second_pass
memory_map
opt_clean -purge
dffunmap
expose -evert-dff t:$dff
opt_clean

# the settings registers, which take the coefficients
rename second_pass step
cd step
rename target_taps.q setting0
rename target_taps.d setting0_next
rename step_shift.q setting1
rename step_shift.d setting1_next
rename u_canceller.taps[0].q setting2
rename u_canceller.taps[0].d setting2_next
rename u_canceller.taps[1].q setting3
rename u_canceller.taps[1].d setting3_next
rename u_canceller.taps[2].q setting4
rename u_canceller.taps[2].d setting4_next
rename u_equalizer.reader_products[0].tap[0].lane_product[0].partial.negative.q setting5
rename u_equalizer.reader_products[0].tap[0].lane_product[0].partial.negative.d setting5_next
rename u_equalizer.reader_products[0].tap[0].lane_product[0].partial.single.q setting6
rename u_equalizer.reader_products[0].tap[0].lane_product[0].partial.single.d setting6_next
rename u_equalizer.reader_products[0].tap[0].double.q setting7
rename u_equalizer.reader_products[0].tap[0].double.d setting7_next
rename u_equalizer.reader_products[0].tap[1].lane_product[0].partial.negative.q setting8
rename u_equalizer.reader_products[0].tap[1].lane_product[0].partial.negative.d setting8_next
rename u_equalizer.reader_products[0].tap[1].lane_product[0].partial.single.q setting9
rename u_equalizer.reader_products[0].tap[1].lane_product[0].partial.single.d setting9_next
rename u_equalizer.reader_products[0].tap[1].double.q setting10
rename u_equalizer.reader_products[0].tap[1].double.d setting10_next
rename u_equalizer.reader_products[0].tap[2].lane_product[0].partial.negative.q setting11
rename u_equalizer.reader_products[0].tap[2].lane_product[0].partial.negative.d setting11_next
rename u_equalizer.reader_products[0].tap[2].lane_product[0].partial.single.q setting12
rename u_equalizer.reader_products[0].tap[2].lane_product[0].partial.single.d setting12_next
rename u_equalizer.reader_products[0].tap[2].double.q setting13
rename u_equalizer.reader_products[0].tap[2].double.d setting13_next
rename u_equalizer.reader_products[1].tap[0].lane_product[0].partial.negative.q setting14
rename u_equalizer.reader_products[1].tap[0].lane_product[0].partial.negative.d setting14_next
rename u_equalizer.reader_products[1].tap[0].lane_product[0].partial.single.q setting15
rename u_equalizer.reader_products[1].tap[0].lane_product[0].partial.single.d setting15_next
rename u_equalizer.reader_products[1].tap[0].double.q setting16
rename u_equalizer.reader_products[1].tap[0].double.d setting16_next
rename u_equalizer.reader_products[1].tap[1].lane_product[0].partial.negative.q setting17
rename u_equalizer.reader_products[1].tap[1].lane_product[0].partial.negative.d setting17_next
rename u_equalizer.reader_products[1].tap[1].lane_product[0].partial.single.q setting18
rename u_equalizer.reader_products[1].tap[1].lane_product[0].partial.single.d setting18_next
rename u_equalizer.reader_products[1].tap[1].double.q setting19
rename u_equalizer.reader_products[1].tap[1].double.d setting19_next
rename u_equalizer.reader_products[1].tap[2].lane_product[0].partial.negative.q setting20
rename u_equalizer.reader_products[1].tap[2].lane_product[0].partial.negative.d setting20_next
rename u_equalizer.reader_products[1].tap[2].lane_product[0].partial.single.q setting21
rename u_equalizer.reader_products[1].tap[2].lane_product[0].partial.single.d setting21_next
rename u_equalizer.reader_products[1].tap[2].double.q setting22
rename u_equalizer.reader_products[1].tap[2].double.d setting22_next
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
rename setting13 other_setting13
rename setting14 other_setting14
rename setting15 other_setting15
rename setting16 other_setting16
rename setting17 other_setting17
rename setting18 other_setting18
rename setting19 other_setting19
rename setting20 other_setting20
rename setting21 other_setting21
rename setting22 other_setting22
rename coefficients other_coefficients
add -input setting0 12
add -input setting1 4
add -input setting2 18
add -input setting3 18
add -input setting4 18
add -input setting5 5
add -input setting6 5
add -input setting7 5
add -input setting8 5
add -input setting9 5
add -input setting10 5
add -input setting11 5
add -input setting12 5
add -input setting13 5
add -input setting14 5
add -input setting15 5
add -input setting16 5
add -input setting17 5
add -input setting18 5
add -input setting19 5
add -input setting20 5
add -input setting21 5
add -input setting22 5
add -input coefficients 256
cd ..
cd step
add -input other_setting0 12
add -input other_setting1 4
add -input other_setting2 18
add -input other_setting3 18
add -input other_setting4 18
add -input other_setting5 5
add -input other_setting6 5
add -input other_setting7 5
add -input other_setting8 5
add -input other_setting9 5
add -input other_setting10 5
add -input other_setting11 5
add -input other_setting12 5
add -input other_setting13 5
add -input other_setting14 5
add -input other_setting15 5
add -input other_setting16 5
add -input other_setting17 5
add -input other_setting18 5
add -input other_setting19 5
add -input other_setting20 5
add -input other_setting21 5
add -input other_setting22 5
add -input other_coefficients 256
cd ..
copy step step_rest
copy other other_rest

# The next settings are compared only where the coefficients are equal. The
# adapted taps are the canceller's settings, which only the write-back reads.
delete -output step/adapted_taps other/adapted_taps step_rest/adapted_taps other_rest/adapted_taps
delete -output step_rest/setting*_next other_rest/setting*_next reset_step/setting*_next reset_other/setting*_next
miter -equiv -flatten -make_assert step other every
miter -equiv -flatten -make_assert step_rest other_rest rest
miter -equiv -flatten -make_assert reset_step reset_other reset
opt -fast every rest reset

# with the pass stopped, the settings matter nowhere and are taken again from equal coefficients
sat -verify -prove-asserts -set in_sector_open.q 0 -set in_settings_follow.q 1 -set in_coefficients in_other_coefficients every

# with the pass stopped, differing coefficients reach only the next settings
sat -verify -prove-asserts -set in_sector_open.q 0 -set in_settings_follow.q 1 rest

# in a reset, differing coefficients reach only the next settings, and the pass stops
sat -verify -prove-asserts -set in_rst 1 reset
sat -verify -prove sector_open.d 0 -prove settings_follow.d 1 -set rst 1 step
