# platform
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE = asap7sc7p5t
VT_TAGS = L R SL
export CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# liberty by corner, flops and clock buffers from the first flavor
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call corner_libs,SS)
export TYPICAL_LIBS = $(call corner_libs,TT)
export FAST_LIBS = $(call corner_libs,FF)
export FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so flops stay on the DFFHQN cells that swap for SDFH
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# synthesis
# Flat ABC trades every path's delay for area up to that of its worst path,
# which left the equalizer sums slow. The adders are mapped alone and sized
# at placement.
export SYNTH_KEEP_MODULES = prefix_adder
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export TIE_LO_CELL = TIELOx1_ASAP7_75t_L
export TIE_HI_CELL = TIEHIx1_ASAP7_75t_L
export ABC_SCRIPT = flow/abc.script
export ABC_KEPT_SCRIPT = flow/abc_kept.script
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF = 3.898
export ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
export UTILIZATION_PCT = 54
export ASPECT_RATIO = 1.6
export ROW_HEIGHT = 0.27
export SITE_WIDTH = 0.054
export CORE_MARGIN_Y = 2.16
export CORE_MARGIN_X = 3.456
export MACRO_HALO = 2.0
export MACRO_EDGE_GAP = 14.0
export MACRO_PIN_ROWS = 20.0
export MACRO_PIN_CHANNEL = 24.0
export MACRO_ORIENTATIONS = R0 MY
export NARROW_CHANNEL = 10.0
export FIRST_PASS_MIN_WIDTH = 30.0
export DECISION_CHANNEL_MIN_WIDTH = 40.0
export TAP_DISTANCE = 25
export TAP_CELL = TAPCELL_ASAP7_75t_L
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export TOP_SIGNAL_LAYER = M7

# power grid
export PDN_M7_PITCH = 5.4
export PDN_MESH_PITCH = 40.0
export PDN_MESH_WIDTH = 1.6
export PDN_M8_PITCH = 20.0
export PDN_MACRO_M5_PITCH = 1.08

# scan, chains by clock and their port indices
export SCAN_CHAINS = core_clk:0-15 adc_clk:16 hclk:17
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.62
export PLACE_ROUTABILITY = 1
export PLACE_TIMING = 1
export SETUP_MARGIN_PS = 10
export SLEW_MARGIN_PCT = 20
export MAX_UTILIZATION_PCT = 70
export PLACED_UTILIZATION_MAX_PCT = 70

# spare cells for metal-only changes: one cluster at each grid point, kept out
# of the macros' pin escape, each input tied low
export SPARE_PREFIX = spare_
export SPARE_CELLS = INVx1_ASAP7_75t_R:4 BUFx2_ASAP7_75t_R:2 BUFx4f_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:3 NOR2x1_ASAP7_75t_R:3 \
  AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:3 \
  XOR2x2_ASAP7_75t_R:1 XNOR2x2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_L:2 TIEHIx1_ASAP7_75t_L:1
export SPARE_ROWS = 3
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 15
export SPARE_PIN_KEEPOUT_UM = 10
export SPARE_CLUSTERS = 46
export SPARE_MAX_DISTANCE_UM = 25

# clock tree: fast buffers and gates, wires on M5 and above
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# the library's strongest gate, since each unit gate drives a trunk wire
export CTS_UNIT_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_BANK_GATE = ICGx2_ASAP7_75t_SL
export CTS_GATE_Y = 4.0
export CTS_GATE_PITCH = 3.0
export CTS_BANK_MAX_SINKS = 16
export CTS_BANK_MAX_SPAN = 40.0
# Gates by flop count, the ICGx5 keeping 16 flops under 50 ps of slew at SS. A
# whole gate on the ungated branch counts two for each leaf buffer, and above
# eight leaves it takes the strongest gate: an ICGx5 drove 16 leaves at 74 ps.
export CTS_BANK_GATE_SIZES = 4 ICGx2_ASAP7_75t_SL 8 ICGx3_ASAP7_75t_SL 12 ICGx4_ASAP7_75t_SL 16 ICGx5_ASAP7_75t_SL \
  32 ICGx8DC_ASAP7_75t_SL
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_REPEAT_UM = 150
export CTS_TRUNK_STAGE_PS = 20
export CTS_TREE_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TREE_FANOUT = 8
# The top level groups over 120 um, not 160. On run R23's placement the
# first branch then took four top buffers in place of two, and the clock
# tree stage's worst input at FF fell from 69.8 to 60.0 ps (trial T24).
export CTS_TREE_SPANS = 40 80 120
# farthest that a top tree buffer sits from its trunk's last buffer: 50 um
# took the first branch's top inputs from 87.8 to 55.1 ps at SS at the
# clock-tree stage (trial T22 on run R21's placement; 70 um left them at
# 66.5 ps)
export CTS_TOP_REACH_UM = 50
export CTS_LEAF_SINKS = 20
export CTS_LEAF_DIAMETER_UM = 40
export CTS_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_LEAF_BUFFER_PS = 20
export CTS_LEAF_BUFFER_LARGE = BUFx8_ASAP7_75t_SL
export CTS_LEAF_LARGE_SINKS = 10
export CTS_LEAF_ROUNDS = 3
# farthest that a clock gate sits from the tree buffer that drives it before
# it takes a repeater halfway
export CTS_GATE_REACH_UM = 50
# pads in front of early first-level tree buffers: a BUFx4f that drives one
# tree buffer's input adds about 15 ps at SS
export CTS_PAD_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_PAD_PS = 15
export CTS_PAD_ROUNDS = 2
# a hang repeater's stage: 55.9 um read 65.6 ps at TT after routing in run
# R22, and 48.2 um passed in R21
export CTS_HANG_MAX_UM = 45
export CTS_HANG_MAX_LOADS = 10
export CTS_HANG_REPEATER = BUFx12f_ASAP7_75t_SL
export CTS_HANG_MAX_CORRECTION_PS = 60
export CTS_EXTRA_ARGS = -dont_use_dummy_load
export CTS_SCHEDULE_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_SCHEDULE_BUFFER_PS = 30
export CTS_SCHEDULE_ROUNDS = 5
export CTS_SCHEDULE_MAX_ERROR_PS = 20
export CTS_SHARED_MACRO_DRIVERS = window_macros decision_macros
# the specification's clock transition limit, at TT
export CLOCK_SLEW_PS = 60
export HOLD_MARGIN_PS = 5
export HOLD_MAX_BUFFER_PCT = 20

# routing on M2 to M7, M1 for pin access
export ROUTE_LAYER_ADJUSTMENT = 0.25
export GROUTE_REPAIR = 1
export DROUTE_END_ITERATION = 64
# fill and decap in every flavor, since the filler needs each implant's own
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# eco: repair rounds on the routed design, each checked on its own extraction.
# The six checks of a round run side by side.
# Run F10 met its checks only after its second round, and a clean build on
# another machine started that stage further from them, so a third round
# is allowed. The rounds stop as soon as every check is met.
export ECO_ROUNDS = 3
# The setup session estimates its slack on the round's SPEF with the changed
# nets unrouted, so it repairs to a margin. The next extraction gave about
# 15 ps less than the estimate in runs R17 and R20 and 37 ps less in R19,
# and at 20 ps R20 kept one endpoint at -3.9 ps after two rounds.
export ECO_SETUP_MARGIN_PS = 40
# A round whose router finds a pin without access point is repeated with
# that cell and its row neighbours within the margin kept in place and the
# pin's net unrouted. Pins named in ECO_UNROUTE_PINS have their nets
# unrouted in every setup session from the start, for a run resumed after
# such a stop, since a round repeats exactly at the same thread count.
export ECO_ACCESS_RETRIES = 3
export ECO_KEEP_MARGIN_UM = 2
export ECO_UNROUTE_PINS ?=
# Clock pads that the first repair round puts in, PIN:STAGES, each stage a
# CTS_PAD_BUFFER of about 15 ps at SS (flow/eco_clock_pads.tcl). The start
# check ends at these three sinks in the cycle that the decision port's
# inputs arrive, 445 ps into it: the gate of the sequencer's configuration
# bank, on the ungated trunk, and the accept toggle and command error flops,
# on the trunk's leaf. Run R25 read -21.3, -6.8 and -5.4 ps there at SS in
# func after its ECO, while the paths from these sinks had 208, 677 and
# 504 ps of slack and their inputs held by 26 ps or more at SS. The two
# flops are port registers, which stay within 30 ps of their clock's mean
# arrival: with two pads each, run R26 put the command error flop 32.2 ps
# after it at SS, so they take one.
export ECO_CLOCK_PADS = u_sequencer.clock_gate_1/CLK:3 u_sequencer.accept_toggle_reg/CLK:1 \
  u_host_bridge.command_error_reg/CLK:1
# Clock repeaters that the first repair round puts in, each a
# CTS_HANG_REPEATER halfway from the net's driver to the pin. The whole
# coefficient gate of the sequencer drives twelve leaf buffers over 93 by
# 51 um, and its farthest leaf, 68 um from the gate, read 61.9 and 62.6 ps
# of clock slew at TT in runs R25 and R26, the only clock input over 60 ps.
# Its 18 coefficient flops launch and take paths with over 500 ps of slack
# at SS.
export ECO_CLOCK_REPEATERS = clkleaf__060172__11/A
