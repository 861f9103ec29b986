# Power, IR drop and supply current density

# The sign-off's output of a whole run; another run's folder can be given
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_DIR ?= $(BUILD)/power
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_DEF ?= $(BUILD)/final/$(TOP).def
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_SDC ?= constraints/func.sdc
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SUPPLY_NETS ?= VDD VSS
STA ?= sta

# Typical corner, as in the sign-off's power check
POWER_LIBS = \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

.PHONY: check-em check-em-fails check-ir check-ir-fails check-power check-power-fails

# Pass only where the script fails and names the cause
# Arguments: command, then a text that its output must hold.
expect_failure = output=$$($(1) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '$(2)'; then \
		echo "failed as expected"; \
	else \
		echo "did not fail on a bad input"; exit 1; \
	fi

# Current over the workload's at which drop and current density are judged
PEAK_SCALE ?= 1.25

# Cell, pad, bond pad and memory views, whose supply pins carry current too
EM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(foreach macro,$(GDS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

EM_RUN = $(PYTHON) scripts/check_em.py --lef $(TECH_LEF) --scale $(PEAK_SCALE)
IR_RUN = $(PYTHON) scripts/check_ir.py --scale $(PEAK_SCALE)
POWER_RUN = $(PYTHON) scripts/check_power.py

check-em:
	$(EM_RUN) --ir $(POWER_SIGNOFF)/ir --def $(POWER_DEF) --nets $(SUPPLY_NETS) --cell-lefs $(EM_LEFS)

# One Metal5 segment carries 1.56 times the derated limit, one segment inside a flipped cell's 0.3 um
# supply pin 1.67 times, and one short segment from a 0.44 um rail into a cell's 0.26 um finger 1.06 times,
# which a width taken along the segment's direction would read on the rail's 100 um length
check-em-fails:
	@$(call expect_failure,$(EM_RUN) --ir tests/cases/em_over --def tests/cases/em_over/grid.def --nets VDD,1 records over)
	@$(call expect_failure,$(EM_RUN) --ir tests/cases/em_pin_over --def tests/cases/em_pin_over/grid.def --nets VDD \
		--cell-lefs tests/cases/em_pin_over/cell.lef,pin   Metal1 .* 1 over)
	@$(call expect_failure,$(EM_RUN) --ir tests/cases/em_cross_over --def tests/cases/em_cross_over/grid.def --nets VDD \
		--cell-lefs tests/cases/em_cross_over/cell.lef,pin   Metal1 .* 1 over)

check-ir:
	$(IR_RUN) --report $(POWER_SIGNOFF)/report.json

# VSS drops 1.7% at the workload, 2.1% when scaled
check-ir-fails:
	@$(call expect_failure,$(IR_RUN) --report tests/cases/ir_over/report.json,FAIL: VSS above)

check-power: $(NETLIST_SIM_DIR)/bondpad.v
	$(POWER_RUN) --report $(POWER_REPORT) --work $(POWER_DIR) \
		--simulator "$(call SIM_NETLIST,power_window,$(SIM_ZERO_START))" \
		--sources $(NETLIST_MODELS) $(BENCH_FILES) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
		--sdc $(POWER_SDC) --libs $(POWER_LIBS) --sta "$(STA) -no_init -no_splash -exit"

# Idle cells take 9 of the read's 50 mW
check-power-fails:
	@$(call expect_failure,$(POWER_RUN) --report tests/cases/power_over/report.json --idle-report tests/cases/power_over/idle_power.rpt,above 15%)
