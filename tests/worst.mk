# Release 1.3 at the worst-case current corner

WORST_SIGNOFF := signoff/$(MET_TOP)_worst.toml
WORST_OUT := build/signoff/holmium_rdc-metal-worst
WORST_DIR := $(MET_BUILD)/worst
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
IO_LIB := $(KIT_LIB)/sg13g2_io/lib/sg13g2_io
MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
memory_libs = $(foreach memory,$(MEMORIES),$(KIT_LIB)/sg13g2_sram/lib/$(memory)_$(1).lib)

# Fast corner of the power analysis, as in the sign-off's worst-corner configuration
WORST_LIBS = $(CELL_LIB)_fast_1p32V_m40C.lib $(IO_LIB)_fast_1p32V_3p6V_m40C.lib $(call memory_libs,fast_1p32V_m55C)

.PHONY: corner-ratios worst-signoff worst-em worst-ir worst-idle worst-checks worst-doc-figures

# Write the power guide's table of library ratios from release 1.3's typical power table
CORNER_TABLE := doc/figures/corner_ratios.rst
CORNER_RUN = $(PYTHON) scripts/corner_ratios.py --subset --instances build/signoff/holmium_rdc-metal/power/instances.tsv \
	--rst $(CORNER_TABLE)
corner-ratios:
	$(CORNER_RUN) --label "Standard cells" --base $(CELL_LIB)_typ_1p20V_25C.lib \
		--corner fast_1p32V_m40C $(CELL_LIB)_fast_1p32V_m40C.lib --corner slow_1p08V_125C $(CELL_LIB)_slow_1p08V_125C.lib \
		--corner slow_1p35V_125C $(CELL_LIB)_slow_1p35V_125C.lib
	$(CORNER_RUN) --append --label "Memories" --base $(call memory_libs,typ_1p20V_25C) \
		--corner fast_1p32V_m55C $(call memory_libs,fast_1p32V_m55C) --corner slow_1p08V_125C $(call memory_libs,slow_1p08V_125C)
	$(CORNER_RUN) --append --label "Pad cells" --base $(IO_LIB)_typ_1p2V_3p3V_25C.lib \
		--corner fast_1p32V_3p6V_m40C $(IO_LIB)_fast_1p32V_3p6V_m40C.lib \
		--corner slow_1p08V_3p0V_125C $(IO_LIB)_slow_1p08V_3p0V_125C.lib

# Judge release 1.3 whole with the power analysis at the fast corner
worst-signoff: $(MET_BUILD)/final/$(TOP).openroad.odb $(MET_BUILD)/final/$(TOP).gds metal-views metal-synth
	signoff run $(WORST_SIGNOFF)

# Current density and drop at 1.25 times the fast corner's current
WORST_MAKE = $(MAKE) --no-print-directory BUILD=$(MET_BUILD) DESIGN_JSON=metal/design.json POWER_SIGNOFF=$(WORST_OUT) \
	-o $(MET_BUILD)/final/$(TOP).def -o $(MET_BUILD)/final/$(TOP).gds

worst-em:
	@$(WORST_MAKE) check-em

worst-ir:
	@$(WORST_MAKE) check-ir

# Idle against read power with the fast libraries, in a folder of its own
worst-idle: $(MET_BUILD)/final/$(TOP).def
	@$(WORST_MAKE) check-power POWER_DIR=$(WORST_DIR)/power POWER_LIBS="$(WORST_LIBS)" \
		POWER_SPEF=$(WORST_OUT)/parasitics/fast_1p32V_m40C.spef

WORST_CHECKS := worst-em worst-ir worst-idle
worst-checks:
	@failed=""; \
	for check in $(WORST_CHECKS); do \
		echo "worst: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "worst: checks failed:$$failed"; exit 1; fi

# Write the power guide's worst-corner tables from that run, e.g. make worst-doc-figures DOC_RUN=r35 DOC_COMMIT=abc1234
worst-doc-figures:
	@if [ -z "$(DOC_RUN)" ] || [ -z "$(DOC_COMMIT)" ]; then \
		echo "worst: name the sign-off run and its commit, e.g. make worst-doc-figures DOC_RUN=r35 DOC_COMMIT=abc1234"; exit 1; fi
	$(DOC_FIGURES_RUN) --signoff $(WORST_OUT) --def $(MET_BUILD)/final/$(TOP).def --idle-report $(WORST_DIR)/power/idle_power.rpt \
		--run $(DOC_RUN) --commit $(DOC_COMMIT) --out $(DOC_FIGURES) --prefix worst_ --power-only --cell-lefs $(EM_LEFS) \
		--corner "the worst-case current corner (fast, 1.32 V)" --supply 1.32 --io-supply 3.6
