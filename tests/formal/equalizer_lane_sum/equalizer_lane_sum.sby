[tasks]
proof
free_reader_a
other_bit

[options]
proof: mode prove
free_reader_a: mode bmc
other_bit: mode bmc
proof: depth 2
free_reader_a: depth 8
other_bit: depth 8
timeout 300

[engines]
smtbmc yices

[script]
proof: read_slang --top lane_sum_check lane_sum_check.sv farrow_lane.sv farrow_horner.sv second_equalizer.sv booth_encoder.sv booth_rows.sv carry_save_tree.sv prefix_adder.sv prefix_adder_mutant.sv
free_reader_a: read_slang --top lane_sum_check -G FREE_READER_A=1 lane_sum_check.sv farrow_lane.sv farrow_horner.sv second_equalizer.sv booth_encoder.sv booth_rows.sv carry_save_tree.sv prefix_adder.sv prefix_adder_mutant.sv
other_bit: read_slang --top lane_sum_check -G MUTANT_BIT=10 lane_sum_check.sv farrow_lane.sv farrow_horner.sv second_equalizer.sv booth_encoder.sv booth_rows.sv carry_save_tree.sv prefix_adder.sv prefix_adder_mutant.sv
prep -top lane_sum_check
memory_map
opt_clean
setundef -zero -init

[files]
tests/formal/equalizer_lane_sum/lane_sum_check.sv
rtl/farrow_lane.sv
rtl/farrow_horner.sv
rtl/second_equalizer.sv
rtl/booth_encoder.sv
rtl/booth_rows.sv
rtl/carry_save_tree.sv
rtl/prefix_adder.sv
build/formal/equalizer_lane_sum/prefix_adder_mutant.sv
