# Holmium-RDC

TOP       := holmium_rdc
BUILD     := build/$(TOP)
SIGNOFF   := signoff/$(TOP).toml
PYTHON    ?= python3

include tools/tools.mk
include flow/flow.mk
include tests/netlist.mk
include tests/power.mk
include tests/unit.mk
include tools/equivalence.mk

.PHONY: all cases bench function ci early check-floorplan check-floorplan-fails signoff clean

all: place

# Generate bench inputs from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Run the testbench through the sign-off command
bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Hold constraints and taps of the placed design to the limits
early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF) --early $(BUILD)/place/$(TOP).def

# Read a stage's DEF into an OpenROAD database with every abstract, for the sign-off
$(BUILD)/%/$(TOP).openroad.odb: $(BUILD)/%/$(TOP).def scripts/export_odb.tcl
	EXPORT_DEF=$< EXPORT_ODB=$@ openroad -exit -no_init scripts/export_odb.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

check-floorplan: $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --settings flow/settings.tcl

ci:
	scripts/ci.sh

signoff: $(BUILD)/final/$(TOP).openroad.odb $(BUILD)/final/$(TOP).gds
	signoff run $(SIGNOFF)

clean:
	rm -rf build/*
