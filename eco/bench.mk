# Hang-up cases of the functional change

ECO_RUNS_DIR ?= $(ECO_BUILD)/bench_runs
ECO_PROBE = $(ECO_SRC)/tb/rdc_tb_half_moves.sv

# The simulator command of the read start sweep, one simulation thread a run, with the probe as a second top
ECO_RUN = $(PYTHON) eco/bench_runs.py --simulator "$(call SIM_READ_PHASES,holmium_rdc_tb rdc_tb_half_moves)" \
	--models $(READ_PHASE_MODELS) --design eco/design.json --source $(ECO_SRC) --probe $(ECO_PROBE)

.PHONY: eco-half-moves eco-bench-probe

# Measure every forced half-bit move of the acquire run
eco-half-moves: eco-src
	@$(ECO_RUN) --runs test=acquire --work $(ECO_RUNS_DIR)/half_moves; status=$$?; \
		grep -h -e '^HALF MOVES' -e 'ERROR half moves' $(ECO_RUNS_DIR)/half_moves/clean/test=acquire.log; \
		exit $$status

# Every bench run with the probe
eco-bench-probe: eco-src
	@$(ECO_RUN) --work $(ECO_RUNS_DIR)/all
