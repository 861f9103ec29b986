# Physical flow: synthesis, floorplan, placement, clock tree, routing and finishing

FLOW_RTL := $(wildcard rtl/*.sv)
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_SDC)
FLOW_MODES := func bist shift capture

# Drop a stage output that a failed run left behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan place place-timing cts-timing check-floorplan-fails cts route repair finish gds \
	check-clock-insertion check-clock-insertion-fails check-trunk-width check-trunk-width-fails

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).def
place: $(BUILD)/place/$(TOP).def
cts: $(BUILD)/cts/$(TOP).def
route: $(BUILD)/route/$(TOP).def
repair: $(BUILD)/eco/$(TOP).def
finish: $(BUILD)/final/$(TOP).def
gds: $(BUILD)/final/$(TOP).gds $(BUILD)/final/layout.png

# Each stage writes its database and DEF together, and its log beside them
$(BUILD)/synth/$(TOP).v: $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "flow: synthesis"
	@SYNTH_OUT=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

$(BUILD)/floorplan/$(TOP).def: $(BUILD)/synth/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/pad_order.tcl flow/pads.tcl \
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
	@echo "flow: the floorplan check must reject the seal ring offset of tests/cases/settings_bad.tcl"
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings tests/cases/settings_bad.tcl \
		| grep "MISS  seal ring offset" || { echo "flow: the floorplan check passed a seal ring offset of 40 um"; exit 1; }

# Build the clock trees and repair timing behind them
$(BUILD)/cts/$(TOP).def: $(BUILD)/place/$(TOP).def $(FLOW_COMMON) flow/cts.tcl
	@mkdir -p $(@D)
	@echo "flow: clock tree"
	@FLOW_RESULTS=$(BUILD) $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/cts.log)
	@cat $(@D)/reports/cts_slack.rpt

# Time the built tree in every mode, one corner to a session
# With both corners in one session the timer mixes their latencies of the forwarded clock.
cts-timing: $(BUILD)/cts/$(TOP).def flow/timing.tcl
	@for mode in $(FLOW_MODES); do for corner in slow fast; do \
		echo "flow: timing in $$mode at the $$corner corner behind the tree"; \
		log=$(BUILD)/cts/timing_$${mode}_$$corner.log; \
		FLOW_RESULTS=$(BUILD) FLOW_STAGE=cts FLOW_MODE=$$mode FLOW_CORNER=$$corner $(PNR_RUN) flow/timing.tcl > $$log 2>&1 \
			|| { tail -30 $$log; exit 1; }; \
		$(call PNR_LOG_CHECK,$$log) || exit 1; \
		cat $(BUILD)/cts/reports/timing_$${mode}_$$corner.txt; \
	done; done

# Route, with a stop after global routing if it is not worth routing in detail
$(BUILD)/route/$(TOP).def: $(BUILD)/cts/$(TOP).def $(FLOW_COMMON) flow/route.tcl
	@mkdir -p $(@D)
	@echo "flow: routing"
	@FLOW_RESULTS=$(BUILD) $(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/route.log)
	@cat $(@D)/reports/route_slack.rpt

# Repair the routed design on extracted wires and route the changes
$(BUILD)/eco/$(TOP).def: $(BUILD)/route/$(TOP).def $(FLOW_COMMON) flow/eco.tcl
	@mkdir -p $(@D)
	@echo "flow: engineering change"
	@FLOW_RESULTS=$(BUILD) $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/eco.log)
	@cat $(@D)/reports/eco_slack.rpt

# Fill the rows and write the final design
FINISH_FROM ?= eco
$(BUILD)/final/$(TOP).def: $(BUILD)/$(FINISH_FROM)/$(TOP).def $(FLOW_COMMON) flow/finish.tcl
	@mkdir -p $(@D)
	@echo "flow: finishing from $(FINISH_FROM)"
	@FLOW_RESULTS=$(BUILD) FLOW_STAGE=$(FINISH_FROM) $(PNR_RUN) flow/finish.tcl > $(@D)/finish.log 2>&1 \
		|| { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/final_slack.rpt

# Layout views and kit scripts for the GDS
KLAYOUT ?= klayout
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_SCRIPTS := $(KIT)/libs.tech/klayout/tech/scripts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(PLATFORM)/lef/bondpad_70x70.lef $(foreach macro,$(GDS_MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach macro,$(GDS_MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz

# Merge the cells, then add the seal ring, the kit's fill and the metal fill
# METAL_FILL_ARGS lets a metal-only change keep an earlier layout's metal fill (flow/metal_fill.py).
# The seal ring takes the die from the DEF, and all fill stays inside the seal ring. The kit's
# Metal1 to Metal5 fill leaves the core's windows under 25%, so metal_fill.py replaces it.
build/%/final/$(TOP).gds: build/%/final/$(TOP).def flow/gds.py flow/metal_fill.py
	@echo "flow: GDS merge"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$< -rd out=$(@D)/$(TOP)_merged.gds -rd lefs="$(GDS_LEFS)" \
		-rd cells="$(GDS_CELLS)" -rd map=$(PLATFORM)/sg13g2.map > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@echo "flow: seal ring"
	@die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $<); \
		$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die -rd input=$(@D)/$(TOP)_merged.gds \
		-rd output=$(@D)/$(TOP)_sealed.gds >> $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@echo "flow: fill (about 15 minutes)"
	@$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(@D)/$(TOP)_filled.gds -rd no_metal \
		$(@D)/$(TOP)_sealed.gds >> $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@echo "flow: metal fill (about 3 minutes)"
	@$(KLAYOUT) -zz -r flow/metal_fill.py -rd input=$(@D)/$(TOP)_filled.gds -rd output=$(@D)/$(TOP)_metal.gds \
		-rd keepout="$(GDS_MACROS)" $(METAL_FILL_ARGS) >> $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@grep '^metal_fill: Metal' $(@D)/gds.log | tail -10
	@mv $(@D)/$(TOP)_metal.gds $@
	@rm -f $(@D)/$(TOP)_sealed.gds $(@D)/$(TOP)_filled.gds
	@ls -l $@

# Abut the kit's pads in pairs, then with a filler, and run the kit's DRC on them
# The deck exits 1 on the abutted pairs that break its rules, so its log, not its exit, tells that it ran.
PAD_PAIRS := $(BUILD)/pad_pairs
.PHONY: pad-pairs
pad-pairs: scripts/pad_pairs.py scripts/pad_pair_faults.py
	@rm -rf $(PAD_PAIRS) && mkdir -p $(PAD_PAIRS)
	@echo "flow: pad pairs"
	@$(KLAYOUT) -zz -r scripts/pad_pairs.py -rd out=$(PAD_PAIRS)/pad_pairs.gds > $(PAD_PAIRS)/pairs.log 2>&1 \
		|| { tail -20 $(PAD_PAIRS)/pairs.log; exit 1; }
	@echo "flow: kit DRC on the pad pairs"
	@$(PYTHON) $(KIT)/libs.tech/klayout/tech/drc/run_drc.py --path=$(PAD_PAIRS)/pad_pairs.gds --topcell=pad_pairs \
		--run_dir=$(PAD_PAIRS)/drc --mp=3 --no_density --disable_extra_rules --no_recommended --no_offgrid \
		> $(PAD_PAIRS)/drc.log 2>&1; grep -q "Total DRC Run time" $(PAD_PAIRS)/drc.log || { tail -20 $(PAD_PAIRS)/drc.log; exit 1; }
	@$(PYTHON) scripts/pad_pair_faults.py --pairs $(PAD_PAIRS)/pairs.log --reports $(PAD_PAIRS)/drc

# The pair check must reject the abutted pairs
.PHONY: pad-pairs-fails
pad-pairs-fails: pad-pairs
	@echo "flow: the pad pair check must fail on the abutted pairs"
	@if $(PYTHON) scripts/pad_pair_faults.py --pairs $(PAD_PAIRS)/pairs.log --reports $(PAD_PAIRS)/drc --gap 0; then \
		echo "flow: the pad pair check passed the abutted pairs"; exit 1; \
	else echo "flow: the pad pair check failed as expected"; fi

# Picture of the layout without fill
$(BUILD)/final/layout.png: $(BUILD)/final/$(TOP).gds scripts/layout_image.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$(@D)/$(TOP)_merged.gds -rd png=$@ \
		-rd lyp=$(KIT)/libs.tech/klayout/tech/sg13g2.lyp

# Clock insertion at the slow corner and the forwarded-clock arrivals at both corners
CLOCK_STAGE ?= final
CLOCK_INSERTION_LIMIT ?= 3.5
check-clock-insertion: $(BUILD)/$(CLOCK_STAGE)/$(TOP).def
	@for corner in slow fast; do \
		limit=$$(if [ $$corner = slow ]; then echo $(CLOCK_INSERTION_LIMIT); fi); \
		log=$(BUILD)/$(CLOCK_STAGE)/check_clock_$$corner.log; \
		FLOW_RESULTS=$(BUILD) FLOW_STAGE=$(CLOCK_STAGE) CHECK_CORNER=$$corner CHECK_INSERTION_LIMIT=$$limit \
			$(PNR_RUN) scripts/check_clock_insertion.tcl > $$log 2>&1; status=$$?; \
		grep -E "check_clock_insertion|Error" $$log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The insertion check must reject a limit that the tree does not meet
check-clock-insertion-fails: $(BUILD)/$(CLOCK_STAGE)/$(TOP).def
	@echo "flow: the clock insertion check must fail with a limit of 1.0 ns"
	@if FLOW_RESULTS=$(BUILD) FLOW_STAGE=$(CLOCK_STAGE) CHECK_INSERTION_LIMIT=1.0 $(PNR_RUN) \
		scripts/check_clock_insertion.tcl > $(BUILD)/$(CLOCK_STAGE)/check_clock_tight.log 2>&1; then \
		echo "flow: the clock insertion check passed a limit of 1.0 ns"; exit 1; \
	elif grep -E "FAIL insertion" $(BUILD)/$(CLOCK_STAGE)/check_clock_tight.log; then \
		echo "flow: the clock insertion check failed as expected"; \
	else \
		tail -5 $(BUILD)/$(CLOCK_STAGE)/check_clock_tight.log; echo "flow: the clock insertion check failed for another reason"; exit 1; \
	fi

# The clk trunk at twice the least width, from the pad to the root clock gates
TRUNK_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef
check-trunk-width: $(BUILD)/final/$(TOP).def
	$(PYTHON) scripts/check_trunk_width.py --def $< --lef $(TRUNK_LEFS) --settings flow/settings.tcl

# The trunk check must reject a hand-made trunk with a narrow wire
check-trunk-width-fails:
	@echo "flow: the trunk check must fail on tests/cases/trunk_bad.def"
	@log=$$(mktemp); \
	if $(PYTHON) scripts/check_trunk_width.py --def tests/cases/trunk_bad.def --lef $(TRUNK_LEFS) --settings flow/settings.tcl > $$log; then \
		cat $$log; echo "flow: the trunk check passed a bad trunk"; rm -f $$log; exit 1; \
	elif grep -E "FAIL net clknet_0__00462_" $$log | head -3 | grep .; then \
		echo "flow: the trunk check failed as expected"; rm -f $$log; \
	else \
		cat $$log; echo "flow: the trunk check failed for another reason"; rm -f $$log; exit 1; \
	fi

include flow/views.mk

# The kit's extra and recommended DRC rules on the final GDS, outside CI and the sign-off
# A report for the release record: about 90 minutes, the extra rules on one core. Density is left to
# the sign-off's DRC. Prints each rule with markers; the markers are in $(EXTRA_DRC)/run.
EXTRA_DRC ?= $(BUILD)/extra_drc

.PHONY: extra-drc
extra-drc: $(BUILD)/final/$(TOP).gds
	@rm -rf $(EXTRA_DRC) && mkdir -p $(EXTRA_DRC)
	@cp $< $(EXTRA_DRC)/$(TOP).gds && sha256sum $< > $(EXTRA_DRC)/gds.sha256
	@echo "flow: kit DRC with the extra rules on $< (about 90 minutes)"
	@$(PYTHON) $(KIT)/libs.tech/klayout/tech/drc/run_drc.py --path=$(EXTRA_DRC)/$(TOP).gds --topcell=$(TOP) \
		--run_dir=$(EXTRA_DRC)/run --mp=4 --no_density > $(EXTRA_DRC)/drc.log 2>&1; \
		grep -q "Total DRC Run time" $(EXTRA_DRC)/drc.log || { tail -20 $(EXTRA_DRC)/drc.log; exit 1; }
	@grep -E '^Rule .*: [1-9][0-9]* error' $(EXTRA_DRC)/drc.log | sort | uniq -c > $(EXTRA_DRC)/rules.txt; \
		if [ -s $(EXTRA_DRC)/rules.txt ]; then cat $(EXTRA_DRC)/rules.txt; else echo "flow: no rule has markers"; fi
	@grep -E 'Number of DRC errors|Total DRC Run time' $(EXTRA_DRC)/drc.log

# The kit's antenna rules counted layer by layer, on the merged GDS, outside CI and the sign-off
# The kit's deck takes a driver's diffusion as a protection diode at every layer, even where only a higher
# metal joins the driver to the gate; the sign-off's antenna check reads no antenna values for the pads'
# inputs. A run-time copy of the deck counts each layer's ratio only where the net, up to that layer,
# holds no diode (scripts/strict_antenna.py). Fill is left out, since it joins no gate. About 12 minutes.
STRICT_ANTENNA ?= $(BUILD)/strict_antenna

.PHONY: strict-antenna strict-antenna-fails
strict-antenna: $(BUILD)/final/$(TOP).gds
	@$(PYTHON) scripts/strict_antenna.py --gds $(BUILD)/final/$(TOP)_merged.gds --top $(TOP) --out $(STRICT_ANTENNA)

# It must fail on one gate under a large Metal1 plate with no diode
strict-antenna-fails:
	@echo "flow: the stricter antenna run must fail on the layout that scripts/strict_antenna.py --bad draws"
	@output=$$($(PYTHON) scripts/strict_antenna.py --bad --out $(BUILD)/strict_antenna_bad 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^strict_antenna: Ant.b_Metal1: [1-9]'; then \
		echo "flow: the stricter antenna run failed as expected"; \
	else echo "flow: the stricter antenna run did not fail on Ant.b_Metal1 as it must"; exit 1; fi
