# Long reads from random start states

START_DIR ?= build/start_states
START_SEEDS ?= 1-200
START_JOBS ?= 4
START_PLUSARGS ?= +test=longread +period_ns=7.5

START_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
START_MODELS = \
	$(START_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(START_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(START_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(START_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(START_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(START_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(START_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(START_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The design description that names the RTL and bench files, eco/design.json for the changed copy
START_DESIGN_JSON ?= design.json
START_DESIGN = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(START_DESIGN_JSON)'))['files']))")
START_BENCH_TOP = $(shell $(PYTHON) -c "import json; print(json.load(open('$(START_DESIGN_JSON)'))['bench']['top'])")
START_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(START_DESIGN_JSON)'))['bench']['files']))") \
	tests/start_states/longread_errors.sv

START_RUN = $(PYTHON) scripts/check_start_states.py --jobs $(START_JOBS) --plusargs $(START_PLUSARGS) \
	--simulator "$(call SIM_START_STATE,$(TOP),$(START_BENCH_TOP) longread_errors)"

.PHONY: check-start-states check-start-states-fails check-start-states-integrator-fails

# Every start must read the long read's case without a bit in error
check-start-states:
	@$(START_RUN) --seeds $(START_SEEDS) --work $(START_DIR) --sources $(START_MODELS) $(START_DESIGN) $(START_BENCH)

# The check must fail on an RTL copy whose LMS reads the delay line at a read's first pair
# Step 0 then reads address 511, which no write of the read has reached, so the delay line's
# power-up contents steer the first tap update. From seeds 1 to 8 this slipped seeds 2, 3 and 5
# before the AGC acquisition phase and the refitted presets. With them, all eight read cleanly
# (run r17), so this bad input no longer fails the check: a listed miss, kept in the own checks.
START_BAD_DIR ?= build/start_states_bad
START_BAD_SEEDS ?= 1-8

check-start-states-fails:
	@rm -rf $(START_BAD_DIR) && mkdir -p $(START_BAD_DIR)/rtl && cp rtl/*.sv $(START_BAD_DIR)/rtl/
	@sed -i -e 's/first_step ? 3.d0 : //' -e 's/ & ~first_step;/;/' $(START_BAD_DIR)/rtl/rdc_lms.sv
	@if grep -q -e 'first_step ?' -e '~first_step' $(START_BAD_DIR)/rtl/rdc_lms.sv \
		|| cmp -s rtl/rdc_lms.sv $(START_BAD_DIR)/rtl/rdc_lms.sv; then \
		echo "start states: the LMS guard on the first pair was not found in rtl/rdc_lms.sv"; exit 1; fi
	@echo "start states: the check must fail on $(START_BAD_DIR)/rtl, LMS guard on the first pair removed"
	@$(START_RUN) --seeds $(START_BAD_SEEDS) --work $(START_BAD_DIR)/logs \
		--sources $(START_MODELS) $(addprefix $(START_BAD_DIR)/,$(START_DESIGN)) $(START_BENCH) \
		> $(START_BAD_DIR)/check.log 2>&1; status=$$?; cat $(START_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^start [0-9]*: slip' $(START_BAD_DIR)/check.log; then \
		echo "start states: the check failed as expected"; \
	else echo "start states: the check did not fail on the bad RTL"; exit 1; fi

# The check must fail on an RTL copy whose loop filter integrator has neither reset nor restart
# The first read then starts from the integrator's power-up frequency. From seeds 1 to 8 every
# start lost lock when this bad input was added.
START_INT_DIR ?= build/start_states_integrator

check-start-states-integrator-fails:
	@rm -rf $(START_INT_DIR) && mkdir -p $(START_INT_DIR)/rtl && cp rtl/*.sv $(START_INT_DIR)/rtl/
	@$(PYTHON) scripts/drop_lines.py $(START_INT_DIR)/rtl/rdc_loop_filter.sv \
		"frequency <= '0;" "end else if (restart) begin" "frequency <= '0;"
	@echo "start states: the check must fail on $(START_INT_DIR)/rtl, loop filter integrator without reset or restart"
	@$(START_RUN) --seeds $(START_BAD_SEEDS) --work $(START_INT_DIR)/logs \
		--sources $(START_MODELS) $(addprefix $(START_INT_DIR)/,$(START_DESIGN)) $(START_BENCH) \
		> $(START_INT_DIR)/check.log 2>&1; status=$$?; cat $(START_INT_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^start [0-9]*: slip' $(START_INT_DIR)/check.log; then \
		echo "start states: the check failed as expected"; \
	else echo "start states: the check did not fail on the bad RTL"; exit 1; fi
