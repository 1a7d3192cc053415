FORMAL_DIR := build/formal
FORMAL_TIMEOUT := 900
FORMAL_TOOLS := yosys sby yosys-smtbmc yices-smt2

# sby file and task of each proof, then the bad inputs, each of which must give a counterexample
FORMAL_PROOFS := equalizer_lane_sum/equalizer_lane_sum:proof \
                 smoother_end/smoother_end:proof \
                 smoother_end/first_pass_done:proof \
                 writeback_coefficients/writeback_coefficients:proof
FORMAL_BAD := equalizer_lane_sum/equalizer_lane_sum:free_reader_a \
              equalizer_lane_sum/equalizer_lane_sum:other_bit \
              smoother_end/smoother_end:free_reads \
              smoother_end/smoother_end:slopes_stuck \
              smoother_end/first_pass_done:free_length \
              writeback_coefficients/writeback_coefficients:free_tap_done \
              writeback_coefficients/writeback_coefficients:inverted_enable

# one-step proofs that the passes ignore the coefficients outside a sector, and their bad input
FORMAL_STEPS := writeback_coefficients/first_pass_step writeback_coefficients/second_pass_step
FORMAL_STEP_PROOFS := 4
FORMAL_STEP_BAD := tests/formal/writeback_coefficients/running_free.sed

.PHONY: formal-mutants formal-mutants-bad formal-sources formal-steps formal-steps-bad

# The mutants are made from rtl/ here, and an edit that no longer matches its
# line stops the run, so a changed RTL file is never checked against a stale mutant.
define formal_mutant
sed -f $(2) $(1) > $(3)
test "$$(diff $(1) $(3) | grep -c '^>')" -ge 2 || { echo "formal: $(2) does not apply to $(1)"; exit 1; }
test "$$(grep -cF -- "$(4)" $(3))" -eq 1 || { echo "formal: $(2) does not apply to $(1)"; exit 1; }
endef

formal-sources:
	for tool in $(FORMAL_TOOLS); do command -v $$tool > /dev/null || { echo "formal: $$tool not found"; exit 1; }; done
	mkdir -p $(FORMAL_DIR)/equalizer_lane_sum $(FORMAL_DIR)/smoother_end $(FORMAL_DIR)/writeback_coefficients
	$(call formal_mutant,rtl/prefix_adder.sv,tests/formal/equalizer_lane_sum/mutant.sed,$(FORMAL_DIR)/equalizer_lane_sum/prefix_adder_mutant.sv,MUTANT_BIT ? 1'b0 :)
	$(call formal_mutant,rtl/smoother.sv,tests/formal/smoother_end/mutant.sed,$(FORMAL_DIR)/smoother_end/smoother_mutant.sv,!first_phase && !1'b0;)
	$(call formal_mutant,rtl/smoother.sv,tests/formal/smoother_end/stuck.sed,$(FORMAL_DIR)/smoother_end/smoother_stuck.sv,!first_phase && !1'b1;)
	$(call formal_mutant,rtl/sequencer.sv,tests/formal/writeback_coefficients/mutant.sed,$(FORMAL_DIR)/writeback_coefficients/sequencer_mutant.sv,if (1'b1 && tap_done))
	$(call formal_mutant,rtl/sequencer.sv,tests/formal/writeback_coefficients/inverted.sed,$(FORMAL_DIR)/writeback_coefficients/sequencer_inverted.sv,if (state != LOAD && tap_done))

# a proof passes only on PASS, so a failure, a time-out, an undecided induction or a missing tool fails it
formal-mutants: formal-sources formal-steps
	status=0; \
	for item in $(FORMAL_PROOFS); do \
	  file=$${item%%:*}; task=$${item##*:}; work=$(FORMAL_DIR)/$$file.$$task; start=$$(date +%s); \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$work tests/formal/$$file.sby $$task > $$work.log 2>&1; rc=$$?; \
	  verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  printf '%-52s %-8s %s s\n' "$$file:$$task" "$${verdict:-none}" "$$(( $$(date +%s) - start ))"; \
	  test $$rc -eq 0 && test "$$verdict" = PASS || status=1; \
	done; \
	exit $$status

# a bad input passes only on FAIL, which sby gives for a counterexample and for nothing else
formal-mutants-bad: formal-sources formal-steps-bad
	status=0; \
	for item in $(FORMAL_BAD); do \
	  file=$${item%%:*}; task=$${item##*:}; work=$(FORMAL_DIR)/$$file.$$task; start=$$(date +%s); \
	  timeout $(FORMAL_TIMEOUT) sby -f -d $$work tests/formal/$$file.sby $$task > $$work.log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  step=$$(sed -n 's/.*failed assertion.* step \([0-9]*\)$$/\1/p' $$work.log | head -1); \
	  printf '%-52s %-8s %s s, step %s\n' "$$file:$$task" "$${verdict:-none}" "$$(( $$(date +%s) - start ))" "$${step:-none}"; \
	  test "$$verdict" = FAIL || status=1; \
	done; \
	exit $$status

# yosys stops at the first proof that fails, and every proof of the script must report success
formal-steps: formal-sources
	status=0; \
	for check in $(FORMAL_STEPS); do \
	  log=$(FORMAL_DIR)/$$check.log; start=$$(date +%s); \
	  timeout $(FORMAL_TIMEOUT) yosys -q -l $$log -s tests/formal/$$check.ys > /dev/null 2>&1; rc=$$?; \
	  proved=$$(grep -c 'SAT proof finished - no model found: SUCCESS!' $$log 2>/dev/null); \
	  printf '%-52s %-8s %s s, %s of $(FORMAL_STEP_PROOFS) proofs\n' "$$check" "$$(test $$rc -eq 0 && echo PASS || echo FAIL)" "$$(( $$(date +%s) - start ))" "$${proved:-0}"; \
	  test $$rc -eq 0 && test "$${proved:-0}" -eq $(FORMAL_STEP_PROOFS) || status=1; \
	done; \
	exit $$status

# the proofs with the stopped pass no longer stopped, where the first must find a difference
formal-steps-bad: formal-sources
	status=0; \
	for check in $(FORMAL_STEPS); do \
	  script=$(FORMAL_DIR)/$$check.running_free.ys; log=$(FORMAL_DIR)/$$check.running_free.log; start=$$(date +%s); \
	  sed -f $(FORMAL_STEP_BAD) tests/formal/$$check.ys > $$script; \
	  cmp -s tests/formal/$$check.ys $$script && { echo "formal: $(FORMAL_STEP_BAD) does not apply to $$check"; exit 1; }; \
	  timeout $(FORMAL_TIMEOUT) yosys -q -l $$log -s $$script > /dev/null 2>&1; \
	  failed=$$(grep -c 'Called with -verify and proof did fail' $$log 2>/dev/null); \
	  printf '%-52s %-8s %s s\n' "$$check:running_free" "$$(test "$${failed:-0}" -eq 1 && echo FAIL || echo none)" "$$(( $$(date +%s) - start ))"; \
	  test "$${failed:-0}" -eq 1 || status=1; \
	done; \
	exit $$status
