# Unit benches and the timing loop latency check

UNIT_DIR ?= build/unit
UNIT_BENCHES := detector equalizer timing host capture
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -j 4

.PHONY: unit-tests check-loop-latency check-loop-latency-fails

# Build a unit bench from its file list
$(UNIT_DIR)/%/bench: tests/unit/%_tb.sv $(wildcard tests/unit/*.f) $(FLOW_RTL)
	@mkdir -p $(@D)
	@echo "unit: building $*"
	@list=tests/unit/$*.f; [ -f $$list ] || list=tests/unit/$*_tb.f; \
		verilator $(VERILATOR_FLAGS) -f $$list --top-module $*_tb --Mdir $(@D)/obj -o ../bench > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# Run every unit bench
unit-tests: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/bench)
	@for bench in $(UNIT_BENCHES); do \
		echo "unit: running $$bench"; \
		$(UNIT_DIR)/$$bench/bench +period_ns=7.5 > $(UNIT_DIR)/$$bench/run.log 2>&1; \
		if grep -qE "PASS" $(UNIT_DIR)/$$bench/run.log && ! grep -qE "FAIL|%Error" $(UNIT_DIR)/$$bench/run.log; then \
			echo "unit: $$bench passed"; else tail -5 $(UNIT_DIR)/$$bench/run.log; exit 1; fi; \
	done

# Hold the timing loop to 10 cycles from interpolator output to phase update
check-loop-latency: $(UNIT_DIR)/timing/bench
	@echo "unit: timing loop latency, limit 10 cycles"
	@$(UNIT_DIR)/timing/bench +latency_limit=10 > $(UNIT_DIR)/timing/latency.log 2>&1; \
		grep "worst latency" $(UNIT_DIR)/timing/latency.log; \
		grep -q "timing_tb: PASS" $(UNIT_DIR)/timing/latency.log && ! grep -q "loop latency" $(UNIT_DIR)/timing/latency.log

# The same check must fail when the limit lies below the loop's worst case
check-loop-latency-fails: $(UNIT_DIR)/timing/bench
	@echo "unit: the latency check must fail at a limit of 9 cycles"
	@if $(UNIT_DIR)/timing/bench +latency_limit=9 > $(UNIT_DIR)/timing/latency_bad.log 2>&1 \
		&& grep -q "timing_tb: PASS" $(UNIT_DIR)/timing/latency_bad.log; then \
		echo "unit: the latency check passed a 9-cycle limit"; exit 1; \
	else grep -m1 "loop latency" $(UNIT_DIR)/timing/latency_bad.log; echo "unit: the latency check failed as expected"; fi
