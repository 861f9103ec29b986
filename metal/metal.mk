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

# The change's wires stay on Metal1 to this layer; every other wire is held as it is
MET_TOP_LAYER := Metal4

# Wire the spare cells into the new logic, and take the wires off the nets whose pins changed
$(MET_BUILD)/change/1_connect.odb: $(MET_START) $(FLOW_COMMON) metal/spares.tcl
	@mkdir -p $(@D)
	@echo "metal: spare cells and connections"
	@$(MET_LAYOUT_RUN) metal/spares.tcl > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/spares.log)
	@grep -v -e '^rerouted' -e '^spare ' $(@D)/reports/metal.rpt

# Route the changed nets in a scratch database that holds every other wire as fixed metal
$(MET_BUILD)/change/changed_wires.tcl: private PNR_ROUTE_OPTIONS = $(PNR_METAL_ROUTE_OPTIONS)
$(MET_BUILD)/change/changed_wires.tcl: $(MET_BUILD)/change/1_connect.odb metal/hold.tcl
	@echo "metal: routing the changed nets and branches on Metal1 to $(MET_TOP_LAYER), every other wire held"
	@METAL_TOP_LAYER=$(MET_TOP_LAYER) $(MET_LAYOUT_RUN) metal/hold.tcl > $(@D)/hold.log 2>&1 || { tail -30 $(@D)/hold.log; exit 1; }
	@grep '^metal:' $(@D)/hold.log

# Splice the changed nets' wiring into the change's database
$(MET_BUILD)/change/2_route.odb: $(MET_BUILD)/change/changed_wires.tcl metal/splice.tcl
	@echo "metal: splicing the changed nets' wiring"
	@$(MET_LAYOUT_RUN) metal/splice.tcl > $(@D)/splice.log 2>&1 || { tail -30 $(@D)/splice.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/splice.log)
	@cat $(@D)/reports/splice.rpt
	@if ! grep -qx 'drc_violations 0' $(@D)/reports/splice.rpt; then echo "metal: the router left violations"; exit 1; fi

# The GDS keeps release 1.2's metal fill, and fills again only the tiles whose wires changed, on the changed layers
# The setting is private, so that the earlier GDS, a prerequisite, is built with its own.
MET_CHANGED_LAYERS := Metal1 Metal2 Metal3 Metal4
$(MET_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).gds
$(MET_BUILD)/final/$(TOP).gds: private METAL_FILL_ARGS = -rd reuse=$(ECO_BUILD)/final/$(TOP).gds -rd changed="$(MET_CHANGED_LAYERS)"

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

.PHONY: metal-picture metal-extra-drc metal-strict-antenna metal-signal-layers metal-views metal-update-views \
	metal-gds-xor metal-gds-xor-fails

# Hand-off views of the metal-only layout, held to views/metal by the sign-off
metal-views: $(MET_BUILD)/final/$(TOP).gds
	@$(MET_MAKE) views

metal-update-views: $(MET_BUILD)/final/$(TOP).gds
	@$(MET_MAKE) update-views

# Release 1.2's own layout checks on the metal-only layout: clock insertion, trunk width, EM, IR, power, views
# and seal ring clearance, each with the release's rule, on the metal-only build folder and its sign-off run
MET_LAYOUT_CHECKS := check-clock-insertion check-clock-insertion-fails check-trunk-width check-em check-ir check-power \
	check-views check-views-fails check-seal-clearance
.PHONY: metal-layout-checks
metal-layout-checks: $(MET_BUILD)/final/$(TOP).def
	@failed=""; \
	for check in $(MET_LAYOUT_CHECKS); do \
		echo "metal: $$check"; \
		$(MET_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal: layout checks failed:$$failed"; exit 1; fi

# Scan shift, reset and memory BIST simulations on the metal-only netlist, and their bad inputs
# The scan chains are release 1.1's, which neither change touches.
.PHONY: metal-netlist
metal-netlist: $(MET_BUILD)/final/$(TOP).def
	@$(MET_MAKE) check-netlist check-netlist-fails

# Compare the metal-only GDS with release 1.2's, layer by layer: only Metal1 to Metal4 and Via1 to Via3
# (GDS layers 8, 19, 10, 29, 30, 49, 50) may differ, and their fill only in tiles that a changed wire reaches
MET_XOR_LAYERS := 8,19,10,29,30,49,50
metal-gds-xor: $(MET_BUILD)/final/$(TOP).gds
	@mkdir -p $(MET_BUILD)/xor
	$(PYTHON) scripts/gds_xor.py --start $(ECO_BUILD)/final/$(TOP).gds --changed-gds $< --changed $(MET_XOR_LAYERS) \
		--report $(MET_BUILD)/xor/xor.rpt

# The bad input: release 1.1's GDS against release 1.2's, whose change added and removed cells, must fail
metal-gds-xor-fails:
	@mkdir -p $(MET_BUILD)/xor
	@if $(PYTHON) scripts/gds_xor.py --start $(BUILD)/final/$(TOP).gds --changed-gds $(ECO_BUILD)/final/$(TOP).gds \
		--changed $(MET_XOR_LAYERS) > $(MET_BUILD)/xor/bad.log 2>&1; then \
		echo "metal: the GDS comparison passed release 1.1 against release 1.2"; exit 1; \
	elif [ $$? -ne 1 ] || ! grep -q '^gds_xor: FAIL layer 1/0 ' $(MET_BUILD)/xor/bad.log; then \
		tail -5 $(MET_BUILD)/xor/bad.log; echo "metal: the GDS comparison did not end on Activ's difference"; exit 1; \
	else \
		grep -c '^gds_xor: FAIL' $(MET_BUILD)/xor/bad.log | sed 's/^/metal: GDS comparison failed as it must, layers: /'; \
	fi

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
	metal-bench-release-fails metal-gds-xor metal-gds-xor-fails metal-netlist metal-layout-checks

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
