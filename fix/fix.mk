# Functional change on the routed release 1.4 database

FIX_TOP     := $(TOP)_fix
FIX_BUILD   := build/$(FIX_TOP)
FIX_SRC     := $(FIX_BUILD)/src
FIX_PATCHES := $(sort $(wildcard fix/*.patch))
FIX_SIGNOFF := signoff/$(FIX_TOP).toml
FIX_WORST_SIGNOFF := signoff/$(FIX_TOP)_worst.toml
FIX_SIGNOFF_OUT := build/signoff/holmium_rdc-fix
FIX_WORST_OUT := build/signoff/holmium_rdc-fix-worst

.PHONY: fix-src fix-bench fix-function fix-synth

fix-src: $(FIX_SRC)/patched

# Copy release 1.4's RTL, bench and cases, and apply the patches in name order
$(FIX_SRC)/patched: $(DRV_SRC)/patched $(FIX_PATCHES)
	@echo "fix: copying release 1.4's RTL, bench and cases to $(FIX_SRC)"
	@rm -rf $(FIX_SRC)
	@mkdir -p $(FIX_SRC)
	@cp -r $(DRV_SRC)/rtl $(DRV_SRC)/tb $(DRV_SRC)/tests $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
		echo "fix: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(FIX_SRC) < $$patch > $(FIX_SRC)/patch.log 2>&1 \
			|| { cat $(FIX_SRC)/patch.log; echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@cat $(FIX_SRC)/rtl/*.sv | sha256sum > $(FIX_BUILD)/rtl.sha256.next
	@cmp -s $(FIX_BUILD)/rtl.sha256.next $(FIX_BUILD)/rtl.sha256 && rm $(FIX_BUILD)/rtl.sha256.next \
		|| mv $(FIX_BUILD)/rtl.sha256.next $(FIX_BUILD)/rtl.sha256

# Run the patched bench, and the patched design's function checks
fix-bench: fix-src
	signoff run $(FIX_SIGNOFF) --only lock,design,bench --out build/signoff/fix_bench

fix-function: fix-src
	signoff run $(FIX_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/fix_function

# Synthesize the patched RTL with release 1.1's script and settings
# The netlist follows the patched RTL's checksum and keeps its date while its content is unchanged, so that
# a bench or case patch does not remake the layout change.
FIX_SYNTH := $(FIX_BUILD)/synth
fix-synth: $(FIX_SYNTH)/$(TOP).v

$(FIX_BUILD)/rtl.sha256: $(FIX_SRC)/patched

$(FIX_SYNTH)/$(TOP).v: $(FIX_BUILD)/rtl.sha256 fix/design.json $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "fix: synthesis of the patched RTL"
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("fix/design.json"))["files"]))' > $(@D)/rtl_files.txt
	@rm -rf $(@D)/next && mkdir -p $(@D)/next
	@RTL_LIST=$(@D)/rtl_files.txt SYNTH_OUT=$(@D)/next $(SYNTH_RUN) > $(@D)/next/synth.log 2>&1 \
		|| { tail -30 $(@D)/next/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/next/synth.log
	@if cmp -s $(@D)/next/$(TOP).v $@; then \
		echo "fix: synthesized netlist unchanged"; rm -rf $(@D)/next; \
	else \
		cp -p $(@D)/next/* $(@D)/ && rm -rf $(@D)/next; \
	fi

# Layout change, from release 1.4's routed database
FIX_START := $(DRV_BUILD)/final/$(TOP).odb
$(DRV_BUILD)/final/$(TOP).odb: $(DRV_BUILD)/final/$(TOP).def ;
$(FIX_BUILD)/final/$(TOP).odb: $(FIX_BUILD)/final/$(TOP).def ;
FIX_LAYOUT_RUN = FIX_START=$(FIX_START) FIX_RESULTS=$(FIX_BUILD) ECO_RESULTS=$(FIX_BUILD) FLOW_RESULTS=$(FIX_BUILD) $(PNR_RUN)

.PHONY: fix-eco fix-netlist fix-change fix-repair fix-finish fix-gds

fix-eco: $(FIX_BUILD)/final/$(TOP).gds $(FIX_BUILD)/final/$(TOP).openroad.odb
fix-netlist: $(FIX_BUILD)/netlist/change.tcl
fix-change: $(FIX_BUILD)/change/3_route.odb
fix-repair: $(FIX_BUILD)/repair/$(TOP).odb
fix-finish: $(FIX_BUILD)/final/$(TOP).def
fix-gds: $(FIX_BUILD)/final/$(TOP).gds

# Find the inputs whose logic changed, and write the cells and wires that give them the new logic
# The delay chains of the forwarded outputs count as buffers, and the scan outputs are left to the layout's
# chains, as in release 1.2's change. The spare flip-flop that release 1.3 made the hang-up detector's done
# register is compared under that register's name, and the unused ones are left out of the comparison,
# which would otherwise remove them.
# The comparison simulates both netlists on random values, and in building a changed cone it takes any
# layout net whose values match, which a wide comparison's net can do while differing on rare values: the
# hang-up detector's counts then went wrong in netlist simulation, and the equivalence check found a replica
# filter product bit apart. So a second pass copies the whole cone of every register whose input changed
# from the new netlist, down to registers and ports.
FIX_COMPARE = $(PYTHON) eco/netlist_change.py --new $(FIX_SYNTH)/$(TOP).v --layout $(@D)/layout.v --liberty $(ECO_LIBERTY) \
	--skip "u_pad_scan_out_*/c2p" --prefix fix
$(FIX_BUILD)/netlist/change.tcl: $(FIX_SYNTH)/$(TOP).v $(DRV_BUILD)/final/$(TOP).def eco/netlist_change.py fix/layout_netlist.py
	@mkdir -p $(@D)
	@echo "fix: netlist change"
	@$(PYTHON) fix/layout_netlist.py --layout $(DRV_BUILD)/final/$(TOP).v --new $(FIX_SYNTH)/$(TOP).v \
		--out $(@D)/layout.v --names $(@D)/spare_names.txt
	@$(FIX_COMPARE) --tcl $(@D)/first_pass.tcl --report $(@D)/first_pass.rpt
	@awk '$$1 == "input" { sub(/\/[^\/]*$$/, "", $$2); gsub(/\\/, "", $$2); sub(/\$$.*/, "*", $$2); print $$2 }' \
		$(@D)/first_pass.rpt | sort -u > $(@D)/copied.txt
	@echo "fix: copying the cones of $$(wc -l < $(@D)/copied.txt) registers"
	@$(FIX_COMPARE) --copy $$(cat $(@D)/copied.txt) --tcl $(@D)/change_compared.tcl --report $(@D)/change.rpt
	@$(PYTHON) fix/layout_netlist.py --names $(@D)/spare_names.txt --commands $(@D)/change_compared.tcl $@

# Apply the change to the routed database, then place and route the new cells
$(FIX_BUILD)/change/3_route.odb: $(FIX_BUILD)/netlist/change.tcl $(DRV_BUILD)/final/$(TOP).def $(FLOW_COMMON) fix/change.tcl eco/trunk.tcl fix/trunk.tcl
	@mkdir -p $(@D)
	@echo "fix: change, placement and routing"
	@$(FIX_LAYOUT_RUN) fix/change.tcl > $(@D)/change.log 2>&1 || { tail -30 $(@D)/change.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/change.log)
	@grep -v '^r' $(@D)/reports/change.rpt

# Repair timing on extracted wires with release 1.2's script, without touching the start's cells
# With release 1.2's margin of 1 ns the repair stopped at the start's NCO paths, which it may not touch, and
# left the hang-up detector's copied cones 0.02 ns from failing; with 0.4 ns it took them to +0.20 ns.
FIX_SETUP_MARGIN := 0.4
$(FIX_BUILD)/repair/margin.txt: fix-margin
	@true
.PHONY: fix-margin
fix-margin:
	@mkdir -p $(FIX_BUILD)/repair
	@echo '$(FIX_SETUP_MARGIN)' | cmp -s - $(FIX_BUILD)/repair/margin.txt || echo '$(FIX_SETUP_MARGIN)' > $(FIX_BUILD)/repair/margin.txt

$(FIX_BUILD)/repair/$(TOP).odb: $(FIX_BUILD)/change/3_route.odb $(FLOW_COMMON) eco/repair.tcl eco/trunk.tcl $(FIX_BUILD)/repair/margin.txt
	@mkdir -p $(@D)
	@echo "fix: timing repair"
	@ECO_SETUP_MARGIN=$(FIX_SETUP_MARGIN) $(FIX_LAYOUT_RUN) eco/repair.tcl > $(@D)/repair.log 2>&1 || { tail -30 $(@D)/repair.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/repair.log)
	@cat $(@D)/reports/repair_slack.rpt

# Put back the fillers, fill the rest and write the final design
$(FIX_BUILD)/final/$(TOP).def: $(FIX_BUILD)/repair/$(TOP).odb $(FLOW_COMMON) fix/finish.tcl
	@mkdir -p $(@D)
	@echo "fix: finishing"
	@$(FIX_LAYOUT_RUN) fix/finish.tcl > $(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(@D)/finish.log)
	@cat $(@D)/reports/final_slack.rpt

# Write the frozen table's exceptions from the change's reports, for the repository
.PHONY: fix-frozen-except
fix-frozen-except: $(FIX_BUILD)/final/$(TOP).def
	@$(PYTHON) fix/frozen_except.py --change $(FIX_BUILD)/change/reports/change.rpt \
		--netlist $(FIX_BUILD)/netlist/change.rpt --out signoff/$(FIX_TOP)_frozen.toml

# Own checks on release 1.5's layout, each in a make of its own on this build folder
# The final layout's files are taken as they are, so that no stage of release 1.1's flow runs for them. The
# scan chains are release 1.1's less the flops that the change removed, traced from the final layout.
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) DESIGN_JSON=fix/design.json \
	POWER_SIGNOFF=$(FIX_SIGNOFF_OUT) SCAN_CHAINS=$(FIX_BUILD)/scan_chains.txt VIEWS_REPO=views/fix VIEWS_SDC_bist=fix/bist.sdc \
	-o $(FIX_BUILD)/final/$(TOP).def -o $(FIX_BUILD)/final/$(TOP).gds

.PHONY: fix-views fix-update-views fix-layout-checks fix-netlist-checks fix-signal-layers fix-picture fix-extra-drc \
	fix-strict-antenna fix-own-checks fix-signoff fix-worst-signoff fix-worst-checks fix-worst-em fix-worst-ir

# Hand-off views of release 1.5, held to views/fix by the sign-off
fix-views: $(FIX_BUILD)/final/$(TOP).gds
	@$(FIX_MAKE) views

fix-update-views: $(FIX_BUILD)/final/$(TOP).gds
	@$(FIX_MAKE) update-views

# Release 1.4's own layout checks with the same rules
FIX_LAYOUT_CHECKS := check-clock-insertion check-clock-insertion-fails check-trunk-width check-em check-ir check-power \
	check-views check-views-fails check-seal-clearance
fix-layout-checks: $(FIX_BUILD)/final/$(TOP).def
	@failed=""; \
	for check in $(FIX_LAYOUT_CHECKS); do \
		echo "fix: $$check"; \
		$(FIX_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fix: layout checks failed:$$failed"; exit 1; fi

# Trace the scan chains of the final layout
$(FIX_BUILD)/scan_chains.txt: $(FIX_BUILD)/final/$(TOP).def fix/scan_chains.py scripts/check_floorplan.py
	@$(PYTHON) fix/scan_chains.py --def $< --chains 4 --out $@

# Scan shift, reset and memory BIST simulations on release 1.5's netlist
fix-netlist-checks: $(FIX_BUILD)/final/$(TOP).def $(FIX_BUILD)/scan_chains.txt
	@$(FIX_MAKE) check-netlist check-netlist-fails

fix-signal-layers: $(FIX_BUILD)/final/$(TOP).def
	@$(FIX_MAKE) check-signal-layers

fix-extra-drc: $(FIX_BUILD)/final/$(TOP).gds
	@$(FIX_MAKE) extra-drc

fix-strict-antenna: $(FIX_BUILD)/final/$(TOP).gds
	@$(FIX_MAKE) strict-antenna

# Draw release 1.5's layout, without fill
fix-picture: $(FIX_BUILD)/final/$(TOP).gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py -rd gds=$(FIX_BUILD)/final/$(TOP)_merged.gds \
		-rd png=doc/layout_fix.png -rd size=800 -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Timing of release 1.5 in every mode at both corners, with the output windows held to release 1.4's margins
# The memory test mode times the select (fix/bist.sdc). Release 1.4 is timed alike for the table's
# before column.
FIX_TIMING_VARS = DRV_BIST_SDC=fix/bist.sdc DRV_BIST_FROM=u_core.u_host.u_bist.bist_select
.PHONY: fix-timing fix-before

# Extract a timed layout's wires as release 1.4's timing does
$(FIX_BUILD)/%.spef: $(FIX_BUILD)/%.odb pads/extract.tcl flow/settings.tcl
	@echo "fix: extracting $<"
	@DRV_EXTRACT_ODB=$< DRV_EXTRACT_SPEF=$@ $(PNR_RUN) pads/extract.tcl > $(@:.spef=_extract.log) 2>&1 \
		|| { tail -20 $(@:.spef=_extract.log); exit 1; }

fix-timing: $(FIX_BUILD)/final/$(TOP).openroad.odb fix-before
	@mkdir -p $(FIX_BUILD)/timed
	@ln -sf $(abspath $(FIX_BUILD)/final/$(TOP).odb) $(FIX_BUILD)/timed/$(TOP).odb
	@ln -sf $(abspath $(FIX_BUILD)/final/$(TOP).openroad.odb) $(FIX_BUILD)/timed/$(TOP).openroad.odb
	@$(MAKE) --no-print-directory pads-timing $(FIX_TIMING_VARS) DRV_TIMED=$(FIX_BUILD)/timed/$(TOP) \
		DRV_TIMING=$(FIX_BUILD)/timing DRV_BEFORE_TIMING=$(FIX_BUILD)/before

fix-before: $(DRV_BUILD)/final/$(TOP).openroad.odb
	@mkdir -p $(FIX_BUILD)/before
	@ln -sf $(abspath $(DRV_BUILD)/final/$(TOP).odb) $(FIX_BUILD)/before/$(TOP).odb
	@ln -sf $(abspath $(DRV_BUILD)/final/$(TOP).openroad.odb) $(FIX_BUILD)/before/$(TOP).openroad.odb
	@$(MAKE) --no-print-directory pads-timing $(FIX_TIMING_VARS) DRV_TIMED=$(FIX_BUILD)/before/$(TOP) \
		DRV_TIMING=$(FIX_BUILD)/before DRV_BEFORE_TIMING=none DRV_MARGIN=0

# The memory test select's paths into the memory wrappers, timed in the memory test mode
# It fails where the constraints leave them untimed, as release 1.4's memory test mode did.
FIX_SELECT = $(PYTHON) fix/bist_select.py
FIX_CORNERS = $(subst $(space),$(comma),$(DRV_CORNERS))
.PHONY: fix-bist-select fix-bist-select-fails
fix-bist-select: fix-timing
	@$(FIX_SELECT) --timing $(FIX_BUILD)/timing/bist --corners $(FIX_CORNERS)

fix-bist-select-fails: fix-before
	@echo "fix: timing release 1.4 in its own memory test mode"
	@$(MAKE) --no-print-directory pads-timing DRV_TIMED=$(FIX_BUILD)/before/$(TOP) DRV_TIMING=$(FIX_BUILD)/before_case \
		DRV_BEFORE_TIMING=none DRV_MARGIN=0 DRV_MODES=bist DRV_BIST_FROM=u_core.u_host.u_bist.bist_select \
		> $(FIX_BUILD)/before_case.log 2>&1 || { tail -20 $(FIX_BUILD)/before_case.log; exit 1; }
	@$(call expect_failure,$(FIX_SELECT) --timing $(FIX_BUILD)/before_case/bist --corners $(FIX_CORNERS),select paths untimed)

# Prove the changed layout's netlist, scan off, equal to the patched RTL with the equivalence checker
FIX_EQUIV = EQUIV_DESIGN=fix/design.json EQUIV_RTL="$(wildcard $(FIX_SRC)/rtl/*.sv)" \
	EQUIV_NETLIST=$(FIX_BUILD)/final/$(TOP).v EQUIV_DIR=$(FIX_BUILD)/equivalence \
	EQUIV_SYNTH=$(FIX_SYNTH)/$(TOP).v EQUIV_WALL=1800

.PHONY: fix-equivalence fix-equivalence-fails
fix-equivalence: fix-src
	@$(MAKE) --no-print-directory equivalence $(FIX_EQUIV)

fix-equivalence-fails: fix-src
	@$(MAKE) --no-print-directory equivalence-fails-crossed $(FIX_EQUIV) EQUIV_CROSS="u_pad_dec_data_0 u_pad_dec_data_1"

# Judge release 1.5 at the typical corner, and with the power analysis at the worst-case current corner
# The frozen check starts from release 1.4's OpenROAD database.
FIX_SIGNOFF_INPUTS = $(FIX_BUILD)/final/$(TOP).openroad.odb $(FIX_BUILD)/final/$(TOP).gds $(DRV_BUILD)/final/$(TOP).openroad.odb \
	fix-views fix-synth
fix-signoff: $(FIX_SIGNOFF_INPUTS)
	signoff run $(FIX_SIGNOFF)

fix-worst-signoff: $(FIX_SIGNOFF_INPUTS)
	signoff run $(FIX_WORST_SIGNOFF)

# Current density and drop at 1.25 times the fast corner's current
FIX_WORST_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) DESIGN_JSON=fix/design.json POWER_SIGNOFF=$(FIX_WORST_OUT) \
	-o $(FIX_BUILD)/final/$(TOP).def -o $(FIX_BUILD)/final/$(TOP).gds
fix-worst-em:
	@$(FIX_WORST_MAKE) check-em

fix-worst-ir:
	@$(FIX_WORST_MAKE) check-ir

FIX_WORST_CHECKS := fix-worst-em fix-worst-ir
fix-worst-checks:
	@failed=""; \
	for check in $(FIX_WORST_CHECKS); do \
		echo "fix: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fix: worst-corner checks failed:$$failed"; exit 1; fi

# Unit benches of the patched RTL
# The equalizer's bench is release 1.5's own, because its replica check follows the pipelined update, and so are
# the timing loop's, which holds the new capture soft reset input high, and the preset memory's, which raises
# the BIST select a cycle ahead of its test port accesses, as the wrapper now asserts.
FIX_UNIT := $(FIX_BUILD)/unit
FIX_UNIT_VARS := UNIT_DIR=$(FIX_UNIT) UNIT_RTL=$(FIX_SRC)/rtl
.PHONY: fix-unit fix-loop-latency fix-core-longread fix-core-longread-fails
fix-unit: fix-src
	@$(MAKE) --no-print-directory unit-tests $(FIX_UNIT_VARS) UNIT_BENCHES="detector host capture"
	@$(MAKE) --no-print-directory unit-tests $(FIX_UNIT_VARS) UNIT_BENCHES="equalizer timing preset_memory" UNIT_TESTS=fix/unit

# Hold the patched timing loop to 10 cycles, and see the check fail at 9
fix-loop-latency: fix-src
	@$(MAKE) --no-print-directory check-loop-latency check-loop-latency-fails $(FIX_UNIT_VARS) UNIT_TESTS=fix/unit

# Long read of rdc_core at 11 taps, with the reset step size
# It runs on the patched RTL, and must fail on release 1.4's.
fix_core_sources = sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tb/|$(1)/tb/|' fix/unit/core_longread.f > $(2)/sources.f
fix-core-longread: fix-src
	@mkdir -p $(FIX_UNIT)/core_longread
	@$(call fix_core_sources,$(FIX_SRC),$(FIX_UNIT)/core_longread)
	@echo "fix: long read of rdc_core at 11 taps"
	@$(call SIM_UNIT,core_longread_tb,-f $(FIX_UNIT)/core_longread/sources.f fix/unit/core_longread_tb.sv) \
		> $(FIX_UNIT)/core_longread/run.log 2>&1; status=$$?; \
		grep -E '^core_longread:|FAIL' $(FIX_UNIT)/core_longread/run.log | tail -3; \
		[ $$status -eq 0 ] && grep -q '^core_longread: PASS' $(FIX_UNIT)/core_longread/run.log

fix-core-longread-fails: pads-src
	@mkdir -p $(FIX_UNIT)/core_longread_release
	@$(call fix_core_sources,$(DRV_SRC),$(FIX_UNIT)/core_longread_release)
	@echo "fix: the long read at 11 taps must fail on release 1.4's RTL"
	@$(call expect_failure,$(call SIM_UNIT,core_longread_tb,-f $(FIX_UNIT)/core_longread_release/sources.f \
		fix/unit/core_longread_tb.sv),core_longread: FAIL)

# Release 1.4's RTL under release 1.5's bench
# The copy takes the bench patches (00 and 60 to 89) and the memory wrappers' select assertion (51), and reads
# the cases of release 1.5's copy, which the patches leave alone. Every one of the eight mended defects must
# show in its runs.
FIX_RELEASE_BUILD := $(FIX_BUILD)_release
FIX_RELEASE_SRC := $(FIX_RELEASE_BUILD)/src
FIX_RELEASE_PATCHES := $(filter fix/0% fix/51% fix/6% fix/7% fix/8%,$(FIX_PATCHES))
FIX_RUNS_DIR := $(FIX_BUILD)/bench_runs
FIX_RUN = $(PYTHON) eco/bench_runs.py --label "fix bench" \
	--simulator "$(call SIM_READ_PHASES,holmium_rdc_tb rdc_tb_half_moves)" --models $(READ_PHASE_MODELS)

$(FIX_RELEASE_SRC)/patched: $(DRV_SRC)/patched $(FIX_PATCHES)
	@echo "fix: copying release 1.4's RTL, bench and cases to $(FIX_RELEASE_SRC)"
	@rm -rf $(FIX_RELEASE_SRC)
	@mkdir -p $(FIX_RELEASE_SRC)
	@cp -r $(DRV_SRC)/rtl $(DRV_SRC)/tb $(DRV_SRC)/tests $(FIX_RELEASE_SRC)/
	@for patch in $(FIX_RELEASE_PATCHES); do \
		echo "fix: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(FIX_RELEASE_SRC) < $$patch > $(FIX_RELEASE_SRC)/patch.log 2>&1 \
			|| { cat $(FIX_RELEASE_SRC)/patch.log; echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(FIX_RELEASE_BUILD)/design.json: fix/design.json
	@mkdir -p $(@D)
	@sed 's#"$(FIX_SRC)/#"$(FIX_RELEASE_SRC)/#' $< > $@

# Each defect by the line that shows it: item, then the pattern
FIX_RELEASE_SIGNS := \
	"1|ERROR tap [0-9]* fell by [0-9]* over [0-9]* final pairs" \
	"2|at mu_shift 7 where it must fall" \
	"3|decodes [0-9]* one bits" \
	"4|rdc_timing.sv:[0-9]*: $(SIM_ASSERTION_FAILED)" \
	"5|ERROR capture soft reset cleared" \
	"6|ERROR .* across the change after" \
	"7|in the dec_clk period right after" \
	"8|rdc_sram_[0-9a-z]*.sv:[0-9]*: $(SIM_ASSERTION_FAILED)"

.PHONY: fix-bench-release fix-bench-release-fails
fix-bench-release: fix-src $(FIX_RELEASE_SRC)/patched $(FIX_RELEASE_BUILD)/design.json
	@$(FIX_RUN) --design $(FIX_RELEASE_BUILD)/design.json --source $(FIX_RELEASE_SRC) \
		--probe $(FIX_RELEASE_SRC)/tb/rdc_tb_half_moves.sv --work $(FIX_RUNS_DIR)/release

# Release 1.4's RTL must fail the bench, and show each defect
# The eighth shows as the select assertion in the memory test run; make fix-bist-select-fails shows the same
# defect in timing.
fix-bench-release-fails:
	@echo "fix bench: make fix-bench-release must fail on release 1.4's RTL"
	@mkdir -p $(FIX_RUNS_DIR)
	@if $(MAKE) --no-print-directory fix-bench-release > $(FIX_RUNS_DIR)/release.log 2>&1; then \
		cat $(FIX_RUNS_DIR)/release.log; echo "fix bench: release 1.4's RTL passed release 1.5's bench"; exit 1; fi
	@grep '^fix bench' $(FIX_RUNS_DIR)/release.log
	@missing=""; \
	for sign in $(FIX_RELEASE_SIGNS); do \
		item=$${sign%%|*}; pattern=$${sign#*|}; \
		if grep -q -e "$$pattern" $(FIX_RUNS_DIR)/release/clean/*.log; then \
			echo "fix bench: defect $$item shows: $$(grep -h -m1 -e "$$pattern" $(FIX_RUNS_DIR)/release/clean/*.log | head -1)"; \
		else missing="$$missing $$item"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "fix bench: release 1.4's RTL failed, but defects$$missing did not show"; exit 1; fi; \
	echo "fix bench: release 1.4's RTL failed as expected"

# Every own check of release 1.5 at the typical corner
FIX_OWN_CHECKS := fix-bench-release-fails fix-unit fix-mutant-survivors fix-mutant-survivors-fails fix-loop-latency fix-core-longread fix-core-longread-fails \
	fix-timing fix-bist-select fix-bist-select-fails pads-timing-fails fix-equivalence fix-equivalence-fails \
	fix-signal-layers fix-netlist-checks fix-layout-checks
.PHONY: fix-own-checks
fix-own-checks:
	@failed=""; \
	for check in $(FIX_OWN_CHECKS); do \
		echo "fix: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fix: own checks failed:$$failed"; exit 1; fi; \
	echo "fix: every own check passed"

# The SPI crossing assertions in every run of the patched bench, and their bad inputs
FIX_CROSSING_VARS = CROSSING_DESIGN=fix/design.json CROSSING_DIR=$(FIX_BUILD)/crossings
.PHONY: fix-crossings fix-crossings-fails
fix-crossings: fix-src
	@$(MAKE) --no-print-directory bench-crossings $(FIX_CROSSING_VARS)

fix-crossings-fails: fix-src
	@$(MAKE) --no-print-directory bench-crossings-fails $(FIX_CROSSING_VARS)

# The sign-off's surviving mutants in release 1.5's new logic, each of which the equalizer's unit bench must catch
# Survivors 8 and 102 of the sign-off's draw alter the queue of LMS results that wait for a pushed pair; the
# chip bench's held levels give every waiting result the same sign, while the unit bench checks that each
# result reaches the accumulators once and in order.
# Release 1.6 runs the same survivors on its own RTL.
FIX_MUTANTS := $(sort $(wildcard fix/mutants/*.patch))
FIX_MUTANT_RTL ?= $(FIX_SRC)/rtl
FIX_MUTANT_DIR ?= $(FIX_BUILD)/mutants
.PHONY: fix-mutant-survivors
fix-mutant-survivors: fix-src
	@for mutant in $(FIX_MUTANTS); do \
		name=$$(basename $$mutant .patch); copy=$(FIX_MUTANT_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(FIX_MUTANT_RTL) $$copy/; \
		patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $$copy < $$mutant > $$copy/patch.log 2>&1 \
			|| { cat $$copy/patch.log; echo "fix: $$mutant does not apply"; exit 1; }; \
		echo "fix: mutant $$name must fail the equalizer's unit bench"; \
		if $(MAKE) --no-print-directory unit-tests UNIT_DIR=$$copy/unit UNIT_RTL=$$copy/rtl UNIT_BENCHES=equalizer \
			UNIT_TESTS=fix/unit > $$copy/unit.log 2>&1; then \
			echo "fix: mutant $$name survived the unit bench"; exit 1; fi; \
		grep -m1 'LMS result' $$copy/unit/equalizer/run.log || { tail -5 $$copy/unit.log; \
			echo "fix: mutant $$name failed, but not on the LMS results"; exit 1; }; \
		echo "fix: mutant $$name caught"; \
	done

# A patch that changes only a comment must be reported as a survivor
fix-mutant-survivors-fails:
	@$(call expect_failure,$(MAKE) --no-print-directory fix-mutant-survivors FIX_MUTANTS=fix/mutants/unchanged/comment.patch,survived the unit bench)
.PHONY: fix-mutant-survivors-fails
