# Functional change on the routed release 1.5 database

SETTLE_TOP     := $(TOP)_settle
SETTLE_BUILD   := build/$(SETTLE_TOP)
SETTLE_SRC     := $(SETTLE_BUILD)/src
SETTLE_PATCHES := $(sort $(wildcard settle/*.patch))
SETTLE_SIGNOFF := signoff/$(SETTLE_TOP).toml
SETTLE_WORST_SIGNOFF := signoff/$(SETTLE_TOP)_worst.toml
SETTLE_SIGNOFF_OUT := build/signoff/holmium_rdc-settle
SETTLE_WORST_OUT := build/signoff/holmium_rdc-settle-worst

.PHONY: settle-src settle-bench settle-function settle-synth

settle-src: $(SETTLE_SRC)/patched

# Copy release 1.5's RTL, bench and cases, and apply the patches in name order
$(SETTLE_SRC)/patched: $(FIX_SRC)/patched $(SETTLE_PATCHES)
	@echo "settle: copying release 1.5's RTL, bench and cases to $(SETTLE_SRC)"
	@rm -rf $(SETTLE_SRC)
	@mkdir -p $(SETTLE_SRC)
	@cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/tests $(SETTLE_SRC)/
	@for patch in $(SETTLE_PATCHES); do \
		echo "settle: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(SETTLE_SRC) < $$patch > $(SETTLE_SRC)/patch.log 2>&1 \
			|| { cat $(SETTLE_SRC)/patch.log; echo "settle: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@cat $(SETTLE_SRC)/rtl/*.sv | sha256sum > $(SETTLE_BUILD)/rtl.sha256.next
	@cmp -s $(SETTLE_BUILD)/rtl.sha256.next $(SETTLE_BUILD)/rtl.sha256 && rm $(SETTLE_BUILD)/rtl.sha256.next \
		|| mv $(SETTLE_BUILD)/rtl.sha256.next $(SETTLE_BUILD)/rtl.sha256

# Run the patched bench, and the patched design's function checks
settle-bench: settle-src
	signoff run $(SETTLE_SIGNOFF) --only lock,design,bench --out build/signoff/settle_bench

settle-function: settle-src
	signoff run $(SETTLE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/settle_function

# Synthesize the patched RTL with release 1.1's script and settings
# The netlist follows the patched RTL's checksum and keeps its date while its content is unchanged, so that
# a bench patch does not remake the layout change.
SETTLE_SYNTH := $(SETTLE_BUILD)/synth
settle-synth: $(SETTLE_SYNTH)/$(TOP).v

$(SETTLE_BUILD)/rtl.sha256: $(SETTLE_SRC)/patched

$(SETTLE_SYNTH)/$(TOP).v: $(SETTLE_BUILD)/rtl.sha256 settle/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "settle: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("settle/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "settle: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi

# Layout change, from release 1.5's routed database
SETTLE_START := $(FIX_BUILD)/final/$(TOP).odb
$(SETTLE_BUILD)/final/$(TOP).odb: $(SETTLE_BUILD)/final/$(TOP).def ;
SETTLE_LAYOUT_RUN = SETTLE_START=$(SETTLE_START) SETTLE_RESULTS=$(SETTLE_BUILD) ECO_RESULTS=$(SETTLE_BUILD) FLOW_RESULTS=$(SETTLE_BUILD) $(PNR_RUN)

.PHONY: settle-eco settle-netlist settle-change settle-repair settle-finish settle-gds

settle-eco: $(SETTLE_BUILD)/final/$(TOP).gds $(SETTLE_BUILD)/final/$(TOP).openroad.odb
settle-netlist: $(SETTLE_BUILD)/netlist/change.tcl
settle-change: $(SETTLE_BUILD)/change/3_route.odb
settle-repair: $(SETTLE_BUILD)/repair/$(TOP).odb
settle-finish: $(SETTLE_BUILD)/final/$(TOP).def
settle-gds: $(SETTLE_BUILD)/final/$(TOP).gds

# Find the inputs whose logic changed, and write the cells and wires that give them the new logic
# The comparison runs as for release 1.5: the spare flip-flops are compared under their registers' names or
# left out, and a second pass copies the whole cone of every register whose input changed. The new
# registers' outputs are named afresh where synthesis gave them the name of a layout net: the first
# counter bit's output took the name of unit_clock_enable[0]'s, and equivalence found the net driven twice.
# The change stage now stops on a net name that the layout has already.
SETTLE_COMPARE = $(PYTHON) eco/netlist_change.py --new $(SETTLE_SYNTH)/$(TOP).v --layout $(@D)/layout.v --liberty $(ECO_LIBERTY) \
	--skip "u_pad_scan_out_*/c2p" --prefix settle --fresh-register-nets
$(SETTLE_BUILD)/netlist/change.tcl: $(SETTLE_SYNTH)/$(TOP).v $(FIX_BUILD)/final/$(TOP).def eco/netlist_change.py fix/layout_netlist.py
	@mkdir -p $(@D)
	@echo "settle: netlist change"
	@$(PYTHON) fix/layout_netlist.py --layout $(FIX_BUILD)/final/$(TOP).v --new $(SETTLE_SYNTH)/$(TOP).v \
		--out $(@D)/layout.v --names $(@D)/spare_names.txt
	@$(SETTLE_COMPARE) --tcl $(@D)/first_pass.tcl --report $(@D)/first_pass.rpt
	@awk '$$1 == "input" { sub(/\/[^\/]*$$/, "", $$2); gsub(/\\/, "", $$2); sub(/\$$.*/, "*", $$2); print $$2 }' \
		$(@D)/first_pass.rpt | sort -u > $(@D)/copied.txt
	@echo "settle: copying the cones of $$(wc -l < $(@D)/copied.txt) registers"
	@$(SETTLE_COMPARE) --copy $$(cat $(@D)/copied.txt) --tcl $(@D)/change_compared.tcl --report $(@D)/change.rpt
	@$(PYTHON) fix/layout_netlist.py --names $(@D)/spare_names.txt --commands $(@D)/change_compared.tcl $@

# Apply the change to the routed database, then place and route the new cells
$(SETTLE_BUILD)/change/3_route.odb: $(SETTLE_BUILD)/netlist/change.tcl $(FIX_BUILD)/final/$(TOP).def $(FLOW_COMMON) settle/change.tcl eco/trunk.tcl fix/trunk.tcl
	@mkdir -p $(@D)
	@echo "settle: change, placement and routing"
	@$(SETTLE_LAYOUT_RUN) settle/change.tcl > $(@D)/change.log 2>&1 || { tail -30 $(@D)/change.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/change.log)
	@grep -v '^r' $(@D)/reports/change.rpt

# Repair timing on extracted wires with release 1.2's script, without touching the start's cells
# The margin is release 1.5's.
SETTLE_SETUP_MARGIN := 0.4
$(SETTLE_BUILD)/repair/margin.txt: settle-margin
	@true
.PHONY: settle-margin
settle-margin:
	@mkdir -p $(SETTLE_BUILD)/repair
	@echo '$(SETTLE_SETUP_MARGIN)' | cmp -s - $(SETTLE_BUILD)/repair/margin.txt || echo '$(SETTLE_SETUP_MARGIN)' > $(SETTLE_BUILD)/repair/margin.txt

$(SETTLE_BUILD)/repair/$(TOP).odb: $(SETTLE_BUILD)/change/3_route.odb $(FLOW_COMMON) eco/repair.tcl eco/trunk.tcl $(SETTLE_BUILD)/repair/margin.txt
	@mkdir -p $(@D)
	@echo "settle: timing repair"
	@ECO_SETUP_MARGIN=$(SETTLE_SETUP_MARGIN) $(SETTLE_LAYOUT_RUN) eco/repair.tcl > $(@D)/repair.log 2>&1 || { tail -30 $(@D)/repair.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/repair.log)
	@cat $(@D)/reports/repair_slack.rpt

# Put back the fillers, fill the rest and write the final design
$(SETTLE_BUILD)/final/$(TOP).def: $(SETTLE_BUILD)/repair/$(TOP).odb $(FLOW_COMMON) settle/finish.tcl
	@mkdir -p $(@D)
	@echo "settle: finishing"
	@$(SETTLE_LAYOUT_RUN) settle/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/final_slack.rpt

# Write the frozen table's exceptions from the change's reports, for the repository
.PHONY: settle-frozen-except
settle-frozen-except: $(SETTLE_BUILD)/final/$(TOP).def
	@$(PYTHON) settle/frozen_except.py --change $(SETTLE_BUILD)/change/reports/change.rpt \
		--netlist $(SETTLE_BUILD)/netlist/change.rpt --out signoff/$(SETTLE_TOP)_frozen.toml

# Own checks on release 1.6's layout, each in a make of its own on this build folder
# The final layout's files are taken as they are, so that no stage of release 1.1's flow runs for them. The
# scan chains are traced from the final layout.
SETTLE_MAKE = $(MAKE) --no-print-directory BUILD=$(SETTLE_BUILD) DESIGN_JSON=settle/design.json \
	POWER_SIGNOFF=$(SETTLE_SIGNOFF_OUT) SCAN_CHAINS=$(SETTLE_BUILD)/scan_chains.txt VIEWS_REPO=views/settle VIEWS_SDC_bist=fix/bist.sdc \
	-o $(SETTLE_BUILD)/final/$(TOP).def -o $(SETTLE_BUILD)/final/$(TOP).gds

.PHONY: settle-views settle-update-views settle-layout-checks settle-netlist-checks settle-signal-layers settle-picture \
	settle-extra-drc settle-strict-antenna settle-own-checks settle-signoff settle-worst-signoff settle-worst-checks \
	settle-worst-em settle-worst-ir

# Hand-off views of release 1.6, held to views/settle by the sign-off
settle-views: $(SETTLE_BUILD)/final/$(TOP).gds
	@$(SETTLE_MAKE) views

settle-update-views: $(SETTLE_BUILD)/final/$(TOP).gds
	@$(SETTLE_MAKE) update-views

# Release 1.4's own layout checks with the same rules
settle-layout-checks: $(SETTLE_BUILD)/final/$(TOP).def
	@failed=""; \
	for check in $(FIX_LAYOUT_CHECKS); do \
		echo "settle: $$check"; \
		$(SETTLE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "settle: layout checks failed:$$failed"; exit 1; fi

# Trace the scan chains of the final layout
$(SETTLE_BUILD)/scan_chains.txt: $(SETTLE_BUILD)/final/$(TOP).def fix/scan_chains.py scripts/check_floorplan.py
	@$(PYTHON) fix/scan_chains.py --def $< --chains 4 --out $@

# Scan shift, reset and memory BIST simulations on release 1.6's netlist
settle-netlist-checks: $(SETTLE_BUILD)/final/$(TOP).def $(SETTLE_BUILD)/scan_chains.txt
	@$(SETTLE_MAKE) check-netlist check-netlist-fails

settle-signal-layers: $(SETTLE_BUILD)/final/$(TOP).def
	@$(SETTLE_MAKE) check-signal-layers

settle-extra-drc: $(SETTLE_BUILD)/final/$(TOP).gds
	@$(SETTLE_MAKE) extra-drc

settle-strict-antenna: $(SETTLE_BUILD)/final/$(TOP).gds
	@$(SETTLE_MAKE) strict-antenna

# Draw release 1.6's layout, without fill
settle-picture: $(SETTLE_BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(SETTLE_BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout_settle.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Timing of release 1.6 in every mode at both corners, with the output windows held to release 1.4's margins
# The memory test mode times the select (fix/bist.sdc). Release 1.5 is timed alike for the table's
# before column.
.PHONY: settle-timing settle-before

# Extract a timed layout's wires as release 1.4's timing does
$(SETTLE_BUILD)/%.spef: $(SETTLE_BUILD)/%.odb pads/extract.tcl flow/settings.tcl
	@echo "settle: extracting $<"
	@DRV_EXTRACT_ODB=$< DRV_EXTRACT_SPEF=$@ $(PNR_RUN) pads/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
		|| { tail -20 $(@:.spef=_extract.log); exit 1; }

settle-timing: $(SETTLE_BUILD)/final/$(TOP).openroad.odb settle-before
	@mkdir -p $(SETTLE_BUILD)/timed
	@ln -sf $(abspath $(SETTLE_BUILD)/final/$(TOP).odb) $(SETTLE_BUILD)/timed/$(TOP).odb
	@ln -sf $(abspath $(SETTLE_BUILD)/final/$(TOP).openroad.odb) $(SETTLE_BUILD)/timed/$(TOP).openroad.odb
	@$(MAKE) --no-print-directory pads-timing $(FIX_TIMING_VARS) DRV_TIMED=$(SETTLE_BUILD)/timed/$(TOP) \
		DRV_TIMING=$(SETTLE_BUILD)/timing DRV_BEFORE_TIMING=$(SETTLE_BUILD)/before

settle-before: $(FIX_BUILD)/final/$(TOP).openroad.odb
	@mkdir -p $(SETTLE_BUILD)/before
	@ln -sf $(abspath $(FIX_BUILD)/final/$(TOP).odb) $(SETTLE_BUILD)/before/$(TOP).odb
	@ln -sf $(abspath $(FIX_BUILD)/final/$(TOP).openroad.odb) $(SETTLE_BUILD)/before/$(TOP).openroad.odb
	@$(MAKE) --no-print-directory pads-timing $(FIX_TIMING_VARS) DRV_TIMED=$(SETTLE_BUILD)/before/$(TOP) \
		DRV_TIMING=$(SETTLE_BUILD)/before DRV_BEFORE_TIMING=none DRV_MARGIN=0

# The memory test select's paths into the memory wrappers, timed in the memory test mode
.PHONY: settle-bist-select
settle-bist-select: settle-timing
	@$(FIX_SELECT) --timing $(SETTLE_BUILD)/timing/bist --corners $(FIX_CORNERS)

# Prove the changed layout's netlist, scan off, equal to the patched RTL with the equivalence checker
SETTLE_EQUIV = EQUIV_DESIGN=settle/design.json EQUIV_RTL="$(wildcard $(SETTLE_SRC)/rtl/*.sv)" \
	EQUIV_NETLIST=$(SETTLE_BUILD)/final/$(TOP).v EQUIV_DIR=$(SETTLE_BUILD)/equivalence \
	EQUIV_SYNTH=$(SETTLE_SYNTH)/$(TOP).v EQUIV_WALL=1800

.PHONY: settle-equivalence settle-equivalence-fails
settle-equivalence: settle-src
	@$(MAKE) --no-print-directory equivalence $(SETTLE_EQUIV)

settle-equivalence-fails: settle-src
	@$(MAKE) --no-print-directory equivalence-fails-crossed $(SETTLE_EQUIV) EQUIV_CROSS="u_pad_dec_data_0 u_pad_dec_data_1"

# Judge release 1.6 at the typical corner, and with the power analysis at the worst-case current corner
# The frozen check starts from release 1.5's OpenROAD database.
SETTLE_SIGNOFF_INPUTS = $(SETTLE_BUILD)/final/$(TOP).openroad.odb $(SETTLE_BUILD)/final/$(TOP).gds \
	$(FIX_BUILD)/final/$(TOP).openroad.odb settle-views settle-synth
settle-signoff: $(SETTLE_SIGNOFF_INPUTS)
	signoff run $(SETTLE_SIGNOFF)

settle-worst-signoff: $(SETTLE_SIGNOFF_INPUTS)
	signoff run $(SETTLE_WORST_SIGNOFF)

# Current density and drop at 1.25 times the fast corner's current
SETTLE_WORST_MAKE = $(MAKE) --no-print-directory BUILD=$(SETTLE_BUILD) DESIGN_JSON=settle/design.json \
	POWER_SIGNOFF=$(SETTLE_WORST_OUT) -o $(SETTLE_BUILD)/final/$(TOP).def -o $(SETTLE_BUILD)/final/$(TOP).gds
settle-worst-em:
	@$(SETTLE_WORST_MAKE) check-em

settle-worst-ir:
	@$(SETTLE_WORST_MAKE) check-ir

SETTLE_WORST_CHECKS := settle-worst-em settle-worst-ir
settle-worst-checks:
	@failed=""; \
	for check in $(SETTLE_WORST_CHECKS); do \
		echo "settle: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "settle: worst-corner checks failed:$$failed"; exit 1; fi

# Unit benches of the patched RTL
# The host's bench is release 1.6's own, because it drives the capture's busy flag and checks the wait for
# the capture to settle. The equalizer's, timing loop's and preset memory's are release 1.5's.
SETTLE_UNIT := $(SETTLE_BUILD)/unit
SETTLE_UNIT_VARS := UNIT_DIR=$(SETTLE_UNIT) UNIT_RTL=$(SETTLE_SRC)/rtl
.PHONY: settle-unit settle-unit-release-fails settle-loop-latency settle-core-longread
settle-unit: settle-src
	@$(MAKE) --no-print-directory unit-tests $(SETTLE_UNIT_VARS) UNIT_BENCHES="detector capture"
	@$(MAKE) --no-print-directory unit-tests $(SETTLE_UNIT_VARS) UNIT_BENCHES="host" UNIT_TESTS=settle/unit
	@$(MAKE) --no-print-directory unit-tests $(SETTLE_UNIT_VARS) UNIT_BENCHES="equalizer timing preset_memory" UNIT_TESTS=fix/unit

# The host's bench must fail on a sequencer that starts a read without waiting for the capture, as
# release 1.5's did
SETTLE_HOST_SIGN := read started while the capture was busy
settle-unit-release-fails: settle-src
	@rm -rf $(SETTLE_UNIT)/no_wait && mkdir -p $(SETTLE_UNIT)/no_wait && cp -r $(SETTLE_SRC)/rtl $(SETTLE_UNIT)/no_wait/
	@patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(SETTLE_UNIT)/no_wait < settle/unit/bad/no_wait.patch \
		> $(SETTLE_UNIT)/no_wait/patch.log 2>&1 || { cat $(SETTLE_UNIT)/no_wait/patch.log; exit 1; }
	@echo "settle: the host's unit bench must fail on a sequencer without the wait"
	@$(call expect_failure,$(MAKE) --no-print-directory unit-tests UNIT_DIR=$(SETTLE_UNIT)/no_wait/unit \
		UNIT_RTL=$(SETTLE_UNIT)/no_wait/rtl UNIT_BENCHES=host UNIT_TESTS=settle/unit,$(SETTLE_HOST_SIGN))

# Hold the patched timing loop to 10 cycles, and see the check fail at 9
settle-loop-latency: settle-src
	@$(MAKE) --no-print-directory check-loop-latency check-loop-latency-fails $(SETTLE_UNIT_VARS) UNIT_TESTS=fix/unit

# Long read of rdc_core at 11 taps, with the reset step size
settle-core-longread: settle-src
	@mkdir -p $(SETTLE_UNIT)/core_longread
	@$(call fix_core_sources,$(SETTLE_SRC),$(SETTLE_UNIT)/core_longread)
	@echo "settle: long read of rdc_core at 11 taps"
	@$(call SIM_UNIT,core_longread_tb,-f $(SETTLE_UNIT)/core_longread/sources.f fix/unit/core_longread_tb.sv) \
		> $(SETTLE_UNIT)/core_longread/run.log 2>&1; status=$$?; \
		grep -E '^core_longread:|FAIL' $(SETTLE_UNIT)/core_longread/run.log | tail -3; \
		[ $$status -eq 0 ] && grep -q '^core_longread: PASS' $(SETTLE_UNIT)/core_longread/run.log

# Release 1.5's RTL under release 1.6's bench
# The copy takes the bench patches (00 and 60 to 89) and reads the cases of release 1.6's copy, which the
# patches leave alone. The mended defect must show in its runs.
SETTLE_RELEASE_BUILD := $(SETTLE_BUILD)_release
SETTLE_RELEASE_SRC := $(SETTLE_RELEASE_BUILD)/src
SETTLE_RELEASE_PATCHES := $(filter settle/0% settle/6% settle/7% settle/8%,$(SETTLE_PATCHES))
SETTLE_RUNS_DIR := $(SETTLE_BUILD)/bench_runs
SETTLE_RUN = $(PYTHON) eco/bench_runs.py --label "settle bench" \
	--simulator "$(call SIM_READ_PHASES,holmium_rdc_tb rdc_tb_half_moves)" --models $(READ_PHASE_MODELS)

$(SETTLE_RELEASE_SRC)/patched: $(FIX_SRC)/patched $(SETTLE_PATCHES)
	@echo "settle: copying release 1.5's RTL, bench and cases to $(SETTLE_RELEASE_SRC)"
	@rm -rf $(SETTLE_RELEASE_SRC)
	@mkdir -p $(SETTLE_RELEASE_SRC)
	@cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/tests $(SETTLE_RELEASE_SRC)/
	@for patch in $(SETTLE_RELEASE_PATCHES); do \
		echo "settle: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(SETTLE_RELEASE_SRC) < $$patch > $(SETTLE_RELEASE_SRC)/patch.log 2>&1 \
			|| { cat $(SETTLE_RELEASE_SRC)/patch.log; echo "settle: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(SETTLE_RELEASE_BUILD)/design.json: settle/design.json
	@mkdir -p $(@D)
	@sed 's#"$(SETTLE_SRC)/#"$(SETTLE_RELEASE_SRC)/#' $< > $@

.PHONY: settle-bench-release settle-bench-release-fails
settle-bench-release: settle-src $(SETTLE_RELEASE_SRC)/patched $(SETTLE_RELEASE_BUILD)/design.json
	@$(SETTLE_RUN) --design $(SETTLE_RELEASE_BUILD)/design.json --source $(SETTLE_RELEASE_SRC) \
		--probe $(SETTLE_RELEASE_SRC)/tb/rdc_tb_half_moves.sv --work $(SETTLE_RUNS_DIR)/release

# Release 1.5's RTL must fail the bench on the read that starts after an ended drain
SETTLE_BENCH_SIGN := vga_gain fell from [0-9]* to [0-9]* in the read after a gate gap
settle-bench-release-fails:
	@echo "settle bench: make settle-bench-release must fail on release 1.5's RTL"
	@mkdir -p $(SETTLE_RUNS_DIR)
	@if $(MAKE) --no-print-directory settle-bench-release > $(SETTLE_RUNS_DIR)/release.log 2>&1; then \
		cat $(SETTLE_RUNS_DIR)/release.log; echo "settle bench: release 1.5's RTL passed release 1.6's bench"; exit 1; fi
	@grep '^settle bench' $(SETTLE_RUNS_DIR)/release.log
	@if grep -q -e "$(SETTLE_BENCH_SIGN)" $(SETTLE_RUNS_DIR)/release/clean/*.log; then \
		echo "settle bench: the defect shows: $$(grep -h -m1 -e "$(SETTLE_BENCH_SIGN)" $(SETTLE_RUNS_DIR)/release/clean/*.log | head -1)"; \
		echo "settle bench: release 1.5's RTL failed as expected"; \
	else echo "settle bench: release 1.5's RTL failed, but not on the read after an ended drain"; exit 1; fi

# Every own check of release 1.6 at the typical corner
SETTLE_OWN_CHECKS := settle-bench-release-fails settle-unit settle-unit-release-fails settle-mutant-survivors \
	fix-mutant-survivors-fails settle-loop-latency settle-core-longread settle-timing settle-bist-select fix-bist-select-fails \
	pads-timing-fails settle-equivalence settle-equivalence-fails settle-signal-layers settle-netlist-checks settle-layout-checks
.PHONY: settle-own-checks
settle-own-checks:
	@failed=""; \
	for check in $(SETTLE_OWN_CHECKS); do \
		echo "settle: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "settle: own checks failed:$$failed"; exit 1; fi; \
	echo "settle: every own check passed"

# The SPI crossing assertions in every run of the patched bench, and their bad inputs
SETTLE_CROSSING_VARS = CROSSING_DESIGN=settle/design.json CROSSING_DIR=$(SETTLE_BUILD)/crossings
.PHONY: settle-crossings settle-crossings-fails
settle-crossings: settle-src
	@$(MAKE) --no-print-directory bench-crossings $(SETTLE_CROSSING_VARS)

settle-crossings-fails: settle-src
	@$(MAKE) --no-print-directory bench-crossings-fails $(SETTLE_CROSSING_VARS)

# Release 1.5's surviving mutants of the LMS result queue, on release 1.6's RTL
.PHONY: settle-mutant-survivors
settle-mutant-survivors: settle-src
	@$(MAKE) --no-print-directory fix-mutant-survivors FIX_MUTANT_RTL=$(SETTLE_SRC)/rtl FIX_MUTANT_DIR=$(SETTLE_BUILD)/mutants
