# Physical flow: synthesis, floorplan and placement

FLOW_RTL := $(wildcard rtl/*.sv)
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC)
FLOW_MODES := func bist shift capture

# Drop a stage output that a failed run left behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan place place-timing check-floorplan-fails

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).def
place: $(BUILD)/place/$(TOP).def

# Each stage writes its database and DEF together, and its log beside them
$(BUILD)/synth/$(TOP).v: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "flow: synthesis"
	@SYNTH_OUT=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

$(BUILD)/floorplan/$(TOP).def: $(BUILD)/synth/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl \
		flow/macros.tcl flow/pdn.tcl flow/scan.tcl
	@mkdir -p $(@D)
	@echo "flow: floorplan"
	@FLOW_RESULTS=$(BUILD) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/floorplan.log)
	@cat $(@D)/figures.txt

$(BUILD)/place/$(TOP).def: $(BUILD)/floorplan/$(TOP).def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl
	@mkdir -p $(@D)
	@echo "flow: placement"
	@FLOW_RESULTS=$(BUILD) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/place.log)
	@cat $(@D)/reports/place_slack.rpt

# Time the placed design in every mode
place-timing: $(BUILD)/place/$(TOP).def flow/timing.tcl
	@for mode in $(FLOW_MODES); do \
		echo "flow: timing in $$mode"; \
		FLOW_RESULTS=$(BUILD) FLOW_MODE=$$mode $(PNR_RUN) flow/timing.tcl > $(BUILD)/place/timing_$$mode.log 2>&1 \
			|| { tail -30 $(BUILD)/place/timing_$$mode.log; exit 1; }; \
		$(call PNR_LOG_CHECK,$(BUILD)/place/timing_$$mode.log) || exit 1; \
		cat $(BUILD)/place/reports/timing_$$mode.txt; \
	done

# The floorplan check must reject a hand-made bad floorplan
check-floorplan-fails:
	@echo "flow: the floorplan check must fail on tests/cases/floorplan_bad.def"
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl; then \
		echo "flow: the floorplan check passed a bad floorplan"; exit 1; \
	else \
		echo "flow: the floorplan check failed as expected"; \
	fi
