# Survivors of the functional change's mutant check

ECO_SURVIVOR_DIR ?= $(ECO_BUILD)/survivors
ECO_SURVIVOR_BENCH := eco/unit/loop_filter.f eco/unit/loop_filter_tb.sv

.PHONY: eco-mutant-survivors eco-mutant-survivors-fails

# Run the loop filter bench on an RTL folder
# Arguments: the RTL folder, then the run's folder. The run passes on exit 0 with its PASS line.
eco_survivor_run = mkdir -p $(2) && sed 's|^rtl/|$(1)/|' eco/unit/loop_filter.f > $(2)/sources.f && \
	$(call SIM_UNIT,loop_filter_tb,-f $(2)/sources.f) > $(2)/run.log 2>&1 && grep -q "loop_filter_tb: PASS" $(2)/run.log

# Survivor 10, bit 21 of the low-clamped backward kick stuck at 1
$(ECO_SURVIVOR_DIR)/kick-backward-low/rtl/rdc_loop_filter.sv: $(ECO_SRC)/patched scripts/substitute.py
	@echo "eco survivors: bit 21 of KICK_LOW - half_size stuck at 1 in a copy of the patched RTL"
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(ECO_SRC)/rtl/*.sv $(@D)/
	@$(PYTHON) scripts/substitute.py $@ "25'(KICK_LOW - half_size)" "25'(KICK_LOW - half_size) | 25'h200000" \
		--after "end else if (proportional < KICK_LOW) begin"

# Check the kicks of the patched copy's loop filter
# The NCO never takes the backward kick of a low-clamped update, so only this bench sees survivor 10.
eco-mutant-survivors: eco-src $(ECO_SURVIVOR_BENCH)
	@echo "eco survivors: loop filter bench on $(ECO_SRC)/rtl"
	@if $(call eco_survivor_run,$(ECO_SRC)/rtl,$(ECO_SURVIVOR_DIR)/patched); then \
		grep "updates checked" $(ECO_SURVIVOR_DIR)/patched/run.log; \
		echo "eco survivors: the loop filter bench passed on the patched copy"; \
	else tail -5 $(ECO_SURVIVOR_DIR)/patched/run.log; \
		echo "eco survivors: the loop filter bench FAILED on the patched copy"; exit 1; fi

# The same bench must fail on survivor 10, at kick_backward of a low-clamped update
eco-mutant-survivors-fails: $(ECO_SURVIVOR_DIR)/kick-backward-low/rtl/rdc_loop_filter.sv $(ECO_SURVIVOR_BENCH)
	@echo "eco survivors: loop filter bench on survivor 10"
	@if $(call eco_survivor_run,$(ECO_SURVIVOR_DIR)/kick-backward-low/rtl,$(ECO_SURVIVOR_DIR)/kick-backward-low); then \
		echo "eco survivors: survivor 10 NOT caught, the loop filter bench passes on it"; exit 1; \
	elif grep -q "clamped low: kick_backward" $(ECO_SURVIVOR_DIR)/kick-backward-low/run.log; then \
		grep "clamped low: kick_backward" $(ECO_SURVIVOR_DIR)/kick-backward-low/run.log | sed 's/^/    /'; \
		echo "eco survivors: survivor 10 caught by the loop filter bench"; \
	else tail -5 $(ECO_SURVIVOR_DIR)/kick-backward-low/run.log; \
		echo "eco survivors: the loop filter bench failed on survivor 10 but not at kick_backward"; exit 1; fi
