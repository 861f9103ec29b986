# Glitch power of the sustained read

# Release 1.3's sign-off run; another run's folder can be given
GLITCH_SIGNOFF ?= build/signoff/holmium_rdc-metal
GLITCH_DIR ?= $(MET_BUILD)/glitch
GLITCH_NETLIST ?= $(GLITCH_SIGNOFF)/layout/final.v
GLITCH_CORNER ?= fast_1p32V_m40C
GLITCH_SPEF ?= $(GLITCH_SIGNOFF)/parasitics/$(GLITCH_CORNER).spef
GLITCH_SDC ?= constraints/func.sdc
GLITCH_SDF ?= $(GLITCH_DIR)/$(GLITCH_CORNER).sdf
GLITCH_DESIGN_JSON ?= metal/design.json
GLITCH_CYCLES ?= 4000
# The IR limit holds at 1.25 times the read's power
GLITCH_LIMIT_PCT ?= 25

# Fast corner at 1.32 V and -40 C, with the memories' library at -55 C
GLITCH_LIBS = \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

GLITCH_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(GLITCH_DESIGN_JSON)'))['bench']['files']))")

.PHONY: check-glitch-power check-glitch-power-fails

$(GLITCH_SDF): scripts/write_sdf.tcl $(GLITCH_NETLIST) $(GLITCH_SPEF) $(GLITCH_SDC)
	@mkdir -p $(@D)
	@echo "glitch: writing the $(GLITCH_CORNER) SDF of $(GLITCH_NETLIST)"
	@SDF_LIBS="$(GLITCH_LIBS)" SDF_NETLIST=$(GLITCH_NETLIST) SDF_TOP=$(TOP) SDF_SPEF=$(GLITCH_SPEF) \
		SDF_CONSTRAINTS="$(GLITCH_SDC)" SDF_OUT=$@.part $(STA) -no_init -no_splash -exit scripts/write_sdf.tcl \
		> $(@D)/write_sdf.log 2>&1 && mv $@.part $@ || { tail -20 $(@D)/write_sdf.log; rm -f $@.part; exit 1; }

GLITCH_RUN = $(PYTHON) scripts/glitch_power.py --limit-pct $(GLITCH_LIMIT_PCT)

check-glitch-power: $(GLITCH_SDF) $(NETLIST_SIM_DIR)/bondpad.v
	$(GLITCH_RUN) --report $(GLITCH_SIGNOFF)/report.json --work $(GLITCH_DIR) --cycles $(GLITCH_CYCLES) \
		--simulator "$(call SIM_NETLIST,glitch_window,$(SIM_ZERO_START))" \
		--simulator-sdf "$(call SIM_NETLIST_SDF,glitch_window,bench.dut,$(GLITCH_SDF),$(GLITCH_DIR)/timing_checks.tsv,$(SIM_ZERO_START))" \
		--sim-summary "$(SIM_SDF_SUMMARY)" --timing-checks $(GLITCH_DIR)/timing_checks.tsv --sdf $(GLITCH_SDF) \
		--sources $(NETLIST_MODELS) $(GLITCH_BENCH_FILES) --netlist $(GLITCH_NETLIST) --spef $(GLITCH_SPEF) \
		--sdc $(GLITCH_SDC) --libs $(GLITCH_LIBS) --sta "$(STA) -no_init -no_splash -exit"

# Delays raise the combinational power from 50.9 to 92.0 mW, 33% of the read's core power
check-glitch-power-fails:
	@$(call expect_failure,$(GLITCH_RUN) --power-reports tests/cases/glitch_over/zero_power.rpt tests/cases/glitch_over/sdf_power.rpt,above $(GLITCH_LIMIT_PCT)%)
