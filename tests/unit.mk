# Unit benches and the timing loop latency check

UNIT_DIR ?= build/unit
UNIT_RTL ?= rtl
UNIT_TESTS ?= tests/unit
UNIT_BENCHES := detector equalizer timing host capture preset_memory
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -j 4

.PHONY: unit-tests check-loop-latency check-loop-latency-fails

# Point a unit file list at another RTL folder
# The list's rtl/ paths are rewritten into a copy beside the bench, and with rtl/ itself nothing is done.
unit_list = $(if $(filter-out rtl,$(UNIT_RTL)),sed 's|^rtl/|$(UNIT_RTL)/|' $$list > $(@D)/sources.f && list=$(@D)/sources.f; )

# Build a unit bench from its file list
$(UNIT_DIR)/%/bench: $(UNIT_TESTS)/%_tb.sv $(wildcard $(UNIT_TESTS)/*.f) $(wildcard $(UNIT_RTL)/*.sv)
	@mkdir -p $(@D)
	@echo "unit: building $*$(if $(filter-out rtl,$(UNIT_RTL)), from $(UNIT_RTL))"
	@list=$(UNIT_TESTS)/$*.f; [ -f $$list ] || list=$(UNIT_TESTS)/$*_tb.f; \
		$(unit_list)verilator $(VERILATOR_FLAGS) -f $$list --top-module $*_tb --Mdir $(@D)/obj -o ../bench > $(@D)/build.log 2>&1 \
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

# Bench runs with the SPI crossing checks bound into the host
# The sign-off runs the bench without them, because its bench may not reach
# inside the design, so these runs repeat its twelve runs with the binds, in
# the simulator with the kit's cell, pad and memory models.
CROSSING_DIR ?= build/crossings
CROSSING_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CROSSING_MODELS = \
	$(CROSSING_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CROSSING_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CROSSING_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CROSSING_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CROSSING_DESIGN ?= design.json
CROSSING_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(CROSSING_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	tb/rdc_tb_crossings.sv
CROSSING_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("$(CROSSING_DESIGN)"))["bench"]["plusargs"]))')
crossing_run = $(call SIM_NETLIST,holmium_rdc_tb,$(CROSSING_MODELS) $(CROSSING_SOURCES) $(1) +period_ns=7.5) > $(2) 2>&1

.PHONY: bench-crossings bench-crossings-fails

# Every run must pass with both checks, and each check must have judged something
bench-crossings:
	@mkdir -p $(CROSSING_DIR)
	@status=0; for run in $(CROSSING_RUNS); do \
		log=$(CROSSING_DIR)/run.$$run.log; start=$$(date +%s); \
		$(call crossing_run,$$(echo +$$run | sed 's/,/ +/g'),$$log); code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(grep -c '^CROSSING' $$log)" -eq 2 ] && grep -q '^BENCH PASS' $$log \
			&& ! grep -qE 'BENCH FAIL|check:' $$log; then \
			echo "crossings: $$run passed in $$(( $$(date +%s) - start )) s"; \
		else echo "crossings: $$run FAILED (exit $$code), see $$log"; status=1; fi; \
		grep '^CROSSING' $$log | sed 's/^/    /'; \
	done; exit $$status

# Bad SPI inputs from the bench: a stray edge with chip select high, and a read
# whose edge 15 comes too soon after the held word is written
# The fast read's load can land just before or just after the write, depending on the clk phase of
# the request, so either of the read word check's messages is taken.
bench-crossings-fails:
	@mkdir -p $(CROSSING_DIR)
	@for fault in edge:'frame check: spi_sclk rises while spi_cs_n is high' \
		fast:'read word check: \(held word written only\|read word loaded before\)'; do \
		name=$${fault%%:*}; message=$${fault#*:}; log=$(CROSSING_DIR)/fault.$$name.log; \
		echo "crossings: +spi_fault=$$name must fail with '$$message'"; \
		$(call crossing_run,+test=spi +spi_fault=$$name,$$log); code=$$?; \
		if [ $$code -ne 0 ] && grep -q "$$message" $$log; then grep -m1 "$$message" $$log | sed 's/^/    /'; \
			echo "crossings: +spi_fault=$$name failed as expected (exit $$code)"; \
		else echo "crossings: +spi_fault=$$name was not caught (exit $$code), see $$log"; exit 1; fi; \
	done
