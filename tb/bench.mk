BENCH_TOP := limequat_srt_tb
BENCH_DIR := build/bench
BENCH_EQ_DIR := build/bench_eq
BENCH_THREADS := 4
BENCH_PERIOD := 0.889

# runs from design.json, named as signoff names them ("+test=stalls +seed=2" is test=stalls,seed=2)
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" +", ",").lstrip("+") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_EQ_RUNS = $(filter test=workload% test=backpressure%,$(BENCH_RUNS))
BENCH_EQ_TAPS := 3 4 6

# design and bench files from design.json, then the memory models and the kit's clock-gate cell
BENCH_RTL = $(shell python3 -c 'import json, os; print(" ".join(os.path.expandvars(f) for f in json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_MODELS = $(filter-out $(BENCH_RTL),$(wildcard rtl/models/*.sv)) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
               -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique

.PHONY: bench bench-build bench-eq-taps

bench-build:
	test -n "$(strip $(BENCH_RTL))"
	mkdir -p $(BENCH_DIR)
	verilator --binary $(BENCH_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	test -n "$(strip $(BENCH_RUNS))"
	status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$$run.log); \
	  printf '%-34s %-8s %s s\n' "$$run" "$${verdict:-no verdict}" "$$seconds"; \
	  grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# EQ_TAPS is set on the design alone, by building it as its own library with the top parameter overridden,
# because the bench instantiates the design without parameters
$(BENCH_EQ_DIR)/eq%/obj/bench: $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)
	test -n "$(strip $(BENCH_RTL))"
	rm -rf $(BENCH_EQ_DIR)/eq$*
	mkdir -p $(BENCH_EQ_DIR)/eq$*
	verilator --cc --lib-create limequat_srt --top-module limequat_srt -GEQ_TAPS=$* $(BENCH_FLAGS) --build -j $(BENCH_THREADS) \
	  --Mdir $(BENCH_EQ_DIR)/eq$*/design $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_EQ_DIR)/eq$*/design.log 2>&1 \
	  || { tail -20 $(BENCH_EQ_DIR)/eq$*/design.log; exit 1; }
	verilator --binary $(BENCH_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_EQ_DIR)/eq$*/obj -o bench \
	  $(BENCH_SOURCES) $(BENCH_EQ_DIR)/eq$*/design/limequat_srt.sv $(abspath $(BENCH_EQ_DIR)/eq$*/design/liblimequat_srt.a) \
	  > $(BENCH_EQ_DIR)/eq$*/build.log 2>&1 || { tail -20 $(BENCH_EQ_DIR)/eq$*/build.log; exit 1; }

bench-eq-taps: $(foreach taps,$(BENCH_EQ_TAPS),$(BENCH_EQ_DIR)/eq$(taps)/obj/bench)
	test -n "$(strip $(BENCH_EQ_RUNS))"
	status=0; \
	for taps in $(BENCH_EQ_TAPS); do \
	  for run in $(BENCH_EQ_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(BENCH_EQ_DIR)/eq$$taps/$$run.log; \
	    $(BENCH_EQ_DIR)/eq$$taps/obj/bench $$args +eq_taps=$$taps +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log || { echo "EQ_TAPS $$taps $$run failed, see $$log" >&2; status=1; }; \
	    sed -n "s/^FIGURE \(sector_cycles\|burst_rate\) /$$taps \1 /p" $$log; \
	  done; \
	done > $(BENCH_EQ_DIR)/figures.txt; \
	cat $(BENCH_EQ_DIR)/figures.txt; \
	awk -v list="$(BENCH_EQ_TAPS)" -f tb/compare_figures.awk $(BENCH_EQ_DIR)/figures.txt || status=1; \
	exit $$status
