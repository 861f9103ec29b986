# Bench runs and mutants of the metal-only change

MET_RUNS_DIR ?= $(MET_BUILD)/bench_runs
MET_PROBE_FILE := tb/rdc_tb_half_moves.sv

# The simulator command of the read start sweep, one simulation thread a run, with the half-move probe as a second top
MET_RUN = $(PYTHON) eco/bench_runs.py --label "metal bench" \
	--simulator "$(call SIM_READ_PHASES,holmium_rdc_tb rdc_tb_half_moves)" --models $(READ_PHASE_MODELS)

MET_MUTANTS ?= $(sort $(wildcard metal/mutants/*.patch))
MET_MUTANT_NONE := metal/mutants/unchanged/comment.patch

.PHONY: metal-bench-probe metal-bench-release-fails metal-mutants metal-mutants-fails

# Every bench run of the metal copy with the probe
metal-bench-probe: metal-src
	@$(MET_RUN) --design metal/design.json --source $(MET_SRC) --probe $(MET_SRC)/$(MET_PROBE_FILE) --work $(MET_RUNS_DIR)/all

# Release 1.2's RTL under the metal bench
# The copy takes every metal patch but the RTL's (50 to 59). Its bench reads the cases of the metal copy,
# which those patches leave alone, so the metal copy is made first.
MET_RELEASE_BUILD := $(MET_BUILD)_release
MET_RELEASE_SRC := $(MET_RELEASE_BUILD)/src
MET_RELEASE_PATCHES := $(filter-out metal/5%,$(MET_PATCHES))

$(MET_RELEASE_SRC)/patched: $(ECO_SRC)/patched $(MET_PATCHES)
	@echo "metal: copying release 1.2's RTL, bench and cases to $(MET_RELEASE_SRC)"
	@rm -rf $(MET_RELEASE_SRC)
	@mkdir -p $(MET_RELEASE_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(MET_RELEASE_SRC)/
	@for patch in $(MET_RELEASE_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(MET_RELEASE_SRC) < $$patch > $(MET_RELEASE_SRC)/patch.log 2>&1 \
			|| { cat $(MET_RELEASE_SRC)/patch.log; echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Point the design description's files at the release copy
$(MET_RELEASE_BUILD)/design.json: metal/design.json
	@mkdir -p $(@D)
	@sed 's#"$(MET_SRC)/#"$(MET_RELEASE_SRC)/#' $< > $@

# Fails when any run of the release copy fails, and lists the bench's errors
metal-bench-release: metal-src $(MET_RELEASE_SRC)/patched $(MET_RELEASE_BUILD)/design.json
	@$(MET_RUN) --design $(MET_RELEASE_BUILD)/design.json --source $(MET_RELEASE_SRC) \
		--probe $(MET_RELEASE_SRC)/$(MET_PROBE_FILE) --work $(MET_RUNS_DIR)/release; status=$$?; \
		grep -H -e ' ERROR ' -e '^BENCH ' $(MET_RUNS_DIR)/release/clean/*.log | sed 's#^$(MET_RUNS_DIR)/release/clean/##'; \
		exit $$status

# Release 1.2's RTL must fail the new checks, FALSE_LOCK after a cured move among them
metal-bench-release-fails:
	@echo "metal bench: make metal-bench-release must fail on release 1.2's RTL"
	@mkdir -p $(MET_RUNS_DIR)
	@if $(MAKE) --no-print-directory metal-bench-release > $(MET_RUNS_DIR)/release.log 2>&1; then \
		cat $(MET_RUNS_DIR)/release.log; echo "metal bench: release 1.2's RTL passed the metal bench"; exit 1; \
	elif grep -q 'then L3 .* false lock 1' $(MET_RUNS_DIR)/release.log; then \
		grep -e 'then L3 .* false lock 1' -e 'BENCH FAIL' $(MET_RUNS_DIR)/release.log; \
		echo "metal bench: release 1.2's RTL failed as expected"; \
	else cat $(MET_RUNS_DIR)/release.log; echo "metal bench: release 1.2's RTL failed, but not on FALSE_LOCK after a cured move"; exit 1; fi

# Every mutant must fail a bench run, and the copy without one must pass them all
metal-mutants: metal-src
	@$(MET_RUN) --design metal/design.json --source $(MET_SRC) --probe $(MET_SRC)/$(MET_PROBE_FILE) \
		--mutants $(MET_MUTANTS) --work $(MET_RUNS_DIR)/mutants

# A patch that changes only a comment must be reported as a survivor
metal-mutants-fails: metal-src
	@echo "metal bench: make metal-mutants must fail on $(MET_MUTANT_NONE)"
	@mkdir -p $(MET_RUNS_DIR)
	@if $(MAKE) --no-print-directory metal-mutants MET_MUTANTS=$(MET_MUTANT_NONE) MET_RUNS_DIR=$(MET_RUNS_DIR)/bad \
		> $(MET_RUNS_DIR)/mutants_bad.log 2>&1; then \
		cat $(MET_RUNS_DIR)/mutants_bad.log; echo "metal bench: the mutant check passed a mutant that changes nothing"; exit 1; \
	elif grep -q 'mutant comment: survived' $(MET_RUNS_DIR)/mutants_bad.log; then \
		grep -e 'mutant comment' -e 'mutants caught' $(MET_RUNS_DIR)/mutants_bad.log; \
		echo "metal bench: the mutant check failed as expected"; \
	else cat $(MET_RUNS_DIR)/mutants_bad.log; echo "metal bench: the mutant check failed without a survivor"; exit 1; fi
