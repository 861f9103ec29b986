# Core leakage at the fast process, 1.32 V and a 125 C junction

LEAK_INSTANCES ?= $(MET_BUILD)/final/$(TOP).def
LEAK_DIR ?= $(MET_BUILD)/leakage
LEAK_KIT ?= $(PDK_ROOT)/ihp-sg13g2
LEAK_STDCELL_LIBS ?= $(LEAK_KIT)/libs.ref/sg13g2_stdcell/lib
NGSPICE ?= ngspice

LEAK_RUN = $(PYTHON) scripts/hot_leakage.py --io-libs $(LEAK_KIT)/libs.ref/sg13g2_io/lib \
	--sram-libs $(LEAK_KIT)/libs.ref/sg13g2_sram/lib --sram-cdl $(LEAK_KIT)/libs.ref/sg13g2_sram/cdl \
	--models $(LEAK_KIT)/libs.tech/ngspice --stdcell-spice $(LEAK_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
	--ngspice $(NGSPICE)

.PHONY: hot-leakage hot-leakage-fails

# The ngspice runs are kept in $(LEAK_DIR)/spice and rerun only when a deck changes
hot-leakage:
	$(LEAK_RUN) --stdcell-libs $(LEAK_STDCELL_LIBS) --instances $(LEAK_INSTANCES) --work $(LEAK_DIR)

# A cell that the kit lacks, then a Liberty whose leakage unit is an energy
hot-leakage-fails:
	@$(call expect_failure,$(LEAK_RUN) --stdcell-libs $(LEAK_STDCELL_LIBS) \
		--instances tests/cases/leakage_missing/cells.def --work $(BUILD)/cases/leakage_missing,no Liberty cell sg13g2_inv_3)
	@$(call expect_failure,$(LEAK_RUN) --stdcell-libs tests/cases/leakage_unit \
		--instances tests/cases/leakage_unit/cells.def --work $(BUILD)/cases/leakage_unit,unknown leakage_power_unit)
