# clock arrival, skew and scheduled offsets, one corner a run:
# make clock-skew CORNER=slow|typical|fast [DB=...] [SPEF=...]
CHECKS = $(BUILD_DIR)/checks
CORNER ?= slow
DB ?= $(CTS_DB)
SPEF ?=
SCHEDULE ?= constraints/skew_schedule.tcl

.PHONY: clock-skew idle-power clock-skew-bad idle-power-bad idle-power-sim idle-power-sim-final idle-power-sim-bad

clock-skew:
	@mkdir -p $(CHECKS)
	CORNER=$(CORNER) DB=$(DB) SPEF=$(SPEF) SCHEDULE=$(SCHEDULE) CHECKS_DIR=$(CHECKS) \
	  $(OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock_skew_$(CORNER).log

# The skew schedule with its achieved offsets at SS, TT and FF, measured on
# the final database and its SPEF unless DB and SPEF are given. RUN names the
# run and RUN_COMMIT its commit, by default the checkout's.
# A corner that misses a limit still writes its summary and a crash leaves
# none, so the generator, not the exit status, decides whether all three ran.
SKEW_DOCUMENT ?= doc/skew_schedule.rst
SKEW_SCHEDULE = python3 scripts/skew_schedule.py
RUN ?=
RUN_COMMIT ?= $(if $(RUN),$(shell git describe --always --dirty --abbrev=7 2>/dev/null))

.PHONY: skew-schedule skew-schedule-document skew-schedule-bad
skew-schedule: DB = $(FINAL_DB)
skew-schedule: SPEF = $(FINAL_DIR)/$(TOP).spef
skew-schedule:
	@for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory clock-skew CORNER=$$corner DB=$(DB) SPEF=$(SPEF) \
	    || echo "clock skew at the $$corner corner exited with an error"; \
	done
	$(SKEW_SCHEDULE) --summaries $(CHECKS) --output $(SKEW_DOCUMENT) --build-dir $(BUILD_DIR) \
	  $(if $(RUN),--run $(RUN) --commit "$(RUN_COMMIT)")

# the same document from the summaries that make signoff's clock-skew-slow,
# -typical and -fast checks have just written
skew-schedule-document:
	$(SKEW_SCHEDULE) --summaries $(CHECKS) --output $(SKEW_DOCUMENT) --build-dir $(BUILD_DIR) \
	  $(if $(RUN),--run $(RUN) --commit "$(RUN_COMMIT)")

# standard-cell power between sectors against full load, typical corner
IDLE_GATES ?=
idle-power:
	@mkdir -p $(CHECKS)
	DB=$(DB) SPEF=$(SPEF) IDLE_GATES="$(IDLE_GATES)" CHECKS_DIR=$(CHECKS) \
	  $(OPENROAD) scripts/idle_power.tcl 2>&1 | tee $(CHECKS)/idle_power.log

# standard-cell power between sectors against full load, typical corner, from
# two windows of the bench on a gate-level netlist: the polled idle stretch
# and a slice of the workload sector. NETLIST is the netlist simulated, DB its
# database (empty for the netlist alone) and SPEF its parasitics.
IDLE_SIM_DIR = $(CHECKS)/idle_power_sim
IDLE_SIM = python3 scripts/idle_power_sim.py --threads $(THREADS)
idle-power-sim:
	@mkdir -p $(IDLE_SIM_DIR)
	@$(IDLE_SIM) --netlist $(NETLIST) --db "$(DB)" --spef "$(SPEF)" --out $(IDLE_SIM_DIR) > $(IDLE_SIM_DIR)/run.log 2>&1; \
	status=$$?; cat $(IDLE_SIM_DIR)/run.log; exit $$status

idle-power-sim-final: $(FINAL_DB)
	$(MAKE) --no-print-directory idle-power-sim DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/$(TOP).spef NETLIST=$(FINAL_DIR)/$(TOP).v

# Each bad case must fail and print every line of its expected.txt, so that
# a crash or a missing database does not count as the expected failure.
SKEW_BAD_CASES = skew_offset_unreachable skew_missing_sink skew_unparsed skew_clock_slew
IDLE_BAD_CASES = idle_gate_open

define expect_measure_failure
	@mkdir -p $(CHECKS)/bad/$(1)
	@if $(2) > $(CHECKS)/bad/$(1)/run.log 2>&1; then \
	  echo "$(1): passed, but must fail"; exit 1; \
	fi
	@while read -r line; do \
	  grep -F -- "$$line" $(CHECKS)/bad/$(1)/run.log \
	    || { echo "$(1): failed without '$$line', see $(CHECKS)/bad/$(1)/run.log"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt
	@echo "$(1): failed as expected"
endef

# A case brings its own schedule, or settings that override the caller's.
clock-skew-bad: $(addprefix clock-skew-bad-,$(SKEW_BAD_CASES))
clock-skew-bad-%:
	$(call expect_measure_failure,$*,env CORNER=$(CORNER) DB=$(DB) SPEF=$(SPEF) \
	  SCHEDULE=$(firstword $(wildcard tests/cases/$*/skew_schedule.tcl) $(SCHEDULE)) \
	  $$(cat tests/cases/$*/settings.txt 2>/dev/null) CHECKS_DIR=$(CHECKS)/bad/$* $(OPENROAD) scripts/clock_skew.tcl)

SKEW_SCHEDULE_BAD_CASES = skew_schedule_missing_corner skew_schedule_unparsed
skew-schedule-bad: $(addprefix skew-schedule-bad-,$(SKEW_SCHEDULE_BAD_CASES))
skew-schedule-bad-%:
	$(call expect_measure_failure,$*,$(SKEW_SCHEDULE) --summaries tests/cases/$* --output $(CHECKS)/bad/$*/skew_schedule.rst)

idle-power-bad: $(addprefix idle-power-bad-,$(IDLE_BAD_CASES))
idle-power-bad-%:
	$(call expect_measure_failure,$*,DB=$(DB) SPEF=$(SPEF) IDLE_GATES="$$(cat tests/cases/$*/closed_gates.txt)" \
	  CHECKS_DIR=$(CHECKS)/bad/$* $(OPENROAD) scripts/idle_power.tcl)

# the same netlist, so the bad case shares the simulation build of idle-power-sim
idle-power-sim-bad:
	$(call expect_measure_failure,idle_sim_workload_window,$(IDLE_SIM) --netlist $(NETLIST) --db "$(DB)" --spef "$(SPEF)" \
	  --windows tests/cases/idle_sim_workload_window/windows.txt --objects $(IDLE_SIM_DIR)/obj \
	  --out $(CHECKS)/bad/idle_sim_workload_window)

# pin table at the end of the integration notes, from a placed or final database
PINS_DB ?= $(PLACED_DB)
PINS_RUN ?= the placed database
.PHONY: integration-pins
integration-pins:
	PINS_DB=$(PINS_DB) PINS_RUN="$(PINS_RUN)" PINS_DOC=doc/integration.rst $(OPENROAD) scripts/integration_pins.tcl

# clock arrivals by branch and stage, the budget's figures, one corner a run
.PHONY: clock-budget
clock-budget:
	@mkdir -p $(CHECKS)
	CORNER=$(CORNER) DB=$(DB) SPEF=$(SPEF) $(OPENROAD) scripts/clock_budget.tcl 2>&1 | tee $(CHECKS)/clock_budget_$(CORNER).log
