# continuous integration: the test command that the README names
CI_OUT := build/signoff/ci
CI_STATUS := $(CI_OUT)/status
CI_STEPS := ci-function ci-eq-taps ci-formal ci-place ci-targets

.PHONY: ci $(CI_STEPS)

# Two lanes run side by side, each with its share of THREADS: the function
# checks, the EQ_TAPS bench and the mutant survivors' proofs, and the flow
# through placement with the floorplan check. Placement gets the smaller share, at most 4, because
# synthesis and most of placement run on one thread. The early sign-off check
# and the targets wait for both lanes and then take every thread.
CI_PLACE_THREADS = $(shell threads=$$(($(THREADS) / 2)); echo $$((threads < 1 ? 1 : threads > 4 ? 4 : threads)))
CI_FUNCTION_THREADS = $(shell threads=$$(($(THREADS) - $(CI_PLACE_THREADS))); echo $$((threads < 1 ? 1 : threads)))

# A step that ends without a verdict counts as failed.
ci:
	@rm -rf $(CI_STATUS)
	@mkdir -p $(CI_STATUS)
	@echo "ci: $(CI_STEPS) on $(THREADS) threads, each step printed when it ends"
	@$(MAKE) --no-print-directory -k -j --output-sync=recurse $(addprefix $(CI_STATUS)/,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if test "$$(cat $(CI_STATUS)/$$step 2>/dev/null)" = passed; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# verdict of one command, with its time
ci_record = @mkdir -p $(@D); start=$$(date +%s); \
	if $(1); then verdict=passed; else verdict=failed; fi; \
	echo "ci: $(@F) $$verdict after $$(($$(date +%s) - start)) s on $(2) threads"; \
	echo $$verdict > $@

# function lane
$(CI_STATUS)/ci-function:
	$(call ci_record,$(MAKE) --no-print-directory ci-function THREADS=$(CI_FUNCTION_THREADS),$(CI_FUNCTION_THREADS))

$(CI_STATUS)/ci-eq-taps: | $(CI_STATUS)/ci-function
	$(call ci_record,$(MAKE) --no-print-directory ci-eq-taps THREADS=$(CI_FUNCTION_THREADS),$(CI_FUNCTION_THREADS))

$(CI_STATUS)/ci-formal: | $(CI_STATUS)/ci-eq-taps
	$(call ci_record,$(MAKE) --no-print-directory formal-mutants,1)

# placement lane, then the checks on the placed design
$(CI_STATUS)/ci-place-flow:
	$(call ci_record,$(MAKE) --no-print-directory ci-place CI_PLACE_CHECKS=check-floorplan THREADS=$(CI_PLACE_THREADS),$(CI_PLACE_THREADS))

$(CI_STATUS)/ci-place: $(CI_STATUS)/ci-place-flow | $(CI_STATUS)/ci-eq-taps
	$(call ci_record,{ grep -qx passed $< || { echo "ci: early not run because the flow failed"; false; }; } && $(MAKE) --no-print-directory ci-place CI_PLACE_CHECKS=early THREADS=$(THREADS),$(THREADS))

$(CI_STATUS)/ci-targets: | $(CI_STATUS)/ci-place
	$(call ci_record,$(MAKE) --no-print-directory ci-targets THREADS=$(THREADS),$(THREADS))

# one thread alone takes one lane after the other
ifeq ($(THREADS),1)
$(CI_STATUS)/ci-place-flow: | $(CI_STATUS)/ci-eq-taps
endif

# lock, design, bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

# sector_cycles and burst_rate at EQ_TAPS 3, 4 and 6, the three builds side by side
CI_BENCH_THREADS = $(shell threads=$$(($(THREADS) / 3)); echo $$((threads < 1 ? 1 : threads)))
ci-eq-taps:
	$(MAKE) --no-print-directory -j $(THREADS) bench-eq-taps BENCH_THREADS=$(CI_BENCH_THREADS)

# clock gating, SLVT share and hold buffers on the design that CI placed
ci-targets:
	TARGETS_DB=$(BUILD_DIR)/ci/place/$(TOP).odb $(OPENROAD) scripts/check_targets.tcl
