# Reference model of release 1.2, loop traces against the RTL, and the judged envelope runs

.PHONY: trace-rtl trace-replay-fails rtl-reads rtl-reads-fails envelope-seeds-1-2 envelope-seeds-1-2-fails \
	envelope-margin-1-2 envelope-rtl-1-2

# Release 1.0's RTL and presets, taken from its commit
RELEASE_1_0 := 5a629aa
RELEASE_1_0_DIR := build/release_1_0

$(RELEASE_1_0_DIR)/design.json:
	@mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) rtl design.json tests/cases/presets.hex tests/cases/presets.info.hex \
		| tar -x -C $(RELEASE_1_0_DIR)

# Sources of each release's RTL, read by the patched bench of release 1.2
# Every release reads its cases through the patched bench, so that the hangup test takes any zone.
RTL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_MODELS = \
	$(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RTL_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join("$(2)" + name for name in json.load(open("$(1)"))["files"]))')
RTL_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
RTL_CASES = build/holmium_rdc_eco/src/tests/cases

RTL_SOURCES_1.0 = $(call RTL_FILES,$(RELEASE_1_0_DIR)/design.json,$(RELEASE_1_0_DIR)/)
RTL_SOURCES_1.1 = $(call RTL_FILES,design.json,)
RTL_SOURCES_1.2 = $(call RTL_FILES,eco/design.json,)
RTL_PRESETS_1.0 = $(RELEASE_1_0_DIR)/tests/cases
RTL_PRESETS_1.1 = tests/cases
RTL_PRESETS_1.2 = $(RTL_CASES)
RTL_LOOP_1.0 = rtl11
RTL_LOOP_1.1 = rtl11
RTL_LOOP_1.2 = rtl12
RTL_TRACE_1.0 = tests/trace/loop_trace.sv
RTL_TRACE_1.1 = tests/trace/loop_trace.sv tests/trace/hangup_trace.sv
RTL_TRACE_1.2 = $(RTL_TRACE_1.1)

# Trace one read on the RTL of a release and on the model
# The read is an envelope corner, given as the sweep numbers it. The default is the corner of run
# r19 in zone 13, which release 1.0's RTL read correctly and the model with its own loop did not.
TRACE_RELEASE ?= 1.0
TRACE_SET ?= 900000
TRACE_ZONE ?= 13
TRACE_CORNER ?= 1
TRACE_OUT = build/trace/release_$(TRACE_RELEASE)
TRACE_SEED = $(shell echo $$(( $(TRACE_SET) + 1000 * ($(TRACE_ZONE) + 1) + $(TRACE_CORNER) )))
TRACE_TOPS = holmium_rdc_tb loop_trace $(if $(filter 1.0,$(TRACE_RELEASE)),,hangup_trace)

trace-rtl: eco-src $(RELEASE_1_0_DIR)/design.json
	@echo "trace: corner $(TRACE_CORNER) of zone $(TRACE_ZONE), seed set $(TRACE_SET), on release $(TRACE_RELEASE)'s RTL"
	@$(PYTHON) tests/trace/read_corners.py --jobs 1 --trace --work $(TRACE_OUT) \
		--simulator "$(call SIM_READ_PHASES,$(TRACE_TOPS))" \
		--sources $(RTL_MODELS) $(RTL_SOURCES_$(TRACE_RELEASE)) $(RTL_BENCH) $(RTL_TRACE_$(TRACE_RELEASE)) \
		--presets $(RTL_PRESETS_$(TRACE_RELEASE)) --cases-path $(RTL_CASES) \
		--seed-sets $(TRACE_SET) --zones $(TRACE_ZONE) --corners $(TRACE_CORNER) || true
	@echo "trace: the model's own loop against the RTL"
	@$(PYTHON) model/trace_read.py --seed $(TRACE_SET) --zone $(TRACE_ZONE) --corner-index $(TRACE_CORNER) \
		--presets $(RTL_PRESETS_$(TRACE_RELEASE))/presets.hex --timing-loop model --dump $(TRACE_OUT)/model_model.txt
	@$(PYTHON) tests/trace/compare_trace.py --model $(TRACE_OUT)/model_model.txt --rtl $(TRACE_OUT)/trace_$(TRACE_SEED).txt
	@echo "trace: the RTL's loop in the model against the RTL"
	@$(PYTHON) model/trace_read.py --seed $(TRACE_SET) --zone $(TRACE_ZONE) --corner-index $(TRACE_CORNER) \
		--presets $(RTL_PRESETS_$(TRACE_RELEASE))/presets.hex --timing-loop $(RTL_LOOP_$(TRACE_RELEASE)) \
		--dump $(TRACE_OUT)/model_$(RTL_LOOP_$(TRACE_RELEASE)).txt
	@$(PYTHON) tests/trace/compare_trace.py --model $(TRACE_OUT)/model_$(RTL_LOOP_$(TRACE_RELEASE)).txt \
		--rtl $(TRACE_OUT)/trace_$(TRACE_SEED).txt
	@echo "trace: the RTL's capture words through the model's loop, with the RTL's taps"
	$(PYTHON) tests/trace/replay_trace.py --rtl $(TRACE_OUT)/trace_$(TRACE_SEED).txt --zone $(TRACE_ZONE) \
		--presets $(RTL_PRESETS_$(TRACE_RELEASE))/presets.hex --timing-loop $(RTL_LOOP_$(TRACE_RELEASE)) --rtl-taps

# The replay must fail with the model's own adaptation in place of the RTL's taps
trace-replay-fails:
	@echo "trace: the replay of $(TRACE_OUT) must differ with the model's own taps"
	@if $(PYTHON) tests/trace/replay_trace.py --rtl $(TRACE_OUT)/trace_$(TRACE_SEED).txt --zone $(TRACE_ZONE) \
		--presets $(RTL_PRESETS_$(TRACE_RELEASE))/presets.hex --timing-loop $(RTL_LOOP_$(TRACE_RELEASE)); then \
		echo "trace: the replay matched with the model's taps"; exit 1; \
	elif [ $$? -eq 1 ]; then echo "trace: the replay differed as expected"; \
	else echo "trace: the replay did not run"; exit 1; fi

# Read envelope corners on the RTL of a release, four at a time
# RTL_READ_ARGS picks the reads (--seed-sets with --zones and --corners, or --reads by their own seeds)
# and may name the model's sweep logs of the same reads (--model) to list where the two differ.
RTL_RELEASE ?= 1.2
RTL_READ_ARGS ?= --seed-sets 900000 --zones 4 --corners 5
RTL_WORK ?= build/rtl_reads/release_$(RTL_RELEASE)
RTL_JOBS ?= 4

rtl-reads: eco-src $(RELEASE_1_0_DIR)/design.json
	@$(PYTHON) tests/trace/read_corners.py --jobs $(RTL_JOBS) --work $(RTL_WORK) \
		--simulator "$(call SIM_READ_PHASES,holmium_rdc_tb)" \
		--sources $(RTL_MODELS) $(RTL_SOURCES_$(RTL_RELEASE)) $(RTL_BENCH) \
		--presets $(RTL_PRESETS_$(RTL_RELEASE)) --cases-path $(RTL_CASES) $(RTL_READ_ARGS)

# The reads must fail on release 1.0's RTL and presets at the regression case's corner
rtl-reads-fails: eco-src $(RELEASE_1_0_DIR)/design.json
	@echo "rtl reads: release 1.0 must fail the corner of the false_lock case"
	@if $(MAKE) --no-print-directory rtl-reads RTL_RELEASE=1.0 RTL_WORK=build/rtl_reads/release_1.0_bad \
		RTL_READ_ARGS="--seed-sets 900000 --zones 4 --corners 5" > build/rtl_reads_bad.log 2>&1; then \
		echo "rtl reads: release 1.0 read the corner"; exit 1; \
	elif grep -q "1 of 1 reads failed on the RTL, 0 not run" build/rtl_reads_bad.log; then \
		echo "rtl reads: release 1.0 failed the corner as expected"; \
	else tail -5 build/rtl_reads_bad.log; echo "rtl reads: the read did not run"; exit 1; fi

# Judge release 1.2's model once on the seed sets of run r28, with the B4 fix and the round trip
# No trial and no fit reads these sets. The margin at amplitude 0.80 is a figure, not a pass condition.
ENVELOPE_1_2_DIR ?= build/envelope_seeds_1_2
ENVELOPE_1_2_MARGIN_DIR ?= build/envelope_margin_1_2

envelope-seeds-1-2:
	@echo "model: release 1.2's loop on the $(words $(ENVELOPE_SEEDS_1_2)) seed sets of run r28"
	@$(MAKE) --no-print-directory check-envelope-seeds ENVELOPE_SEEDS="$(ENVELOPE_SEEDS_1_2)" \
		ENVELOPE_SEED_DIR=$(ENVELOPE_1_2_DIR) ENVELOPE_PROCESSES=4 ENVELOPE_OPTIONS="--timing-loop rtl12"

# The same check must fail with release 1.0's presets, on a seed set of run r19 where they fail
envelope-seeds-1-2-fails: $(RELEASE_1_0_DIR)/design.json
	@echo "model: release 1.2's loop must fail seed set 300000 with release 1.0's presets"
	@if $(MAKE) --no-print-directory check-envelope-seeds ENVELOPE_SEEDS=300000 \
		ENVELOPE_SEED_DIR=build/envelope_seeds_1_2_bad ENVELOPE_PROCESSES=4 \
		ENVELOPE_OPTIONS="--timing-loop rtl12 --presets $(RELEASE_1_0_DIR)/tests/cases/presets.hex" \
		> build/envelope_seeds_1_2_bad.log 2>&1; then \
		echo "model: the old presets passed"; exit 1; \
	elif grep -qE "^model: [1-9][0-9]* failed corner reads over 1 seed sets" build/envelope_seeds_1_2_bad.log; then \
		grep -E "^model: [0-9]+ failed corner reads" build/envelope_seeds_1_2_bad.log; echo "model: the check failed as expected"; \
	else tail -5 build/envelope_seeds_1_2_bad.log; echo "model: the check did not finish"; exit 1; fi

envelope-margin-1-2:
	@$(MAKE) --no-print-directory check-envelope-seeds ENVELOPE_SEEDS="$(ENVELOPE_SEEDS_1_2)" \
		ENVELOPE_SEED_DIR=$(ENVELOPE_1_2_MARGIN_DIR) ENVELOPE_PROCESSES=4 \
		ENVELOPE_OPTIONS="--timing-loop rtl12 --amplitude 0.80" || true

# Read the first two of those sets on release 1.2's RTL, every zone and corner, and list each read
# whose result differs from the model's run above
envelope-rtl-1-2:
	@echo "rtl reads: release 1.2's RTL on seed sets $(wordlist 1,2,$(ENVELOPE_SEEDS_1_2)) of run r28"
	@$(MAKE) --no-print-directory rtl-reads RTL_RELEASE=1.2 RTL_WORK=build/rtl_reads/envelope_1_2 \
		RTL_READ_ARGS="--seed-sets $(wordlist 1,2,$(ENVELOPE_SEEDS_1_2)) --model $(ENVELOPE_1_2_DIR)"
