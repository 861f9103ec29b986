# Survivors of the release mutant check

MUTANT_DIR ?= build/mutants
MUTANT_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_DEPS := $(FLOW_RTL) design.json scripts/substitute.py tests/mutants.mk
MUTANT_SOFT_RESET := end else if (!soft_rst_n) begin

.PHONY: mutant-survivors mutant-survivors-fails mutant-proofs mutant-proofs-fails \
	mutant-preset-read mutant-baseline-soft-reset

# Copy the committed RTL into a mutant's folder
# The file list keeps the order of design.json, with new files after it, and also names the macro
# model that the equivalence checks read in place of the preset memory macro.
mutant_copy = rm -rf $(@D) && mkdir -p $(@D)/rtl && cp $(FLOW_RTL) $(@D)/rtl/
mutant_list = for file in $(MUTANT_FILES); do echo $(@D)/$$file; done > $@; \
	for file in $(@D)/rtl/*.sv; do grep -qx "$$file" $@ || echo $$file >> $@; done; \
	echo tests/mutants/preset_macro_model.sv >> $@

$(MUTANT_DIR)/committed.txt: $(MUTANT_DEPS)
	@mkdir -p $(@D)
	@for file in $(MUTANT_FILES) tests/mutants/preset_macro_model.sv; do echo $$file; done > $@

# Survivor 3, the preset read-data register enable stuck at 1
$(MUTANT_DIR)/preset-read-1/files.txt: $(MUTANT_DEPS)
	@echo "mutants: preset read-data enable stuck at 1 in every preset memory"
	@$(mutant_copy)
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_sram_1p256x32.sv "if (read_macro) begin" "if (1'b1) begin"
	@$(mutant_list)

# The same enable stuck at 0, which starves the loader
$(MUTANT_DIR)/preset-read-0/files.txt: $(MUTANT_DEPS)
	@echo "mutants: preset read-data enable stuck at 0 in every preset memory"
	@$(mutant_copy)
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_sram_1p256x32.sv "if (read_macro) begin" "if (1'b0) begin"
	@$(mutant_list)

# The enable stuck at 1 or 0 in u_preset0 alone, as the release check drew it
# The changed wrapper is a copy under its own name, and only u_preset0 instantiates it.
$(MUTANT_DIR)/preset0-read-%/files.txt: $(MUTANT_DEPS)
	@echo "mutants: preset read-data enable stuck at $* in u_preset0"
	@$(mutant_copy)
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_sram_1p256x32.sv "module rdc_sram_1p256x32 (" \
		"module rdc_sram_1p256x32_preset0 (" --out $(@D)/rtl/rdc_sram_1p256x32_preset0.sv
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_sram_1p256x32_preset0.sv "if (read_macro) begin" "if (1'b$*) begin"
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_host.sv "rdc_sram_1p256x32 u_preset0 (" "rdc_sram_1p256x32_preset0 u_preset0 ("
	@$(mutant_list)

# Survivor 18, bit 7 of sample0's soft-reset value inverted
$(MUTANT_DIR)/baseline-sample0/files.txt: $(MUTANT_DEPS)
	@echo "mutants: baseline sample0 soft-reset value 8'h80"
	@$(mutant_copy)
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_baseline.sv "sample0      <= '0;" "sample0      <= 8'h80;" \
		--after "$(MUTANT_SOFT_RESET)"
	@$(mutant_list)

# The soft-reset value of sample_valid inverted, which lets samples out during a soft reset
$(MUTANT_DIR)/baseline-valid/files.txt: $(MUTANT_DEPS)
	@echo "mutants: baseline sample_valid soft-reset value 1"
	@$(mutant_copy)
	@$(PYTHON) scripts/substitute.py $(@D)/rtl/rdc_baseline.sv "sample_valid <= 1'b0;" "sample_valid <= 1'b1;" \
		--after "$(MUTANT_SOFT_RESET)"
	@$(mutant_list)

# Build a unit bench on a mutant's RTL
# Arguments: the bench, then the mutant.
mutant_bench = sed 's|^rtl/|$(MUTANT_DIR)/$(2)/rtl/|' tests/unit/$(1).f > $(MUTANT_DIR)/$(2)/$(1).f && \
	mkdir -p $(MUTANT_DIR)/$(2)/$(1) && \
	verilator $(VERILATOR_FLAGS) -f $(MUTANT_DIR)/$(2)/$(1).f --top-module $(1)_tb \
		--Mdir $(MUTANT_DIR)/$(2)/$(1)/obj -o ../bench > $(MUTANT_DIR)/$(2)/$(1)/build.log 2>&1 \
		|| { tail -20 $(MUTANT_DIR)/$(2)/$(1)/build.log; exit 1; }

# Catch a mutant with a unit bench
# The bench must pass on the committed RTL and fail on the mutant. Arguments: the bench, then the mutant.
mutant_caught = \
	echo "mutants: $(1) bench on the committed RTL"; \
	$(UNIT_DIR)/$(1)/bench +period_ns=7.5 > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	if ! grep -q "$(1)_tb: PASS" $(UNIT_DIR)/$(1)/run.log || grep -qE "FAIL|%Error" $(UNIT_DIR)/$(1)/run.log; then \
		tail -5 $(UNIT_DIR)/$(1)/run.log; echo "mutants: the $(1) bench fails on the committed RTL"; exit 1; fi; \
	echo "mutants: $(1) bench on mutant $(2)"; \
	$(call mutant_bench,$(1),$(2)); \
	$(MUTANT_DIR)/$(2)/$(1)/bench +period_ns=7.5 > $(MUTANT_DIR)/$(2)/$(1)/run.log 2>&1; \
	if grep -q "$(1)_tb: PASS" $(MUTANT_DIR)/$(2)/$(1)/run.log && ! grep -qE "FAIL|%Error" $(MUTANT_DIR)/$(2)/$(1)/run.log; then \
		echo "mutants: $(2) NOT caught, the $(1) bench passes on it"; exit 1; fi; \
	grep -m1 -E "FAIL|%Error" $(MUTANT_DIR)/$(2)/$(1)/run.log | sed 's/^/    /'; \
	echo "mutants: $(2) caught by the $(1) bench"

# Close each survivor with the bench that catches it
mutant-preset-read: $(MUTANT_DIR)/preset-read-1/files.txt $(UNIT_DIR)/preset_memory/bench
	@$(call mutant_caught,preset_memory,preset-read-1)

mutant-baseline-soft-reset: $(MUTANT_DIR)/baseline-sample0/files.txt $(UNIT_DIR)/capture/bench
	@$(call mutant_caught,capture,baseline-sample0)

mutant-survivors:
	@status=0; for target in mutant-preset-read mutant-baseline-soft-reset; do \
		$(MAKE) --no-print-directory $$target || status=1; done; \
	if [ $$status -eq 0 ]; then echo "mutants: both survivors closed"; \
	else echo "mutants: a survivor is not closed"; exit 1; fi

# See each closing bench fail on a mutation that a port shows
# The read-data enable stuck at 0 leaves read_data at zero, and sample_valid high in a soft reset
# passes stale samples on, so both benches must fail, whereas a bench that fails on nothing would
# also have "caught" the survivors.
mutant-survivors-fails: $(MUTANT_DIR)/preset-read-0/files.txt $(MUTANT_DIR)/baseline-valid/files.txt \
		$(UNIT_DIR)/preset_memory/bench $(UNIT_DIR)/capture/bench
	@$(call mutant_caught,preset_memory,preset-read-0)
	@$(call mutant_caught,capture,baseline-valid)
	@echo "mutants: both closing benches failed on the observable mutations, as they must"

# Equivalence of each survivor, unit first and then its parent
# Each unit alone shows the change at a port (read_data after a reset before any read, sample0 in a
# soft reset), so the proof is taken on the parent in which nothing shows it. The preset macros are
# read through tests/mutants/preset_macro_model.sv: a box of any contents behind the read register,
# which changes only on a clock edge with A_MEN and A_REN high. An undecided proof is no pass, and
# both parent proofs end undecided within their budgets, which is why the benches above close the
# survivors and mutant-proofs stays outside the landing checks.
MUTANT_HOST_WALL ?= 1800
MUTANT_CORE_WALL ?= 1800
MUTANT_UNIT_WALL ?= 300
MUTANT_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# Arguments: the mutant, the unit, its budget, then the unit's clocks and resets as options
mutant_proof = $(UNIT_EQUIV) --work $(MUTANT_DIR)/$(1)/equivalence-$(2) --top $(2) --wall $(3) \
	--golden $(MUTANT_DIR)/committed.txt --candidate $(MUTANT_DIR)/$(1)/files.txt \
	--blackbox rdc_macro_array $(addprefix --macro ,$(MUTANT_MACROS)) $(4)

MUTANT_WRAPPER_PORTS := --clock clk --reset rst_n=0
MUTANT_HOST_PORTS := --clock clk --clock bist_clk --clock spi_sclk --clock spi_cs_n --reset rst_n=0 --reset spi_rst_n_pad=0
MUTANT_BASELINE_PORTS := --clock clk --reset rst_n=0
MUTANT_CORE_PORTS := --clock clk --clock adc_clk --clock spi_sclk --clock spi_cs_n --reset rst_n=0

# Prove a mutant equal on its unit, or else on the parent
# Arguments: the mutant and its unit with the unit's options, then the mutant in the parent, the
# parent, its budget and its options.
mutant_closure_proof = \
	$(call mutant_proof,$(1),$(2),$(MUTANT_UNIT_WALL),$(3)); unit=$$?; \
	if [ $$unit -eq 0 ]; then echo "mutants: $(1) proved equal on $(2)"; exit 0; fi; \
	if [ $$unit -ne 1 ]; then echo "mutants: $(1) on $(2) was not judged"; exit 1; fi; \
	echo "mutants: $(2) alone shows $(1) at a port, so $(5) is checked"; \
	$(call mutant_proof,$(4),$(5),$(6),$(7)); parent=$$?; \
	if [ $$parent -eq 0 ]; then echo "mutants: $(4) proved equal on $(5)"; \
	else echo "mutants: $(4) NOT proved on $(5)"; exit 1; fi

mutant-proofs: $(MUTANT_DIR)/committed.txt $(MUTANT_DIR)/preset-read-1/files.txt \
		$(MUTANT_DIR)/preset0-read-1/files.txt $(MUTANT_DIR)/baseline-sample0/files.txt
	@status=0; \
	( $(call mutant_closure_proof,preset-read-1,rdc_sram_1p256x32,$(MUTANT_WRAPPER_PORTS),preset0-read-1,rdc_host,$(MUTANT_HOST_WALL),$(MUTANT_HOST_PORTS)) ) || status=1; \
	( $(call mutant_closure_proof,baseline-sample0,rdc_baseline,$(MUTANT_BASELINE_PORTS),baseline-sample0,rdc_core,$(MUTANT_CORE_WALL),$(MUTANT_CORE_PORTS)) ) || status=1; \
	exit $$status

# See the parent proofs fail on observable mutations
# A difference must be found; no answer within the budget does not count.
mutant-proofs-fails: $(MUTANT_DIR)/committed.txt $(MUTANT_DIR)/preset0-read-0/files.txt $(MUTANT_DIR)/baseline-valid/files.txt
	@status=0; \
	$(call mutant_proof,preset0-read-0,rdc_host,$(MUTANT_HOST_WALL),$(MUTANT_HOST_PORTS)); \
	if [ $$? -eq 1 ]; then echo "mutants: the rdc_host proof failed on preset0-read-0 as expected"; \
	else echo "mutants: the rdc_host proof found no difference in preset0-read-0"; status=1; fi; \
	$(call mutant_proof,baseline-valid,rdc_core,$(MUTANT_CORE_WALL),$(MUTANT_CORE_PORTS)); \
	if [ $$? -eq 1 ]; then echo "mutants: the rdc_core proof failed on baseline-valid as expected"; \
	else echo "mutants: the rdc_core proof found no difference in baseline-valid"; status=1; fi; \
	exit $$status
