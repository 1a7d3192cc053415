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

OPENROAD = stdbuf -o L openroad -no_init -no_splash -exit -threads $(THREADS)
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

.PHONY: handoff handoff-models handoff-views check-abstract check-abstract-bad eco signoff signoff-design power-sources own-floorplan own-targets idle-power-final tcl all synth die floorplan place cts postcts groute droute final gds timing check-floorplan early ci-place clean FORCE
all: place timing

# synthesis
SYNTH_SETTINGS = TOP SYNTH_FILES SYNTH_INCLUDES SLOW_LIBS MACRO_LIBS MACRO_NAMES FLOP_LIB DONT_USE_CELLS \
  SYNTH_KEEP_MODULES CLOCK_GATE_CELL TIE_LO_CELL TIE_HI_CELL ABC_DRIVER_CELL ABC_LOAD_FF ADDER_MAP
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_FILES) $(DESIGN_JSON) flow/synth.tcl flow/abc.script flow/abc_kept.script flow/array_names.py,$(SYNTH_SETTINGS))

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
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PDN_M7_PITCH PDN_M8_PITCH PDN_MACRO_M5_PITCH PDN_MESH_PITCH PDN_MESH_WIDTH SCAN_CHAINS \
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
PLACE_SETTINGS = PLACE_DENSITY PLACE_ROUTABILITY PLACE_TIMING SETUP_MARGIN_PS SLEW_MARGIN_PCT MAX_UTILIZATION_PCT SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS \
  SCAN_BUFFER_CELL DONT_USE_CELLS SPARE_PREFIX SPARE_CELLS SPARE_ROWS SPARE_PITCH_UM SPARE_REACH_UM SPARE_PIN_KEEPOUT_UM TIE_LO_CELL MACRO_HALO
PLACE_SCRIPTS = flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FUNC) $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

place: $(PLACED_DB)
$(PLACED_DB): $(STAMPS)/place
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log

# clock tree: the unit gates at the core_clk entry, the tree builder below
# them, then the skew schedule's macro offsets
export CTS_TREE_DB = $(BUILD_DIR)/cts/$(TOP)_tree.odb
export CTS_DB = $(BUILD_DIR)/cts/$(TOP).odb
CTS_SETTINGS = CTS_HANG_MAX_UM CTS_HANG_MAX_LOADS CTS_HANG_REPEATER CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_UNIT_GATE CTS_BANK_GATE CTS_GATE_Y CTS_GATE_PITCH \
  CTS_BANK_MAX_SINKS CTS_BANK_MAX_SPAN CTS_BANK_GATE_SIZES CTS_TRUNK_BUFFER CTS_TRUNK_REPEAT_UM CTS_TRUNK_STAGE_PS CTS_TREE_BUFFER CTS_TREE_FANOUT CTS_TREE_SPANS CTS_TOP_REACH_UM CTS_GATE_REACH_UM CTS_LEAF_SINKS CTS_LEAF_DIAMETER_UM CTS_LEAF_BUFFER CTS_LEAF_BUFFER_PS CTS_LEAF_BUFFER_LARGE CTS_LEAF_LARGE_SINKS CTS_LEAF_ROUNDS CTS_HANG_MAX_CORRECTION_PS CTS_EXTRA_ARGS CTS_SCHEDULE_BUFFER CTS_SCHEDULE_BUFFER_PS CTS_SCHEDULE_ROUNDS CTS_SCHEDULE_MAX_ERROR_PS CTS_SHARED_MACRO_DRIVERS \
  CTS_PAD_BUFFER CTS_PAD_PS CTS_PAD_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS
CTS_SCRIPTS = flow/load.tcl flow/load_corners.tcl flow/cts.tcl flow/clock_structure.tcl flow/cts_schedule.tcl flow/clock_procs.tcl flow/skew_schedule.tcl
$(STAMPS)/cts: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SDC_FUNC) constraints/skew_schedule.tcl $(CTS_SCRIPTS),$(CTS_SETTINGS))

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log
	$(OPENROAD) flow/cts_schedule.tcl > $(LOGS)/cts_schedule.log

# setup at SS and hold at SS and FF on the propagated tree, then hold along
# the scan chains in shift mode
export POSTCTS_SETUP_DB = $(BUILD_DIR)/postcts/$(TOP)_setup.odb
export POSTCTS_DB = $(BUILD_DIR)/postcts/$(TOP).odb
export SCANHOLD_DB = $(BUILD_DIR)/postcts/$(TOP)_shift.odb
REPAIR_SETTINGS = SLOW_LIBS FAST_LIBS MACRO_LIBS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_MAX_BUFFER_PCT MAX_UTILIZATION_PCT \
  CLOCK_WIRE_LAYER SIGNAL_LAYERS CLOCK_LAYERS DONT_USE_CELLS
$(STAMPS)/postcts: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load_corners.tcl flow/postcts.tcl flow/postcts_hold.tcl flow/scan_hold.tcl,$(REPAIR_SETTINGS))

postcts: $(SCANHOLD_DB)
$(SCANHOLD_DB): $(STAMPS)/postcts
	@mkdir -p $(@D)
	$(OPENROAD) flow/postcts.tcl > $(LOGS)/postcts.log
	$(OPENROAD) flow/postcts_hold.tcl > $(LOGS)/postcts_hold.log
	$(OPENROAD) flow/scan_hold.tcl > $(LOGS)/scan_hold.log

# global route, with repair on its estimates and antenna diodes
export GROUTE_DB = $(BUILD_DIR)/groute/$(TOP).odb
export GROUTE_REPAIRED_DB = $(BUILD_DIR)/groute/$(TOP)_repaired.odb
GROUTE_SETTINGS = $(REPAIR_SETTINGS) ROUTE_LAYER_ADJUSTMENT GROUTE_REPAIR
$(STAMPS)/groute: $(SCANHOLD_DB) FORCE
	$(call stamp,$(SCANHOLD_DB) $(SDC_FUNC) flow/load_corners.tcl flow/groute.tcl flow/groute_final.tcl,$(GROUTE_SETTINGS))

groute: $(GROUTE_DB)
$(GROUTE_DB): $(STAMPS)/groute
	@mkdir -p $(@D)
	$(OPENROAD) flow/groute.tcl > $(LOGS)/groute.log
	$(OPENROAD) flow/groute_final.tcl > $(LOGS)/groute_final.log

# detailed route, antennas and fill
export DROUTE_DB = $(BUILD_DIR)/droute/$(TOP).odb
DROUTE_SETTINGS = SIGNAL_LAYERS CLOCK_LAYERS DROUTE_END_ITERATION FILL_CELLS
$(STAMPS)/droute: $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) flow/droute.tcl,$(DROUTE_SETTINGS))

# The ECO of a later release gives its own routed database as DROUTE_DB,
# which this rule then leaves alone.
droute: $(BUILD_DIR)/droute/$(TOP).odb
$(BUILD_DIR)/droute/$(TOP).odb: $(STAMPS)/droute
	@mkdir -p $(@D)
	$(OPENROAD) flow/droute.tcl > $(LOGS)/droute.log

# ECO on the routed design in rounds: extraction, checks at SS, TT and FF in
# both modes, then repair (scan_en buffered and hold at SS and FF in one
# session, setup at SS in the next) with the changed nets routed again, until
# the checks pass or ECO_ROUNDS repairs have run. Misses left at the limit
# are written in the summary and do not fail the stage. A repair session
# that OpenROAD ends with an error of its own, after the retries that
# flow/eco_rounds.py allows, ends the rounds with the last checked round's
# database; the summary names the error and lists that round's misses, and
# the stage does not fail, so that sign-off judges the result.
export ECO_DB = $(BUILD_DIR)/eco/$(TOP).odb
export ECO_SPEF = $(BUILD_DIR)/eco/$(TOP).spef
ECO_SCRIPTS = flow/load.tcl flow/load_corners.tcl flow/extract.tcl flow/eco_check.tcl flow/eco_nets.tcl flow/eco.tcl \
  flow/eco_setup.tcl flow/eco_clock_pads.tcl flow/eco_rounds.py
$(STAMPS)/eco: $(DROUTE_DB) FORCE
	$(call stamp,$(DROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SCRIPTS),$(REPAIR_SETTINGS) $(DROUTE_SETTINGS) SLEW_MARGIN_PCT TYPICAL_LIBS RCX_RULES ECO_ROUNDS ECO_SETUP_MARGIN_PS ECO_ACCESS_RETRIES ECO_KEEP_MARGIN_UM ECO_UNROUTE_PINS ECO_CLOCK_PADS CTS_PAD_BUFFER ECO_CLOCK_REPEATERS CTS_HANG_REPEATER)

eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(@D) $(LOGS)
	OPENROAD="$(OPENROAD)" python3 flow/eco_rounds.py > $(LOGS)/eco.log
	@cat $(REPORTS)/eco_rounds.txt

# The round summary must fail on a broken or truncated report.
ECO_BAD_CASES = eco_report_unparsed eco_report_truncated eco_report_failed_not_last
.PHONY: eco-summary-bad
eco-summary-bad: $(addprefix eco-summary-bad-,$(ECO_BAD_CASES))
eco-summary-bad-%:
	$(call expect_measure_failure,$*,python3 flow/eco_rounds.py --summary tests/cases/$* $(CHECKS)/bad/$* --limit $(ECO_ROUNDS))

# hand-off views: database, DEF, netlists, abstract and parasitics, then
# the constraints of each mode, and Liberty one corner and mode a session,
# each model compared with the block's own timing
export FINAL_DIR = $(BUILD_DIR)/final
export FINAL_DB = $(FINAL_DIR)/$(TOP).odb
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/final.tcl flow/handoff_abstract.tcl flow/sdc_view.tcl flow/views.tcl flow/handoff_compare.tcl flow/handoff_arcs.tcl
$(STAMPS)/final: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SCRIPTS),SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS \
	  TOP_SIGNAL_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL)

final: $(FINAL_DB)
$(FINAL_DB): $(STAMPS)/final
	@mkdir -p $(@D) $(REPORTS)
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log

# The models are written from each mode's constraints without the port
# drivers, which write_timing_model would count into every arc. Every
# model is compared before the target fails on any of them. They are a
# target of their own, so that a failed comparison keeps the database.
MODELS = $(REPORTS)/handoff_models.txt
handoff-models: $(MODELS)
$(MODELS): $(FINAL_DB)
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/sdc_view.tcl > $(LOGS)/sdc_view_$$mode.log || exit 1; \
	  sed '/^set_driving_cell /d' constraints/$$mode.sdc > $(FINAL_DIR)/model_$$mode.sdc; \
	  ! grep -n set_driving_cell $(FINAL_DIR)/model_$$mode.sdc || exit 1; \
	done
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log || exit 1; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/handoff_compare.tcl > $(LOGS)/compare_$${mode}_$$corner.log \
	      || { grep FAIL $(LOGS)/compare_$${mode}_$$corner.log || tail -5 $(LOGS)/compare_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	$(OPENROAD) flow/handoff_arcs.tcl > $(LOGS)/handoff_arcs.log || { tail -5 $(LOGS)/handoff_arcs.log; status=1; }; \
	cat $(foreach mode,$(VIEW_MODES),$(foreach corner,ss tt ff,$(foreach model,late early,$(REPORTS)/handoff_$(TOP)_$(mode)_$(corner)_$(model).txt))) \
	  $(REPORTS)/handoff_arcs.txt > $@ || status=1; \
	exit $$status

# the abstract held to the pin plan, its obstructions and supply pins
check-abstract: $(FINAL_DB)
	ABSTRACT_LEF=$(FINAL_DIR)/$(TOP).lef ABSTRACT_DB=$(FINAL_DB) $(OPENROAD) scripts/check_abstract.tcl \
	  | tee $(LOGS)/check_abstract.log

# Each bad case edits a copy of the abstract or of the models and must fail
# with the lines of its expected.txt. A models case runs both checks of the
# models, the comparison on func at SS.
ABSTRACT_BAD_CASES = abstract_pin_wrong_edge abstract_obstruction_missing abstract_supply_on_m8 abstract_m8_open abstract_m9_gap \
  abstract_supply_obstructed
MODEL_BAD_CASES = abstract_timing_pin_renamed models_early_output_late
MODEL_CHECKS = status=0; \
  VIEW_CORNER=slow VIEW_MODE=func $(OPENROAD) flow/handoff_compare.tcl || status=1; \
  $(OPENROAD) flow/handoff_arcs.tcl || status=1; \
  exit $$status
check-abstract-bad: $(addprefix check-abstract-bad-,$(ABSTRACT_BAD_CASES)) $(addprefix check-models-bad-,$(MODEL_BAD_CASES))
check-abstract-bad-%: $(FINAL_DB)
	@mkdir -p $(CHECKS)/bad/$*
	sed -f tests/cases/$*/edit.sed $(FINAL_DIR)/$(TOP).lef > $(CHECKS)/bad/$*/$(TOP).lef
	@! cmp -s $(FINAL_DIR)/$(TOP).lef $(CHECKS)/bad/$*/$(TOP).lef || { echo "$*: the edit changed nothing"; exit 1; }
	$(call expect_measure_failure,$*,ABSTRACT_LEF=$(CHECKS)/bad/$*/$(TOP).lef ABSTRACT_DB=$(FINAL_DB) \
	  $(OPENROAD) scripts/check_abstract.tcl)
check-models-bad-%: $(MODELS)
	@mkdir -p $(CHECKS)/bad/$*
	cp $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/model_top.v $(FINAL_DIR)/$(TOP)_*.block \
	  $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/$(TOP).$(mode).sdc) $(CHECKS)/bad/$*/
	for lib in $(FINAL_DIR)/$(TOP)_*_*_late.lib $(FINAL_DIR)/$(TOP)_*_*_early.lib; do \
	  sed -f tests/cases/$*/edit.sed $$lib > $(CHECKS)/bad/$*/$$(basename $$lib); \
	done
	$(call expect_measure_failure,$*,FINAL_DIR=$(CHECKS)/bad/$* REPORTS=$(CHECKS)/bad/$* bash -c '$(MODEL_CHECKS)')

# everything that goes to integration
handoff: gds check-abstract $(MODELS)

# The abstract and the models kept in views/ for integration come from the
# last hand-off, copied only on request, so that sign-off can compare them
# with a fresh build.
handoff-views: handoff
	cp $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP)_*_*_late.lib $(FINAL_DIR)/$(TOP)_*_*_early.lib views/

# stream out, with the cells' layouts and the macros' abstracts, which have
# no layout in the platform
export GDS_ALLOW_EMPTY = fake.*
KLAYOUT_TECH = $(FINAL_DIR)/klayout.lyt
GDS = $(FINAL_DIR)/$(TOP).gds
gds: $(GDS)
$(GDS): $(FINAL_DB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(KLAYOUT_TECH) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FINAL_DIR)
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; rm -f $@; exit 1; }

# the feed points of the power grid, written from the final database
power-sources: $(FINAL_DB)
	SOURCES_DB=$(FINAL_DB) SOURCES_TOML=signoff/power_sources.toml BUMP_PITCH=40 BUMP_SPAN=16 \
	  $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log
	git diff --stat signoff/power_sources.toml

# the project's own checks on the final design, one make target each
OWN_CHECKS = own-floorplan own-targets check-abstract scan-shift reset-check clock-skew-slow clock-skew-typical clock-skew-fast \
  skew-schedule-document idle-power-sim-final
own-floorplan: $(FINAL_DB)
	PLACED_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/own_floorplan.log
FLOORPLAN_BAD_CASES = floorplan_scan_input_tied floorplan_spare_cluster_removed floorplan_spare_input_floating
.PHONY: own-floorplan-bad
own-floorplan-bad: $(addprefix own-floorplan-bad-,$(FLOORPLAN_BAD_CASES))
own-floorplan-bad-%: $(FINAL_DB)
	@mkdir -p $(CHECKS)/bad/$*
	EDIT_DB=$(FINAL_DB) BAD_DB=$(CHECKS)/bad/$*/$(TOP).odb $(OPENROAD) tests/cases/$*/edit.tcl
	$(call expect_measure_failure,$*,PLACED_DB=$(CHECKS)/bad/$*/$(TOP).odb $(OPENROAD) scripts/check_floorplan.tcl)
own-targets: $(FINAL_DB)
	TARGETS_DB=$(FINAL_DB) $(OPENROAD) scripts/check_targets.tcl | tee $(LOGS)/own_targets.log
clock-skew-%: $(FINAL_DB)
	$(MAKE) --no-print-directory clock-skew CORNER=$* DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(TOP).spef
idle-power-final: $(FINAL_DB)
	$(MAKE) --no-print-directory idle-power DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(TOP).spef

# everything from a clean checkout: the flow to GDS, the hand-off views, the
# own checks and sign-off, whose figures go to runs/signoff.csv
signoff: signoff-design

# One design: the flow to GDS, the hand-off views, the project's own checks
# and the sign-off command. A failed own check does not stop the others.
# The own checks run one after another beside the sign-off command, with
# threads of their own. The hand-off models come first, since sign-off
# compares them with views/; a failed comparison is listed with the own
# checks and sign-off still runs.
SIGNOFF_OUT = $(BUILD_DIR)/signoff/full
OWN_CHECK_THREADS = 4
signoff-design: $(GDS)
	models=""; $(MAKE) --no-print-directory handoff-models || models=" handoff-models"; \
	rm -f $(LOGS)/own_checks.failed; \
	{ failed="$$models"; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check THREADS=$(OWN_CHECK_THREADS) RESET_NETLIST=$(FINAL_DIR)/$(TOP).v \
	      || failed="$$failed $$check"; \
	  done; \
	  echo "$${failed:-none}" > $(LOGS)/own_checks.failed; } > $(LOGS)/own_checks.log 2>&1 & \
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS) --out $(SIGNOFF_OUT); verdict=$$?; \
	wait; \
	cat $(LOGS)/own_checks.log; \
	failed=$$(cat $(LOGS)/own_checks.failed 2>/dev/null || echo "all: the own checks did not finish"); \
	echo "own checks failed: $$failed"; \
	test $$verdict -eq 0 -a "$$failed" = none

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DB)

# Every landing runs the flow through placement in a build of its own, where
# placement leaves timing to the main build to stay within CI's time.
CI_PLACE_CHECKS = check-floorplan early
ci-place:
	$(MAKE) $(CI_PLACE_CHECKS) BUILD_DIR=$(BUILD_DIR)/ci PLACE_TIMING=0

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(STAMPS)
	rm -f $(REPORTS)/synth_* $(REPORTS)/timing_* $(REPORTS)/scan_chains.txt
	rm -f $(addprefix $(LOGS)/,synth.log die.log floorplan.log place.log timing_func.log timing_shift.log check_floorplan.log)

# any OpenROAD script with the flow's settings: make tcl SCRIPT=file.tcl
tcl:
	$(OPENROAD) $(SCRIPT)

FORCE:

# bench and model
include tb/bench.mk
include tb/reset_phase.mk
include ci.mk
include sim_checks.mk
include measure.mk
include eco.mk
include formal.mk
