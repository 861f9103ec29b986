# Operating envelope sweep of the reference model

ENVELOPE_PROCESSES ?= 3

.PHONY: check-envelope check-envelope-fails check-envelope-seeds envelope-margin trace-read

# Print the sampling phase, frequency word, gain code, baseline and slicer
# statistics of one read of the sweep at chosen bits, for example
# make trace-read TRACE="--zone 13 --amplitude 0.85 --offset -10 --ppm -500 --phase 0.25 --seed 900000"
TRACE ?= --zone 13 --amplitude 0.85 --offset -10 --ppm -500 --phase 0.25 --seed 900000

trace-read:
	$(PYTHON) model/trace_read.py $(TRACE)

# Read every zone at every corner of the specified envelope
check-envelope:
	@echo "model: envelope sweep over 16 zones on $(ENVELOPE_PROCESSES) processes"
	$(PYTHON) model/check_envelope.py --processes $(ENVELOPE_PROCESSES)

# The sweep must fail on the preset image of commit db0ea43, from before the
# acquisition phase and the zone plan's move. A sweep that stops early is a
# failure of this target too.
check-envelope-fails:
	@echo "model: the envelope sweep must fail on tests/cases/envelope_bad_presets.hex"
	@mkdir -p build
	@if $(PYTHON) model/check_envelope.py --processes $(ENVELOPE_PROCESSES) \
		--presets tests/cases/envelope_bad_presets.hex > build/envelope_bad.log 2>&1; then \
		echo "model: the envelope sweep passed the old presets"; exit 1; \
	elif grep -q "envelope check FAIL" build/envelope_bad.log; then \
		grep "corners failed" build/envelope_bad.log; echo "model: the envelope sweep failed as expected"; \
	else tail -5 build/envelope_bad.log; echo "model: the envelope sweep did not finish"; exit 1; fi

# Read the envelope on the 40 seed sets that release 1.1 is judged on (run r20)
# No trial and no fit read these sets. ENVELOPE_OPTIONS adds sweep options,
# such as the amplitude of the margin figure below.
ENVELOPE_SEEDS ?= $(shell seq 60000000 100000 63900000)
ENVELOPE_SEED_DIR ?= build/envelope_seeds
ENVELOPE_OPTIONS ?=

check-envelope-seeds:
	@mkdir -p $(ENVELOPE_SEED_DIR)
	@failed=0; \
	for seed in $(ENVELOPE_SEEDS); do \
		log=$(ENVELOPE_SEED_DIR)/seed_$$seed.log; \
		$(PYTHON) model/check_envelope.py --processes $(ENVELOPE_PROCESSES) --seed $$seed --verbose $(ENVELOPE_OPTIONS) > $$log 2>&1; \
		line=$$(grep -E '^envelope: [0-9]+ of [0-9]+ corners failed' $$log) \
			|| { tail -5 $$log; echo "model: seed $$seed did not finish"; exit 1; }; \
		echo "model: seed $$seed: $$line"; \
		failed=$$((failed + $$(echo "$$line" | sed -E 's/^envelope: ([0-9]+) of.*/\1/'))); \
	done; \
	echo "model: $$failed failed corner reads over $(words $(ENVELOPE_SEEDS)) seed sets"; \
	[ $$failed -eq 0 ]

# Seed sets that release 1.2 is judged on (run r28)
# Nothing reads them before the final judgement.
ENVELOPE_SEEDS_1_2 := $(shell seq 83000000 100000 86900000)

# Margin beyond the envelope: the same sets at amplitude 0.80, a figure and not a pass condition
envelope-margin:
	@$(MAKE) --no-print-directory check-envelope-seeds ENVELOPE_SEED_DIR=build/envelope_margin \
		ENVELOPE_OPTIONS="--amplitude 0.80" || true
