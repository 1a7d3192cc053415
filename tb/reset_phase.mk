RESET_PHASE_DIR := build/reset_phase
RESET_PHASE_THREADS := 2
RESET_PHASE_RUNS := tapcmd idle load writeback sector host
RESET_PHASE_BAD := tests/cases/reset_phase_async_units

.PHONY: reset-phase reset-phase-build reset-phase-bad

# core resets aimed at core_clk phases in mid-traffic, on the bench's design files and models
reset-phase-build:
	test -n "$(strip $(BENCH_RTL))"
	mkdir -p $(RESET_PHASE_DIR)
	verilator --binary $(BENCH_FLAGS) -j $(RESET_PHASE_THREADS) --top-module reset_phase_tb --Mdir $(RESET_PHASE_DIR)/obj -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/reset_phase_tb.sv > $(RESET_PHASE_DIR)/build.log 2>&1 || { tail -20 $(RESET_PHASE_DIR)/build.log; exit 1; }

reset-phase: reset-phase-build
	status=0; \
	for run in $(RESET_PHASE_RUNS); do \
	  $(RESET_PHASE_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD) > $(RESET_PHASE_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_PHASE_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s\n' "$$run" "$${verdict:-no verdict}"; \
	  grep -q '^BENCH PASS$$' $(RESET_PHASE_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(RESET_PHASE_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# passes only when the run fails on the edited design and prints every line of the case's expected.txt
reset-phase-bad:
	test -n "$(strip $(BENCH_RTL))"
	rm -rf $(RESET_PHASE_DIR)/bad
	mkdir -p $(RESET_PHASE_DIR)/bad
	sed -f $(RESET_PHASE_BAD)/rtl_edit.sed rtl/limequat_srt.sv > $(RESET_PHASE_DIR)/bad/limequat_srt.sv
	! cmp -s rtl/limequat_srt.sv $(RESET_PHASE_DIR)/bad/limequat_srt.sv || { echo "reset-phase-bad: the edit matched nothing"; exit 1; }
	verilator --binary $(BENCH_FLAGS) -j $(RESET_PHASE_THREADS) --top-module reset_phase_tb --Mdir $(RESET_PHASE_DIR)/bad/obj -o bench \
	  $(filter-out rtl/limequat_srt.sv,$(BENCH_RTL)) $(RESET_PHASE_DIR)/bad/limequat_srt.sv $(BENCH_MODELS) tb/reset_phase_tb.sv \
	  > $(RESET_PHASE_DIR)/bad/build.log 2>&1 || { tail -20 $(RESET_PHASE_DIR)/bad/build.log; exit 1; }
	$(RESET_PHASE_DIR)/bad/obj/bench +test=tapcmd +period_ns=$(BENCH_PERIOD) > $(RESET_PHASE_DIR)/bad/tapcmd.log 2>&1; \
	grep -q '^BENCH FAIL' $(RESET_PHASE_DIR)/bad/tapcmd.log || { echo "reset-phase-bad: no failure on the edited design"; exit 1; }; \
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(RESET_PHASE_DIR)/bad/tapcmd.log || { echo "reset-phase-bad: nothing matches '$$pattern'"; exit 1; }; \
	done < $(RESET_PHASE_BAD)/expected.txt; \
	echo "reset-phase-bad: failed as expected"
