# clock arrival, skew and scheduled offsets, one corner a run:
# make clock-skew CORNER=slow|typical|fast [DB=...] [SPEF=...]
CHECKS = $(BUILD_DIR)/checks
CORNER ?= slow
DB ?= $(CTS_DB)
SPEF ?=
SCHEDULE ?= constraints/skew_schedule.tcl

.PHONY: clock-skew idle-power clock-skew-bad idle-power-bad

clock-skew:
	@mkdir -p $(CHECKS)
	CORNER=$(CORNER) DB=$(DB) SPEF=$(SPEF) SCHEDULE=$(SCHEDULE) CHECKS_DIR=$(CHECKS) \
	  $(OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock_skew_$(CORNER).log

# standard-cell power between sectors against full load, typical corner
IDLE_GATES ?=
idle-power:
	@mkdir -p $(CHECKS)
	DB=$(DB) SPEF=$(SPEF) IDLE_GATES="$(IDLE_GATES)" CHECKS_DIR=$(CHECKS) \
	  $(OPENROAD) scripts/idle_power.tcl 2>&1 | tee $(CHECKS)/idle_power.log

# Each bad case must fail and print every line of its expected.txt, so that
# a crash or a missing database does not count as the expected failure.
SKEW_BAD_CASES = skew_offset_unreachable skew_missing_sink skew_unparsed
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

clock-skew-bad: $(addprefix clock-skew-bad-,$(SKEW_BAD_CASES))
clock-skew-bad-%:
	$(call expect_measure_failure,$*,CORNER=$(CORNER) DB=$(DB) SPEF=$(SPEF) SCHEDULE=tests/cases/$*/skew_schedule.tcl \
	  CHECKS_DIR=$(CHECKS)/bad/$* $(OPENROAD) scripts/clock_skew.tcl)

idle-power-bad: $(addprefix idle-power-bad-,$(IDLE_BAD_CASES))
idle-power-bad-%:
	$(call expect_measure_failure,$*,DB=$(DB) SPEF=$(SPEF) IDLE_GATES="$$(cat tests/cases/$*/closed_gates.txt)" \
	  CHECKS_DIR=$(CHECKS)/bad/$* $(OPENROAD) scripts/idle_power.tcl)
