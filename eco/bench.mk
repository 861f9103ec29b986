# Hang-up cases of the functional change

ECO_RUNS_DIR ?= $(ECO_BUILD)/bench_runs
ECO_PROBE = $(ECO_SRC)/tb/rdc_tb_half_moves.sv

# The simulator command of the read start sweep, one simulation thread a run, with the probe as a second top
ECO_RUN = $(PYTHON) eco/bench_runs.py --simulator "$(call SIM_READ_PHASES,holmium_rdc_tb rdc_tb_half_moves)" \
	--models $(READ_PHASE_MODELS) --design eco/design.json --source $(ECO_SRC) --probe $(ECO_PROBE)

ECO_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_NONE := eco/mutants/unchanged/comment.patch

.PHONY: eco-half-moves eco-bench-probe eco-mutants eco-mutants-fails eco-start-states eco-read-phases

# Measure every forced half-bit move of the acquire run
eco-half-moves: eco-src
	@$(ECO_RUN) --runs test=acquire --work $(ECO_RUNS_DIR)/half_moves; status=$$?; \
		grep -h -e '^HALF MOVES' -e 'ERROR half moves' $(ECO_RUNS_DIR)/half_moves/clean/test=acquire.log; \
		exit $$status

# Every bench run with the probe
eco-bench-probe: eco-src
	@$(ECO_RUN) --work $(ECO_RUNS_DIR)/all

# Every mutant must fail a bench run, and the copy without one must pass them all
eco-mutants: eco-src
	@$(ECO_RUN) --mutants $(ECO_MUTANTS) --work $(ECO_RUNS_DIR)/mutants

# A patch that changes only a comment must be reported as a survivor
eco-mutants-fails: eco-src
	@echo "eco bench: make eco-mutants must fail on $(ECO_MUTANT_NONE)"
	@mkdir -p $(ECO_RUNS_DIR)
	@if $(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=$(ECO_MUTANT_NONE) ECO_RUNS_DIR=$(ECO_RUNS_DIR)/bad \
		> $(ECO_RUNS_DIR)/mutants_bad.log 2>&1; then \
		cat $(ECO_RUNS_DIR)/mutants_bad.log; echo "eco bench: the mutant check passed a mutant that changes nothing"; exit 1; \
	elif grep -q 'mutant comment: survived' $(ECO_RUNS_DIR)/mutants_bad.log; then \
		grep -e 'mutant comment' -e 'mutants caught' $(ECO_RUNS_DIR)/mutants_bad.log; \
		echo "eco bench: the mutant check failed as expected"; \
	else cat $(ECO_RUNS_DIR)/mutants_bad.log; echo "eco bench: the mutant check failed without a survivor"; exit 1; fi

# Random start states and read start delays on the changed copy
# The changed acquire test reads the regression case too, six reads of which five are judged.
ECO_READ_PHASE_TESTS ?= workload:1 acquire:6:5 longread:1
eco-start-states: eco-src
	@$(MAKE) --no-print-directory check-start-states START_DESIGN_JSON=eco/design.json START_DIR=$(ECO_BUILD)/start_states

eco-read-phases: eco-src
	@$(MAKE) --no-print-directory check-read-phases READ_PHASE_DESIGN_JSON=eco/design.json READ_PHASE_DIR=$(ECO_BUILD)/read_phases \
		READ_PHASE_TESTS="$(ECO_READ_PHASE_TESTS)"
