# continuous integration: the test command that the README names
CI_OUT := build/signoff/ci
CI_STEPS := ci-function ci-eq-taps ci-place ci-targets

.PHONY: ci $(CI_STEPS)

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/function

# sector_cycles and burst_rate at EQ_TAPS 3, 4 and 6
ci-eq-taps:
	$(MAKE) --no-print-directory bench-eq-taps

# clock gating, SLVT share and hold buffers on the design that CI placed
ci-targets:
	TARGETS_DB=$(BUILD_DIR)/ci/place/$(TOP).odb $(OPENROAD) scripts/check_targets.tcl
