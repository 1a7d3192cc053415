[tasks]
proof
free_tap_done
inverted_enable

[options]
proof: mode prove
free_tap_done: mode bmc
inverted_enable: mode bmc
proof: depth 1
free_tap_done: depth 12
inverted_enable: depth 12
timeout 600

[engines]
smtbmc yices

[script]
proof: read_slang --top sequencer_check sequencer_check.sv sequencer.sv sequencer_mutant.sv tap_store.sv tap_ram.sv fakeram7_64x256.sv
free_tap_done: read_slang --top sequencer_check -G TAP_STORE=0 -G INVARIANTS=0 sequencer_check.sv sequencer.sv sequencer_mutant.sv tap_store.sv tap_ram.sv fakeram7_64x256.sv
inverted_enable: read_slang --top sequencer_check -G INVARIANTS=0 sequencer_check.sv sequencer.sv sequencer_mutant.sv tap_store.sv tap_ram.sv fakeram7_64x256.sv
prep -top sequencer_check
memory_map
opt_clean
setundef -zero -init

[files]
tests/formal/writeback_coefficients/sequencer_check.sv
rtl/sequencer.sv
rtl/tap_store.sv
rtl/tap_ram.sv
rtl/models/fakeram7_64x256.sv
proof: build/formal/writeback_coefficients/sequencer_mutant.sv
free_tap_done: build/formal/writeback_coefficients/sequencer_mutant.sv
inverted_enable: sequencer_mutant.sv build/formal/writeback_coefficients/sequencer_inverted.sv
