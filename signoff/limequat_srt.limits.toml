# limequat_srt: the specification's limits, flat block, ASAP7
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR: 5 mW per single-port and 3 mW per two-port macro.
# Sign-off adds macro_mw to each macro's Liberty power at the workload's
# activity, which in runs F3 and F10 was 2.66 mW per decision memory, 0.13 to
# 0.16 mW for the tap memory and 5.05 to 5.07 mW per two-port memory. The
# additions bring every single-port macro to at least 5 mW. The two-port
# macros already exceed 3 mW on their Liberty power, and sign-off takes no
# entry of zero, so they have none.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 5.0

# clocks: setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift: every clock at 100 MHz from its own port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# samples, west edge, on adc_clk
[[timing.port]]
name = ["adc_valid", "adc_data_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# detector, east edge, on core_clk
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# decision stream, north edge, on core_clk
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AHB-Lite and its interrupt, south edge, on hclk
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sector latency: one 37,000-sample sector at the ADC's rate, from the workload run
[[goal]]
figure = "bench_sector_cycles"
max = 22500

# throughput: detector beats per 1,000 core cycles while the second pass works off a backlog
[[goal]]
figure = "bench_burst_rate"
min = 990

# outline fixed at RTL freeze: die 226.692 x 140.400 um at 54% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 31828

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.57
max = 1.63
