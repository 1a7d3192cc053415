# gate-level scan shift and four-state reset simulations (Icarus Verilog)
SIM_CHECKS_DIR = $(BUILD_DIR)/sim_checks
SIM_PYTHON ?= python3
SCAN_NETLIST ?= $(BUILD_DIR)/final/limequat_srt.v
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/reports/scan_chains.txt
SCAN_DB ?= $(BUILD_DIR)/place/limequat_srt.odb
RESET_NETLIST ?= $(BUILD_DIR)/synth/limequat_srt.v

SCAN_SHIFT = $(SIM_PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAIN_LIST)
RESET_CHECK = $(SIM_PYTHON) scripts/reset_check.py

.PHONY: scan-netlist scan-shift reset-check scan-shift-bad reset-check-bad \
  scan-shift-bad-wrong-length scan-shift-bad-enable-low

# a scan netlist from a database, for runs before the final netlist exists
scan-netlist:
	@mkdir -p $(SIM_CHECKS_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST_OUT=$(SIM_CHECKS_DIR)/limequat_srt.v \
	  openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift.tcl > $(SIM_CHECKS_DIR)/scan_netlist.log 2>&1 \
	  || { tail -5 $(SIM_CHECKS_DIR)/scan_netlist.log; exit 1; }
	@echo "wrote $(SIM_CHECKS_DIR)/limequat_srt.v from $(SCAN_DB)"

scan-shift:
	@mkdir -p $(SIM_CHECKS_DIR)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(SIM_CHECKS_DIR)/scan_shift > $(SIM_CHECKS_DIR)/scan_shift.log 2>&1; \
	status=$$?; cat $(SIM_CHECKS_DIR)/scan_shift.log; exit $$status

reset-check:
	@mkdir -p $(SIM_CHECKS_DIR)
	@$(RESET_CHECK) --netlist $(RESET_NETLIST) --out $(SIM_CHECKS_DIR)/reset_check > $(SIM_CHECKS_DIR)/reset_check.log 2>&1; \
	status=$$?; cat $(SIM_CHECKS_DIR)/reset_check.log; exit $$status

# A bad case passes only when the check fails with exit status 1 and prints
# every line that the case's expected.txt describes.
define expect_failure
	@mkdir -p $(SIM_CHECKS_DIR)/bad
	@echo "$(1): running, a failure is expected"
	@$(2) > $(SIM_CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -5 $(SIM_CHECKS_DIR)/bad/$(1).log; echo "$(1): exit status $$status, not the check's failure"; exit 1; \
	fi; \
	while read -r pattern; do \
	  grep -Eq -- "$$pattern" $(SIM_CHECKS_DIR)/bad/$(1).log || { echo "$(1): nothing matches '$$pattern'"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt; \
	grep -E 'FAIL|^unknown' $(SIM_CHECKS_DIR)/bad/$(1).log | head -5; \
	echo "$(1): failed as expected"
endef

scan-shift-bad: scan-shift-bad-wrong-length scan-shift-bad-enable-low

scan-shift-bad-wrong-length:
	@mkdir -p $(SIM_CHECKS_DIR)/bad
	awk -f tests/cases/scan_shift_wrong_length/chain_list.awk $(SCAN_CHAIN_LIST) > $(SIM_CHECKS_DIR)/bad/wrong_length_chains.txt
	$(call expect_failure,scan_shift_wrong_length,$(SIM_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SIM_CHECKS_DIR)/bad/wrong_length_chains.txt --out $(SIM_CHECKS_DIR)/bad/scan_shift_wrong_length)

scan-shift-bad-enable-low:
	$(call expect_failure,scan_shift_enable_low,$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) \
	  --edit tests/cases/scan_shift_enable_low/netlist_edit.txt --out $(SIM_CHECKS_DIR)/bad/scan_shift_enable_low)

reset-check-bad:
	$(call expect_failure,reset_check_det_last_no_reset,$(RESET_CHECK) --netlist $(RESET_NETLIST) \
	  --edit tests/cases/reset_check_det_last_no_reset/netlist_edit.txt --out $(SIM_CHECKS_DIR)/bad/reset_check_det_last_no_reset)
