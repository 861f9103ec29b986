# Metal-only change on the routed release 1.2 database

MET_TOP     := $(TOP)_metal
MET_BUILD   := build/$(MET_TOP)
MET_SRC     := $(MET_BUILD)/src
MET_PATCHES := $(sort $(wildcard metal/*.patch))
MET_SIGNOFF := signoff/$(MET_TOP).toml

.PHONY: metal-src metal-bench metal-function metal-synth metal-bench-release

metal-src: $(MET_SRC)/patched

# Copy release 1.2's patched RTL, bench and cases, and apply release 1.3's patches in name order
$(MET_SRC)/patched: $(ECO_SRC)/patched $(MET_PATCHES)
	@echo "metal: copying release 1.2's RTL, bench and cases to $(MET_SRC)"
	@rm -rf $(MET_SRC)
	@mkdir -p $(MET_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(MET_SRC)/
	@for patch in $(MET_PATCHES); do \
		echo "metal: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(MET_SRC) < $$patch > $(MET_SRC)/patch.log 2>&1 \
			|| { cat $(MET_SRC)/patch.log; echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@cat $(MET_SRC)/rtl/*.sv | sha256sum > $(MET_BUILD)/rtl.sha256.next
	@cmp -s $(MET_BUILD)/rtl.sha256.next $(MET_BUILD)/rtl.sha256 && rm $(MET_BUILD)/rtl.sha256.next \
		|| mv $(MET_BUILD)/rtl.sha256.next $(MET_BUILD)/rtl.sha256

# Run the patched bench, and the patched design's function checks
metal-bench: metal-src
	signoff run $(MET_SIGNOFF) --only lock,design,bench --out build/signoff/metal_bench

metal-function: metal-src
	signoff run $(MET_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/metal_function

# Synthesize the patched RTL with release 1.1's script and settings, for the equivalence proof
MET_SYNTH := $(MET_BUILD)/synth
metal-synth: $(MET_SYNTH)/$(TOP).v

$(MET_BUILD)/rtl.sha256: $(MET_SRC)/patched

$(MET_SYNTH)/$(TOP).v: $(MET_BUILD)/rtl.sha256 metal/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "metal: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("metal/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "metal: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi

# Layout change, from release 1.2's routed database
MET_START := $(ECO_BUILD)/final/$(TOP).odb
MET_LAYOUT_RUN = METAL_START=$(MET_START) METAL_RESULTS=$(MET_BUILD) FLOW_RESULTS=$(MET_BUILD) $(PNR_RUN)

.PHONY: metal-eco metal-change metal-finish

metal-eco: $(MET_BUILD)/final/$(TOP).gds $(MET_BUILD)/final/$(TOP).openroad.odb
metal-change: $(MET_BUILD)/change/2_route.odb
metal-finish: $(MET_BUILD)/final/$(TOP).def

# Wire the spare cells into the new logic and route the nets whose pins changed
$(MET_BUILD)/change/2_route.odb: PNR_ROUTE_OPTIONS = $(PNR_METAL_ROUTE_OPTIONS)
$(MET_BUILD)/change/2_route.odb: $(MET_START) $(FLOW_COMMON) metal/spares.tcl
	@mkdir -p $(@D)
	@echo "metal: spare cells, connections and routing"
	@$(MET_LAYOUT_RUN) metal/spares.tcl > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/spares.log)
	@grep -v -e '^rerouted' -e '^spare' $(@D)/reports/metal.rpt

# Write the final design and time it on extracted wires
$(MET_BUILD)/final/$(TOP).def: $(MET_BUILD)/change/2_route.odb $(FLOW_COMMON) metal/finish.tcl
	@mkdir -p $(@D)
	@echo "metal: finishing"
	@$(MET_LAYOUT_RUN) metal/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/final_slack.rpt

# Prove the metal-only layout's netlist, scan off, equal to the patched RTL with the equivalence checker
MET_EQUIV = EQUIV_DESIGN=metal/design.json EQUIV_RTL="$(wildcard $(MET_SRC)/rtl/*.sv)" \
	EQUIV_NETLIST=$(MET_BUILD)/final/$(TOP).v EQUIV_DIR=$(MET_BUILD)/equivalence EQUIV_SYNTH=$(MET_SYNTH)/$(TOP).v \
	EQUIV_WALL=1800

.PHONY: metal-equivalence metal-equivalence-fails

metal-equivalence: metal-src
	@$(MAKE) --no-print-directory equivalence $(MET_EQUIV)

# The bad input gives the read word's bit 5 release 1.2's logic back, which never shows the done bit
metal-equivalence-fails: metal-src
	@$(MAKE) --no-print-directory equivalence-fails-rewired $(MET_EQUIV) \
		EQUIV_BAD_CELL='u_core.u_host.u_registers.read_word[5]$$$$_DFFE_PN0P_' EQUIV_BAD_NET=_21798_

# Own checks on the metal-only layout, each in a make of its own on this build folder
MET_MAKE = $(MAKE) --no-print-directory BUILD=$(MET_BUILD) DESIGN_JSON=metal/design.json \
	POWER_SIGNOFF=build/signoff/holmium_rdc-metal SCAN_CHAINS=$(BUILD)/place/scan_chains.txt VIEWS_REPO=views/metal \
	-o $(MET_BUILD)/final/$(TOP).def -o $(MET_BUILD)/final/$(TOP).gds

.PHONY: metal-picture metal-extra-drc metal-strict-antenna metal-signal-layers

# Draw the metal-only layout, without fill
metal-picture: $(MET_BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(MET_BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout_metal.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The kit's extra DRC rules and its antenna rules counted layer by layer, for the release record
metal-extra-drc: $(MET_BUILD)/final/$(TOP).gds
	@$(MET_MAKE) extra-drc

metal-strict-antenna: $(MET_BUILD)/final/$(TOP).gds
	@$(MET_MAKE) strict-antenna

metal-signal-layers: $(MET_BUILD)/final/$(TOP).def
	@$(MET_MAKE) check-signal-layers

# Own checks on the metal-only layout and its patched RTL
MET_OWN_CHECKS := metal-equivalence metal-equivalence-fails metal-signal-layers metal-mutants metal-mutants-fails \
	metal-bench-release-fails

.PHONY: metal-own-checks
metal-own-checks:
	@failed=""; \
	for check in $(MET_OWN_CHECKS); do \
		echo "metal: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal: own checks failed:$$failed"; exit 1; fi; \
	echo "metal: every own check passed"

# Random start states, read start delays and the timing loop's latency on release 1.3's copy
.PHONY: metal-start-states metal-read-phases metal-loop-latency
metal-start-states: metal-src
	@$(MAKE) --no-print-directory check-start-states START_DESIGN_JSON=metal/design.json START_DIR=$(MET_BUILD)/start_states

metal-read-phases: metal-src
	@$(MAKE) --no-print-directory check-read-phases READ_PHASE_DESIGN_JSON=metal/design.json READ_PHASE_DIR=$(MET_BUILD)/read_phases \
		READ_PHASE_TESTS="$(ECO_READ_PHASE_TESTS)"

metal-loop-latency: metal-src
	@$(MAKE) --no-print-directory check-loop-latency check-loop-latency-fails UNIT_DIR=$(MET_BUILD)/unit UNIT_RTL=$(MET_SRC)/rtl
