# Unit checks and synthesis of the patched RTL

ECO_UNIT      := $(ECO_BUILD)/unit
ECO_UNIT_VARS := UNIT_DIR=$(ECO_UNIT) UNIT_RTL=$(ECO_SRC)/rtl

.PHONY: eco-unit eco-loop-latency

# Run the unit benches on the patched RTL
eco-unit: eco-src
	@$(MAKE) --no-print-directory unit-tests $(ECO_UNIT_VARS)

# Hold the patched timing loop to 10 cycles, and see the check fail at 9
eco-loop-latency: eco-src
	@$(MAKE) --no-print-directory check-loop-latency check-loop-latency-fails $(ECO_UNIT_VARS)
