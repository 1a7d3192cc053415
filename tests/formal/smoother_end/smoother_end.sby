[tasks]
proof
free_reads
slopes_stuck

[options]
proof: mode prove
free_reads: mode bmc
slopes_stuck: mode bmc
proof: depth 1
free_reads: depth 40
slopes_stuck: depth 40
timeout 600

[engines]
smtbmc yices

[script]
proof: read_slang --top smoother_end_check smoother_end_check.sv smoother.sv smoother_mutant.sv second_position.sv carry_save_tree.sv prefix_adder.sv
free_reads: read_slang --top smoother_end_check -G SHARED_READS=0 -G INVARIANTS=0 smoother_end_check.sv smoother.sv smoother_mutant.sv second_position.sv carry_save_tree.sv prefix_adder.sv
slopes_stuck: read_slang --top smoother_end_check -G INVARIANTS=0 smoother_end_check.sv smoother.sv smoother_mutant.sv second_position.sv carry_save_tree.sv prefix_adder.sv
delete t:$check a:src=second_position.sv* %i
prep -top smoother_end_check
memory_map
opt_clean
setundef -zero -init

[files]
tests/formal/smoother_end/smoother_end_check.sv
rtl/smoother.sv
rtl/second_position.sv
rtl/carry_save_tree.sv
rtl/prefix_adder.sv
proof: build/formal/smoother_end/smoother_mutant.sv
free_reads: build/formal/smoother_end/smoother_mutant.sv
slopes_stuck: smoother_mutant.sv build/formal/smoother_end/smoother_stuck.sv
