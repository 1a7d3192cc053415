[tasks]
proof
free_length

[options]
proof: mode prove
free_length: mode bmc
proof: depth 1
free_length: depth 40
timeout 600

[engines]
smtbmc yices

[script]
proof: read_slang --top first_pass_done_check first_pass_done_check.sv first_pass.sv booth_encoder.sv booth_rows.sv carry_save_tree.sv farrow_horner.sv farrow_lane.sv magnitude_compare.sv prefix_adder.sv first_bit_reader.sv first_detector.sv first_equalizer.sv first_interference.sv first_phase_writer.sv first_window_reader.sv loop_accumulator.sv loop_filter.sv
free_length: read_slang --top first_pass_done_check -G HOLD_LENGTH=0 -G INVARIANTS=0 first_pass_done_check.sv first_pass.sv booth_encoder.sv booth_rows.sv carry_save_tree.sv farrow_horner.sv farrow_lane.sv magnitude_compare.sv prefix_adder.sv first_bit_reader.sv first_detector.sv first_equalizer.sv first_interference.sv first_phase_writer.sv first_window_reader.sv loop_accumulator.sv loop_filter.sv
delete t:$check a:src=first_pass.sv* %i
cutpoint w:u_first_pass.window_ready w:u_first_pass.neighbor_ready w:u_first_pass.previous_ready
prep -top first_pass_done_check
memory_map
opt_clean
setundef -zero -init

[files]
tests/formal/smoother_end/first_pass_done_check.sv
rtl/first_pass.sv
rtl/booth_encoder.sv
rtl/booth_rows.sv
rtl/carry_save_tree.sv
rtl/farrow_horner.sv
rtl/farrow_lane.sv
rtl/magnitude_compare.sv
rtl/prefix_adder.sv
rtl/first_bit_reader.sv
rtl/first_detector.sv
rtl/first_equalizer.sv
rtl/first_interference.sv
rtl/first_phase_writer.sv
rtl/first_window_reader.sv
rtl/loop_accumulator.sv
rtl/loop_filter.sv
