include = ["signoff/limequat_srt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/limequat_srt.v"
odb = "build/final/limequat_srt.odb"
gds = "build/final/limequat_srt.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the platform's models of these macros are stubs or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# hand-off views kept for integration, written by make handoff-views
[[rebuilt]]
committed = "views/limequat_srt.lef"
built = "build/final/limequat_srt.lef"

[[rebuilt]]
committed = "views/limequat_srt_*_*.lib"
built = "build/final/limequat_srt_*_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# NONSEQ and SEQ both have htrans[1] set, IDLE and BUSY both have it clear
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite subordinate takes a transfer on htrans[1] alone"

# two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_fifo.write_gray[*]_reg", "u_capture_fifo.read_gray[*]_reg"]
reason = "The capture FIFO pointers are Gray-coded registers, so one bit changes per entry, and each bit has its own two-flop synchronizer on the other clock. Both pointers restart together from the combined capture reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_control.late_start_reg", "u_capture_control.capture_gap_reg", "u_capture_control.overflow_reg"]
reason = "The late start, capture gap and overflow flags are levels. Once set they stay high until the arm falls, which the sequencer does only when it leaves RUN, so each reaches core_clk through two flops and is never missed. They are clear again long before the next sector reaches RUN."

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.capture_arm_reg"]
reason = "The arm is a level, raised as the sequencer enters RUN and held until it leaves. An abort in the first RUN cycle gives a one-cycle arm that adc_clk may miss, and the capture then stays idle, as the abort requires."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.command_toggle_reg", "u_host_bridge.command_ack_reg", "u_host_bridge.status_toggle_reg", "u_register_file.status_ack_reg"]
reason = "Request and acknowledge toggles of the command and status handshakes between hclk and core_clk. Each changes once per transfer and then holds until the other side has answered."

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.accept_toggle_reg"]
to = ["u_register_file.u_accept_sync.stage1_reg"]
reason = "The sequencer's accept toggle changes once for each START that it accepts. The next START reaches the sequencer only after this one's answer has passed the acknowledge synchronizer on hclk and a new command has crossed back to core_clk, so the toggle holds for at least two hclk cycles after each change. The register file takes it through two hclk flops and marks the sector as held by the core on each change that it sees."

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_sync.stage1_reg", "u_host_reset_sync.stage2_reg"]
modes = ["func"]
reason = "hresetn clears the hclk reset synchronizer asynchronously and is released through its two stages."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg", "u_capture_reset.u_core_sync.stage1_reg", "u_capture_reset.u_core_sync.stage2_reg", "u_capture_reset.u_adc_sync.stage1_reg", "u_capture_reset.u_adc_sync.stage2_reg"]
modes = ["func"]
reason = "core_rst_n clears the core reset synchronizer and, combined with adc_rst_n, the capture reset synchronizers on both clocks. Each is released through its own two stages."

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_capture_reset.u_core_sync.stage1_reg", "u_capture_reset.u_core_sync.stage2_reg", "u_capture_reset.u_adc_sync.stage1_reg", "u_capture_reset.u_adc_sync.stage2_reg"]
modes = ["func"]
reason = "adc_rst_n, combined with core_rst_n, clears the capture reset synchronizers on adc_clk and core_clk, so both FIFO pointers restart together. Each is released through its own two stages."

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_reg", "u_host_reset_sync.stage2_reg", "u_core_reset_in_host.stage2_reg"]
to = ["u_core_reset_in_host.stage1_reg", "u_core_reset_in_host.stage2_reg", "u_host_link_in_core.stage1_reg", "u_host_link_in_core.stage2_reg"]
modes = ["func"]
reason = "The synchronized core reset clears a second synchronizer on hclk, and the host link reset (hresetn or the core reset, both on hclk) clears one on core_clk. Each asserts asynchronously and is released through two stages of its own clock."

# data held under a synchronized qualifier
[[crossing]]
scheme = "qualified"
from = ["u_capture_fifo.entries[*]_reg"]
to = ["u_window_writer.write_data_a[*]_reg", "u_window_writer.write_data_b[*]_reg"]
reason = "An entry is written at the adc_clk edge that moves the Gray write pointer, and the window writer reads it only once the pointer has passed the two-flop synchronizer, so the entry has been still for at least two core_clk cycles. The write side cannot use the entry again until the read pointer has come back through its own synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.command_kind[*]_reg", "u_register_file.command_length[*]_reg", "u_register_file.command_entry[*]_reg", "u_register_file.command_writeback_reg"]
to = ["u_host_bridge.kind[*]_reg", "u_host_bridge.request_length[*]_reg", "u_host_bridge.request_entry[*]_reg", "u_host_bridge.request_writeback_reg"]
reason = "The configuration snapshot (command kind, LENGTH and TAPSEL) is taken by the bridge on the synchronized start request toggle. The register file holds the CMD write in wait states from the toggle until the acknowledge returns, so no AHB write can change these registers while they cross, and they have been still for at least two core_clk cycles."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.command_tap_entry[*]_reg", "u_register_file.command_tap_write_reg", "u_register_file.command_tap_data[*]_reg"]
to = ["u_host_bridge.tap_entry[*]_reg", "u_host_bridge.tap_write_reg", "u_host_bridge.response_data[*]_reg"]
reason = "A tap-store access takes its entry, direction and the eight TAPDATA words on the synchronized request toggle. The TAPCMD write is held in wait states until the acknowledge returns, so TAPDATA cannot be written while the words cross, and every field has been still for at least two core_clk cycles when the bridge takes it."

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.command_error_reg", "u_host_bridge.response_data[*]_reg"]
reason = "The bridge sets the error flag and a tap-store read's data in the cycle that it toggles the acknowledge, and changes neither until the next request. The register file uses them only in WAIT, once the acknowledge has passed its two-flop synchronizer, at least two hclk cycles after they last changed."

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.status_cause[*]_reg", "u_host_bridge.status_beats[*]_reg", "u_host_bridge.status_phase[*]_reg"]
to = ["u_register_file.cause[*]_reg", "u_register_file.beats[*]_reg", "u_register_file.phase[*]_reg", "u_register_file.fault_flag_reg"]
reason = "The sector's cause, beat count and final phase are written in the cycle that the status toggle changes and held until the register file's acknowledge has come back. The register file takes them on the synchronized toggle, at least two hclk cycles after they last changed, and sets IRQ_STATUS.FAULT from the cause on the same toggle."

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.capture_cycles[*]_reg"]
to = ["u_capture_control.cycles_left[*]_reg"]
reason = "The sequencer sets the capture length when it accepts a start, at least two core_clk cycles before it raises the arm, and keeps it until it accepts the next start, which comes at least a full command handshake after the arm has fallen. The adc_clk side loads it only on the synchronized rise of the arm."
