# Operating envelope sweep of the reference model

ENVELOPE_PROCESSES ?= 3

.PHONY: check-envelope check-envelope-fails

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
