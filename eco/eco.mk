# Functional change on the routed release 1.1 database

ECO_TOP     := $(TOP)_eco
ECO_BUILD   := build/$(ECO_TOP)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff/$(ECO_TOP).toml

.PHONY: eco-src eco-bench eco-function

eco-src: $(ECO_SRC)/patched

# Copy the release's RTL, bench and cases, and apply the patches in name order
# The copy is made again whenever a patch or a copied file changes, so no stale file survives. A checksum
# of the patched RTL changes only with its content, so that synthesis runs only for an RTL change.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard tests/cases/*.hex)
	@echo "eco: copying the release's RTL, bench and cases to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@cat $(ECO_SRC)/rtl/*.sv | sha256sum > $(ECO_BUILD)/rtl.sha256.next
	@cmp -s $(ECO_BUILD)/rtl.sha256.next $(ECO_BUILD)/rtl.sha256 && rm $(ECO_BUILD)/rtl.sha256.next \
		|| mv $(ECO_BUILD)/rtl.sha256.next $(ECO_BUILD)/rtl.sha256

# Run the patched bench, and the patched design's function checks
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-src
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Layout change, from release 1.1's routed database
ECO_START  := $(BUILD)/final/$(TOP).odb

# Each final database is written beside its DEF
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/$(TOP).def ;
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/$(TOP).def ;
ECO_NEW_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_LIBERTY := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(GDS_MACROS),$(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_LAYOUT_RUN = ECO_START=$(ECO_START) ECO_RESULTS=$(ECO_BUILD) FLOW_RESULTS=$(ECO_BUILD) $(PNR_RUN)

.PHONY: eco eco-netlist eco-change eco-repair eco-finish

eco: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).openroad.odb

eco-netlist: $(ECO_BUILD)/netlist/change.tcl
eco-change: $(ECO_BUILD)/change/3_route.odb
eco-repair: $(ECO_BUILD)/repair/$(TOP).odb
eco-finish: $(ECO_BUILD)/final/$(TOP).def

# Find the inputs whose logic changed, and write the cells and wires that give them the new logic
# The scan outputs are left alone, because the synthesized netlist ties them low and the layout's chains
# drive them. ECO_COPY names registers whose whole cones are copied from the new netlist even where the
# layout's logic gives the same values. Release 1.2 copies none: run r29 copied the replica filter's
# product bit 24, which the sign-off's equivalence proof had left undecided in run r27, and the proof then
# left bit 40 undecided instead, while the copy's 150 cells broke the cells-added target (run r30).
ECO_COPY ?=
$(ECO_BUILD)/netlist/change.tcl: $(ECO_NEW_NETLIST) $(BUILD)/final/$(TOP).def eco/netlist_change.py $(ECO_BUILD)/netlist/copy.txt
	@mkdir -p $(@D)
	@echo "eco: netlist change"
	@$(PYTHON) eco/netlist_change.py --new $(ECO_NEW_NETLIST) --layout $(BUILD)/final/$(TOP).v --liberty $(ECO_LIBERTY) \
		--skip "u_pad_scan_out_*/c2p" $(if $(strip $(ECO_COPY)),--copy '$(ECO_COPY)') --tcl $@ --report $(@D)/change.rpt

# The copy list, rewritten only when it changes, so that a new list remakes the change
$(ECO_BUILD)/netlist/copy.txt: eco-copy-list
	@true
.PHONY: eco-copy-list
eco-copy-list:
	@mkdir -p $(ECO_BUILD)/netlist
	@echo '$(strip $(ECO_COPY))' | cmp -s - $(ECO_BUILD)/netlist/copy.txt || echo '$(strip $(ECO_COPY))' > $(ECO_BUILD)/netlist/copy.txt

# Apply the change to the routed database, add the spare cells, place and route them
$(ECO_BUILD)/change/3_route.odb: $(ECO_BUILD)/netlist/change.tcl $(BUILD)/final/$(TOP).def $(FLOW_COMMON) eco/change.tcl eco/trunk.tcl
	@mkdir -p $(@D)
	@echo "eco: change, placement and routing"
	@$(ECO_LAYOUT_RUN) eco/change.tcl > $(@D)/change.log 2>&1 || { tail -30 $(@D)/change.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/change.log)
	@grep -v '^r' $(@D)/reports/change.rpt

# Repair timing on extracted wires, without touching the start's cells
$(ECO_BUILD)/repair/$(TOP).odb: $(ECO_BUILD)/change/3_route.odb $(FLOW_COMMON) eco/repair.tcl eco/trunk.tcl
	@mkdir -p $(@D)
	@echo "eco: timing repair"
	@$(ECO_LAYOUT_RUN) eco/repair.tcl > $(@D)/repair.log 2>&1 || { tail -30 $(@D)/repair.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/repair.log)
	@cat $(@D)/reports/repair_slack.rpt

# Put back the fillers, fill the rest and write the final design
$(ECO_BUILD)/final/$(TOP).def: $(ECO_BUILD)/repair/$(TOP).odb $(FLOW_COMMON) eco/finish.tcl
	@mkdir -p $(@D)
	@echo "eco: finishing"
	@$(ECO_LAYOUT_RUN) eco/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/final_slack.rpt

# Own checks on the changed layout
# Each runs the release's rule in a make of its own on this build folder, with the final layout's files
# taken as they are, so that no stage of the release's flow runs for it. The scan chains are the
# release's, which the change leaves as they are.
ECO_SIGNOFF_OUT := build/signoff/holmium_rdc-eco
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=eco/design.json \
	POWER_SIGNOFF=$(ECO_SIGNOFF_OUT) SCAN_CHAINS=$(BUILD)/place/scan_chains.txt VIEWS_REPO=views/eco \
	-o $(ECO_BUILD)/final/$(TOP).def -o $(ECO_BUILD)/final/$(TOP).gds
ECO_OWN_CHECKS := check-clock-insertion check-clock-insertion-fails check-trunk-width check-em check-ir check-power \
	check-netlist check-netlist-fails check-signal-layers check-views check-views-fails check-seal-clearance

.PHONY: eco-views eco-update-views eco-own-checks eco-picture eco-frozen-except eco-extra-drc eco-strict-antenna eco-equivalence \
	eco-equivalence-fails

eco-views: $(ECO_BUILD)/final/$(TOP).gds
	@$(ECO_MAKE) views

eco-update-views: $(ECO_BUILD)/final/$(TOP).gds
	@$(ECO_MAKE) update-views

ECO_RTL_CHECKS := eco-loop-latency eco-half-moves eco-mutants eco-mutants-fails eco-mutant-survivors \
	eco-mutant-survivors-fails eco-start-states eco-read-phases eco-equivalence eco-equivalence-fails

eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "eco: $$check"; \
		$(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	for check in $(ECO_RTL_CHECKS); do \
		echo "eco: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: own checks failed:$$failed"; exit 1; fi; \
	echo "eco: every own check passed"

# Draw the changed layout, without fill
eco-picture: $(ECO_BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(ECO_BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout_eco.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Write the frozen table's exceptions from the change's reports, for the repository
eco-frozen-except: $(ECO_BUILD)/change/3_route.odb
	@$(PYTHON) eco/frozen_except.py --change $(ECO_BUILD)/change/reports/change.rpt \
		--netlist $(ECO_BUILD)/netlist/change.rpt --out signoff/holmium_rdc_eco_frozen.toml

# The kit's extra DRC rules on the changed layout's GDS, for the release record (about 90 minutes)
eco-extra-drc: $(ECO_BUILD)/final/$(TOP).gds
	@$(ECO_MAKE) extra-drc

# The kit's antenna rules counted layer by layer on the changed layout's GDS, for the release record
eco-strict-antenna: $(ECO_BUILD)/final/$(TOP).gds
	@$(ECO_MAKE) strict-antenna

# Prove the changed layout's netlist, scan off, equal to the changed RTL with the equivalence checker
eco-equivalence: eco-src
	@$(MAKE) --no-print-directory equivalence EQUIV_DESIGN=eco/design.json EQUIV_RTL="$(wildcard $(ECO_SRC)/rtl/*.sv)" \
		EQUIV_NETLIST=$(ECO_BUILD)/final/$(TOP).v EQUIV_DIR=$(ECO_BUILD)/equivalence EQUIV_SYNTH=$(ECO_SYNTH)/$(TOP).v \
		EQUIV_WALL=1800

eco-equivalence-fails: eco-src
	@$(MAKE) --no-print-directory equivalence-fails EQUIV_DESIGN=eco/design.json EQUIV_RTL="$(wildcard $(ECO_SRC)/rtl/*.sv)" \
		EQUIV_NETLIST=$(ECO_BUILD)/final/$(TOP).v EQUIV_DIR=$(ECO_BUILD)/equivalence EQUIV_SYNTH=$(ECO_SYNTH)/$(TOP).v \
		EQUIV_WALL=1800
