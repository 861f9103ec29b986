# Read start phase sweep

READ_PHASE_DIR ?= build/read_phases
READ_PHASE_DELAYS ?= 0:59500:500

# Run two at a time to stay within four cores
# Each run keeps a second thread of the simulator busy beside its one simulation thread, about 1.7
# cores a run in all.
READ_PHASE_JOBS ?= 2

READ_PHASE_TESTS ?= workload:1 acquire:5:4 longread:1
READ_PHASE_PLUSARGS ?= +period_ns=7.5

READ_PHASE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
READ_PHASE_MODELS = \
	$(READ_PHASE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(READ_PHASE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(READ_PHASE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(READ_PHASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(READ_PHASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(READ_PHASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(READ_PHASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(READ_PHASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The design description that names the RTL and bench files, eco/design.json for the changed copy
READ_PHASE_DESIGN_JSON ?= design.json
READ_PHASE_SOURCES = $(READ_PHASE_MODELS) \
	$(shell $(PYTHON) -c 'import json; d = json.load(open("$(READ_PHASE_DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	tests/read_phases/read_errors.sv
READ_PHASE_TOPS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(READ_PHASE_DESIGN_JSON)"))["bench"]["top"])') read_errors

READ_PHASE_RUN = $(PYTHON) scripts/check_read_phases.py --jobs $(READ_PHASE_JOBS) --delays $(READ_PHASE_DELAYS) \
	--plusargs $(READ_PHASE_PLUSARGS) --simulator "$(call SIM_READ_PHASES,$(READ_PHASE_TOPS))" \
	--sources $(READ_PHASE_SOURCES)

.PHONY: check-read-phases check-read-phases-fails

# Every read of the three tests must pass at every start delay over one 30 ns cycle of clk and adc_clk
check-read-phases:
	@$(READ_PHASE_RUN) --tests $(READ_PHASE_TESTS) --work $(READ_PHASE_DIR)

# The sweep must fail on the preset image of commit db0ea43
# With that image the workload read goes wrong at sent bit 14317 at a third of the start delays, so
# the target also needs some delays to pass, to show that the failure follows the phase.
READ_PHASE_BAD_DIR ?= build/read_phases_bad

check-read-phases-fails:
	@rm -rf $(READ_PHASE_BAD_DIR) && mkdir -p $(READ_PHASE_BAD_DIR)/cases
	@cp tests/cases/*.hex $(READ_PHASE_BAD_DIR)/cases/
	@cp tests/cases/envelope_bad_presets.hex $(READ_PHASE_BAD_DIR)/cases/presets.hex
	@echo "read phases: the sweep must fail on the preset image of tests/cases/envelope_bad_presets.hex"
	@$(READ_PHASE_RUN) --tests workload:1 \
		--cases $(READ_PHASE_BAD_DIR)/cases --work $(READ_PHASE_BAD_DIR)/logs > $(READ_PHASE_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep -v ': pass,' $(READ_PHASE_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^workload [0-9.]* ns: fail' $(READ_PHASE_BAD_DIR)/check.log \
		&& grep -q '^workload [0-9.]* ns: pass' $(READ_PHASE_BAD_DIR)/check.log \
		&& ! grep -q ' ns: not run,' $(READ_PHASE_BAD_DIR)/check.log; then \
		echo "read phases: the sweep failed as expected"; \
	else echo "read phases: the sweep did not fail on the bad presets at some delays only"; exit 1; fi
