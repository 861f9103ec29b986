# Documents and their figure tables

# The sign-off run whose figures the documents show; another run's folder can be given
DOC_SIGNOFF ?= build/signoff/$(TOP)
DOC_DEF ?= $(DOC_SIGNOFF)/layout/final.def
DOC_IDLE_REPORT ?= $(POWER_DIR)/idle_power.rpt
DOC_FIGURES ?= doc/figures
DOC_RUN ?=
DOC_COMMIT ?=
DOC_PAGES := $(wildcard doc/*.rst)

DOC_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DOC_LEFS = \
	$(DOC_KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(DOC_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(DOC_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	$(DOC_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

DOC_FIGURES_RUN = $(PYTHON) scripts/doc_figures.py --tech-lef $(TECH_LEF) --lef $(DOC_LEFS)

.PHONY: doc-figures doc-figures-fails doc-check doc-check-fails

# Write every figure table and the IR map from one sign-off run
# Give the run and its commit, e.g. make doc-figures DOC_RUN=r12 DOC_COMMIT=abc1234, then check the pages.
doc-figures:
	@if [ -z "$(DOC_RUN)" ] || [ -z "$(DOC_COMMIT)" ]; then \
		echo "doc: name the sign-off run and its commit, e.g. make doc-figures DOC_RUN=r12 DOC_COMMIT=abc1234"; exit 1; fi
	$(DOC_FIGURES_RUN) --signoff $(DOC_SIGNOFF) --def $(DOC_DEF) --idle-report $(DOC_IDLE_REPORT) \
		--run $(DOC_RUN) --commit $(DOC_COMMIT) --out $(DOC_FIGURES) --cell-lefs $(EM_LEFS)
	$(PYTHON) scripts/ir_map.py --voltage $(DOC_SIGNOFF)/ir/VDD.voltage.csv --png doc/ir_vdd.png \
		--rst $(DOC_FIGURES)/ir_vdd.rst --run $(DOC_RUN) --commit $(DOC_COMMIT)
	@$(MAKE) --no-print-directory doc-check

# A sign-off folder without timing or IR results must stop the tables
doc-figures-fails:
	@$(call expect_failure,$(DOC_FIGURES_RUN) --signoff tests/cases/ir_over --def tests/cases/em_over/grid.def \
		--idle-report tests/cases/power_over/idle_power.rpt --run bad --commit none --out $(BUILD)/doc_bad,is missing)

# Build every page and stop at the first warning
doc-check:
	@for page in $(DOC_PAGES); do \
		echo "doc: checking $$page"; \
		$(PYTHON) -m docutils --halt=warning $$page > /dev/null || { echo "doc: $$page FAILED"; exit 1; }; \
	done; echo "doc: every page builds without a warning"

# A page with a broken table and a missing include must fail
doc-check-fails:
	@$(call expect_failure,$(PYTHON) -m docutils --halt=warning tests/cases/doc_bad.rst /dev/null,WARNING\|ERROR\|SEVERE)
