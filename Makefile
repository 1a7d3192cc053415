SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
DESIGN_JSON ?= design.json
export BUILD_DIR ?= build
export DIE_FILE ?= flow/die.mk
SIGNOFF_CONFIG ?= signoff/limequat_srt.toml

include flow/settings.mk
-include $(DIE_FILE)

design_key = $(shell python3 -c 'import json, os; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or ""; print(os.path.expandvars(" ".join(v) if isinstance(v, list) else v))' 2>/dev/null)
export TOP := $(call design_key,top)
export SYNTH_FILES := $(call design_key,files)
export SYNTH_INCLUDES := $(call design_key,inc)
export SDC_FUNC = constraints/func.sdc
export SDC_SHIFT = constraints/shift.sdc

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps
export REPORTS = $(BUILD_DIR)/reports
export NETLIST = $(BUILD_DIR)/synth/$(TOP).v
export FLOORPLAN_DB = $(BUILD_DIR)/floorplan/$(TOP).odb
export PLACED_DB = $(BUILD_DIR)/place/$(TOP).odb

# A stage reruns when the content of its inputs or the value of its settings
# changes. The stamp keeps its date while the hash stays the same.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth die floorplan place cts timing check-floorplan early ci-place clean FORCE
all: place timing

# synthesis
SYNTH_SETTINGS = TOP SYNTH_FILES SYNTH_INCLUDES SLOW_LIBS MACRO_LIBS MACRO_NAMES FLOP_LIB DONT_USE_CELLS \
  SYNTH_CLOCK_PS CLOCK_GATE_CELL TIE_LO_CELL TIE_HI_CELL ABC_DRIVER_CELL ABC_LOAD_FF ADDER_MAP
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_FILES) $(DESIGN_JSON) flow/synth.tcl flow/abc.script,$(SYNTH_SETTINGS))

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log
	@cat $(REPORTS)/synth_cells.txt

# die size, fixed once written
die: $(NETLIST)
	$(OPENROAD) flow/die_size.tcl | tee $(LOGS)/die.log

# floorplan: scan flops, macros, pins, taps and power grid
FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y SITE SITE_WIDTH ROW_HEIGHT MACRO_HALO MACRO_EDGE_GAP \
  MACRO_PIN_CHANNEL NARROW_CHANNEL FIRST_PASS_MIN_WIDTH DECISION_CHANNEL_MIN_WIDTH TAP_DISTANCE TAP_CELL \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PDN_M7_PITCH PDN_MESH_PITCH PDN_MESH_WIDTH SCAN_CHAINS \
  DONT_USE_CELLS CELL_LEFS MACRO_LEFS
FLOORPLAN_SCRIPTS = flow/load.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
$(STAMPS)/floorplan: $(NETLIST) FORCE
	@test -f $(DIE_FILE) || { echo "$(DIE_FILE) is missing, run make die"; exit 1; }
	$(call stamp,$(NETLIST) $(DIE_FILE) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS))

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log

# placement: global placement, scan chains, repair and detailed placement
PLACE_SETTINGS = PLACE_DENSITY PLACE_ROUTABILITY PLACE_TIMING SETUP_MARGIN_PS MAX_UTILIZATION_PCT SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS \
  SCAN_BUFFER_CELL DONT_USE_CELLS
PLACE_SCRIPTS = flow/load.tcl flow/place.tcl flow/scan_stitch.tcl
$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FUNC) $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

place: $(PLACED_DB)
$(PLACED_DB): $(STAMPS)/place
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log

# clock tree with setup and hold repair at the slow corner
export CTS_DB = $(BUILD_DIR)/cts/$(TOP).odb
CTS_SETTINGS = CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS MAX_UTILIZATION_PCT \
  SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS
$(STAMPS)/cts: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SDC_FUNC) flow/load.tcl flow/cts.tcl,$(CTS_SETTINGS))

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log

# timing after placement, at the slow corner in both modes
$(STAMPS)/timing: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/timing.tcl,SLOW_LIBS MACRO_LIBS)

timing: $(REPORTS)/timing_func.txt $(REPORTS)/timing_shift.txt
$(REPORTS)/timing_%.txt: $(STAMPS)/timing
	MODE=$* SDC=constraints/$*.sdc $(OPENROAD) flow/timing.tcl > $(LOGS)/timing_$*.log
	@grep -E '^(wns|tns|worst)' $@

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DB)
	$(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/check_floorplan.log

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Every landing runs the flow through placement in a build of its own, where
# placement leaves timing to the main build to stay within CI's time.
ci-place:
	$(MAKE) check-floorplan early BUILD_DIR=$(BUILD_DIR)/ci PLACE_TIMING=0

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(STAMPS)
	rm -f $(REPORTS)/synth_* $(REPORTS)/timing_* $(REPORTS)/scan_chains.txt
	rm -f $(addprefix $(LOGS)/,synth.log die.log floorplan.log place.log timing_func.log timing_shift.log check_floorplan.log)

FORCE:

# bench and model
include tb/bench.mk
include ci.mk
