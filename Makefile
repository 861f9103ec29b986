# Holmium-RDC

TOP       := holmium_rdc
BUILD     := build/$(TOP)
SIGNOFF   := signoff/$(TOP).toml
PYTHON    ?= python3
DESIGN_JSON ?= design.json

include tools/tools.mk
include flow/flow.mk
include tests/netlist.mk
include tests/power.mk
include doc/doc.mk
include tests/unit.mk
include tools/equivalence.mk
include tests/mutants.mk
include tests/start_states.mk
include tests/envelope.mk
include tests/read_phases.mk
include eco/eco.mk $(filter-out eco/eco.mk,$(sort $(wildcard eco/*.mk)))
include metal/metal.mk metal/bench.mk
include pads/pads.mk pads/xor.mk
include fix/fix.mk
include settle/settle.mk
include tests/worst.mk tests/leakage.mk tests/glitch.mk tests/io_supply.mk tests/pad_arrivals.mk tests/io_ring.mk tests/pad_timing.mk

.PHONY: all cases bench function ci early check-floorplan check-floorplan-fails signoff own-checks picture check-signal-layers check-signal-layers-fails \
	check-seal-clearance check-seal-clearance-fails clean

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
build/%/$(TOP).openroad.odb: build/%/$(TOP).def scripts/export_odb.tcl
	EXPORT_DEF=$< EXPORT_ODB=$@ openroad -exit -no_init scripts/export_odb.tcl > $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

check-floorplan: $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --floorplan-def $(BUILD)/floorplan/$(TOP).def --settings flow/settings.tcl

ci:
	scripts/ci.sh

# Draw the README's picture of the routed layout, without fill
picture: $(BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Hold every routed signal net to Metal1 to Metal5, the port shapes on the bond pads aside
check-signal-layers: $(BUILD)/final/$(TOP).def
	$(PYTHON) scripts/check_signal_layers.py --def $<

check-signal-layers-fails:
	@echo "flow: the signal layer check must fail on tests/cases/signal_layers_bad.def"
	@if $(PYTHON) scripts/check_signal_layers.py --def tests/cases/signal_layers_bad.def; then \
		echo "flow: the signal layer check passed a net on TopMetal1"; exit 1; \
	else echo "flow: the signal layer check failed as expected"; fi

# Hold the bond pad openings and the pad ring's active area clear of the seal ring
check-seal-clearance: $(BUILD)/final/$(TOP).gds
	$(PYTHON) scripts/check_seal_clearance.py --gds $<

check-seal-clearance-fails:
	@echo "flow: the seal ring clearance check must fail on the layout of tests/cases/seal_clearance_bad.py"
	@mkdir -p $(BUILD)/cases
	@$(PYTHON) tests/cases/seal_clearance_bad.py $(BUILD)/cases/seal_clearance_bad.gds
	@if $(PYTHON) scripts/check_seal_clearance.py --gds $(BUILD)/cases/seal_clearance_bad.gds; then \
		echo "flow: the seal ring clearance check passed a pad 5 um from the seal ring"; exit 1; \
	else echo "flow: the seal ring clearance check failed as expected"; fi

# Sign off the final layout, then run the project's own checks on it
OWN_CHECKS := check-clock-insertion check-trunk-width check-em check-ir check-power check-netlist \
	check-loop-latency check-floorplan check-signal-layers check-views check-start-states check-seal-clearance check-read-phases
OWN_CHECKS_FAIL := check-clock-insertion-fails check-trunk-width-fails check-em-fails check-ir-fails \
	check-power-fails check-netlist-fails check-loop-latency-fails check-floorplan-fails check-signal-layers-fails \
	check-views-fails check-start-states-fails check-start-states-integrator-fails check-seal-clearance-fails \
	check-read-phases-fails

# The hand-off views come first, because the sign-off holds the committed ones to them
# Release 1.6 is judged at the typical and at the worst-case current corner, each with its own checks. Its
# layout is built through releases 1.1 to 1.5, which were judged at commits 22c84b7 (1.1 to 1.4) and
# 2ae0381 (1.5).
signoff: $(SETTLE_SIGNOFF_INPUTS)
	@signoff run $(SETTLE_SIGNOFF); release=$$?; \
		$(MAKE) -k settle-own-checks; own=$$?; \
		signoff run $(SETTLE_WORST_SIGNOFF); worst=$$?; \
		$(MAKE) -k settle-worst-checks; worst_own=$$?; \
		echo "signoff: release 1.6: sign-off command exit $$release, own checks exit $$own"; \
		echo "signoff: release 1.6 at the worst-case current corner: sign-off command exit $$worst, own checks exit $$worst_own"; \
		[ $$release -eq 0 ] && [ $$own -eq 0 ] && [ $$worst -eq 0 ] && [ $$worst_own -eq 0 ]

own-checks: $(OWN_CHECKS) $(OWN_CHECKS_FAIL)

clean:
	rm -rf build/*
